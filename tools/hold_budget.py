#!/usr/bin/env python3
"""Counts, from the lines of tools/hold_budget.tcl, how many of the top's hold buffers the hold slack of their own
paths could pay for, for the run records of the top's own cells. Usage:

    tools/hold_budget.py [--margin PS] [--list FILE] MODE_FILE [MODE_FILE ...]

Each file is the output of one session (one mode) of the same corners on the same database. A chain's slack is its
worst over the modes that time it, its delay the largest. A group (an input port with the chains that it drives,
or a chain of its own) has as budget the worst slack of its chains less the margin; its cells are taken off in
order of their share of their chain's delay, smallest first, while the delay taken off stays within the budget.
A port path crosses at most two chains (before and after its port buffer), so the budget is spent once for all of
them, which errs on the side of keeping cells. Chains in series through logic are not grouped, so for them the
count is first-order only; tools/hold_budget_check.tcl times the database with the listed cells removed.
--list writes the names of the cells taken off, one a line.
Any line that is neither a chain, an untimed chain, a count nor a tool message fails the run, as does a chain that
no mode times or files that disagree on a chain's group or cells.
"""
import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\S+) (\S+) (\d+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+)$")
UNTIMED = re.compile(r"^untimed (\S+) (\S+) (\d+) \S+$")
COUNT = re.compile(r"^ports \d+ chains \d+ cells \d+ untimed \d+$")
# the tool's own messages: banners, warnings and notes
TOOL = re.compile(r"^(\[(WARNING|INFO) [A-Z]+-\d+\]|OpenROAD |Features included|This program|This is free|License|"
                  r"under certain|Copyright|$)")


def fail(message):
    print(f"hold_budget: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, default=0.0, help="hold slack kept in each group, ps")
    parser.add_argument("--list", help="file for the names of the cells taken off")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    chains = {}  # head -> [group, cells, delay, slack, names]
    for name in args.files:
        counted = False
        with open(name) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                match = CHAIN.match(line)
                untimed = UNTIMED.match(line)
                if match:
                    group, head, cells, delay, slack, names = match.groups()
                    cells, delay, slack, names = int(cells), float(delay), float(slack), names.split(",")
                    if len(names) != cells or names[0] != head:
                        fail(f"{name}:{number}: chain {head} lists {len(names)} cells for {cells}")
                elif untimed:
                    group, head, cells = untimed.groups()
                    cells, delay, slack, names = int(cells), None, None, None
                elif COUNT.match(line):
                    counted = True
                    continue
                elif TOOL.match(line):
                    continue
                else:
                    fail(f"{name}:{number}: unparsed line: {line}")
                known = chains.setdefault(head, [group, cells, None, None, None])
                if known[0] != group or known[1] != cells:
                    fail(f"{name}:{number}: chain {head} disagrees with another file")
                if delay is not None:
                    known[2] = delay if known[2] is None else max(known[2], delay)
                    known[3] = slack if known[3] is None else min(known[3], slack)
                    known[4] = names
        if not counted:
            fail(f"{name}: no count line, so the session did not end")
    if not chains:
        fail("no chains")
    for head, (group, _, delay, _, _) in chains.items():
        if delay is None:
            fail(f"chain {head} of {group} is timed in no mode")

    groups = {}
    for head, (group, cells, delay, slack, names) in chains.items():
        groups.setdefault(group, []).append((cells, delay, slack, names))
    taken_names = []
    counts = {"port": [0, 0], "other": [0, 0]}
    for group, items in sorted(groups.items()):
        budget = min(item[2] for item in items) - args.margin
        shares = sorted((delay / cells, cell) for cells, delay, _, names in items for cell in names)
        kind = "other" if group.startswith("cell:") else "port"
        counts[kind][0] += len(shares)
        spent = 0.0
        for share, cell in shares:
            if spent + share > budget:
                break
            spent += share
            taken_names.append(cell)
            counts[kind][1] += 1
    worst = min(chain[3] for chain in chains.values())
    total = counts["port"][0] + counts["other"][0]
    print(f"chains {len(chains)}, hold buffers {total}, worst chain slack {worst:.1f} ps")
    print(f"margin {args.margin:.1f} ps: {len(taken_names)} hold buffers within their paths' budget "
          f"({counts['port'][1]} of {counts['port'][0]} on input port paths, "
          f"{counts['other'][1]} of {counts['other'][0]} elsewhere)")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(f"{cell}\n" for cell in sorted(taken_names)))


if __name__ == "__main__":
    main()
