#!/usr/bin/env python3
import os
import re
import sys

SHOWN = 5

# The extractor escapes every character of a net name other than letters, digits and _ \ / [ ], unless a
# backslash already precedes it. The database's names are escaped the same way, so that both compare exactly.
ESCAPED = re.compile(rb"(?<!\\)([^A-Za-z0-9_\\/\[\]])")


def first_names(names):
    listed = sorted(names)[:SHOWN]
    return " ".join(name.decode(errors="replace") for name in listed)


def main():
    if len(sys.argv) != 2:
        print("spef check: usage: spef_check.py SPEF < NETS")
        return 2
    path = sys.argv[1]
    label = os.path.basename(path)

    # nets of the database, one a line: routed NAME or unwired NAME
    routed = set()
    unwired = set()
    for line in sys.stdin.buffer:
        fields = line.split()
        if len(fields) != 2 or fields[0] not in (b"routed", b"unwired"):
            print(f"spef check: unreadable net line {line!r}")
            return 2
        (routed if fields[0] == b"routed" else unwired).add(ESCAPED.sub(rb"\\\1", fields[1]))
    if not routed:
        print("spef check: the database has no routed signal net")
        return 2

    with open(path, "rb") as spef:
        text = spef.read()
    problems = []
    if not text.startswith(b"*SPEF"):
        problems.append(f"{label} does not begin with *SPEF")

    # every *D_NET with the offset of its line
    starts = []
    tokens = []
    position = text.find(b"\n*D_NET ")
    while position >= 0:
        stop = text.find(b"\n", position + 1)
        if stop < 0:
            stop = len(text)
        fields = text[position + 8:stop].split()
        starts.append(position + 1)
        tokens.append(fields[0] if fields else b"")
        position = text.find(b"\n*D_NET ", stop)

    # The name map ends where the next section or the first *D_NET begins. Splitting it on white space is
    # far quicker than reading it line by line, which matters at the top with about 1.5 million entries.
    names = {}
    map_start = text.find(b"\n*NAME_MAP")
    if map_start >= 0:
        map_end = starts[0] if starts else len(text)
        for section in (b"\n*PORTS", b"\n*POWER_NETS", b"\n*GROUND_NETS"):
            found = text.find(section, map_start, map_end)
            if found >= 0:
                map_end = min(map_end, found)
        entries = text[map_start + 10:map_end].split()
        names = dict(zip(entries[0::2], entries[1::2]))

    # names of the *D_NETs
    present = set()
    unmapped = set()
    for token in tokens:
        if token.startswith(b"*"):
            name = names.get(token)
            if name is None:
                unmapped.add(token)
                continue
            present.add(name)
        else:
            present.add(token)

    # each *D_NET closed by its *END before the next one begins, and nothing after the last
    unclosed = []
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else len(text)
        close = text.rfind(b"\n*END", start, stop)
        if close < 0 or text[close + 5:stop].strip():
            unclosed.append(index)
    line_count = text.count(b"\n") + (1 if text and not text.endswith(b"\n") else 0)
    if not starts:
        problems.append(f"{label} ends at line {line_count} before its first *D_NET")
    elif unclosed and unclosed[-1] == len(starts) - 1:
        last = tokens[-1]
        last_name = names.get(last, last).decode(errors="replace")
        tail = text[-200:].rstrip().rsplit(b"\n", 1)[-1][:60].decode(errors="replace")
        problems.append(f"{label} is cut: it ends at line {line_count} inside *D_NET {last_name} "
                        f"with no *END, its last line reads '{tail}'")
        unclosed.pop()
    if unclosed:
        first_line = text.count(b"\n", 0, starts[unclosed[0]]) + 1
        problems.append(f"{len(unclosed)} *D_NETs of {label} are not closed by *END before the next, "
                        f"the first at line {first_line}")

    missing = routed - present
    unknown = present - routed - unwired
    if missing:
        problems.append(f"{len(missing)} of {len(routed)} routed signal nets have no *D_NET in {label}: "
                        f"{first_names(missing)}")
    if unmapped:
        problems.append(f"{len(unmapped)} *D_NETs of {label} use ids that its *NAME_MAP lacks: "
                        f"{first_names(unmapped)}")
    if unknown:
        problems.append(f"{len(unknown)} *D_NETs of {label} name nets the database does not have: "
                        f"{first_names(unknown)}")

    if problems:
        for problem in problems:
            print(f"spef check: FAIL: {problem}")
        return 1
    extracted = len(present & unwired)
    print(f"spef check: {label}: {len(starts)} *D_NETs in {line_count} lines, each closed by *END, with all "
          f"{len(routed)} routed signal nets ({len(unwired)} nets have no wire, {extracted} of them extracted)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
