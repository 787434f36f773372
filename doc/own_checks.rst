Project checks
==============

The sign-off command times each level on its own, with a hardened tile seen from the top only through its Liberty view. It does not measure the Vt mix either. The project's own scripts in ``tools/`` cover these gaps. Each reads the final databases, netlists and SPEF files that the flow writes under ``build/BLOCK/final/``, writes its report under ``build/checks/`` and exits non-zero on a miss. Make runs them with the thread count ``THREADS``.

============================  ========================================================  ======================================================
target                        runs                                                      report
============================  ========================================================  ======================================================
``make flat-timing``          ``tools/flat_timing.tcl``, four sessions                  ``build/checks/flat/dfe_top_MODE_CORNER.txt``
``make level-report``         ``tools/level_report.tcl``, two levels at two corners     ``build/checks/levels/BLOCK/reports/level_CORNER.txt``
``make vt-mix``               ``tools/vt_mix.tcl``, two partitions                      ``build/checks/vt_mix_BLOCK.txt``
``make own-checks``           the three above
``make own-checks-selftest``  each check on a broken input                              ``build/checks/selftest/``
``make signoff``              builds, sign-off of both levels, checks and simulations   ``build/checks/verdicts/``
============================  ========================================================  ======================================================

Each step prints one line with its verdict, keeps its output in ``build/checks/verdicts/STEP.log``, and the target ends with a table of the steps and the last line of each log.

Flat timing
-----------

OpenSTA (``sta``) links the top's final netlist with the tile's final netlist, so that all eight tile instances are timed cell by cell with the top. It reads the top's SPEF and the tile's SPEF once for each instance found in the netlist (``read_spef -path u_tile_N``). The libraries are the cells of all three flavours and the typical views of the two bank macros, and the SDC of the mode is read unchanged, with the clock propagated. The banks' 10% derate comes from that SDC.

Each of the four sessions holds one mode and one corner. Setup is judged at SS and hold at FF, in modes ``func`` and ``shift``. A session fails on any of these:

- negative setup slack at SS or hold slack at FF, anywhere in the flat design,
- any finding of ``check_setup``, among them an unconstrained endpoint,
- a missing netlist or SPEF file, or a top with no instance of the tile,
- a driver that has loads but no extracted parasitics, or only some of them (``report_parasitic_annotation``),
- a reader or SDC warning that an object was not found, or that a module became a black box.

A driver with no load has no wire to extract and is counted apart. The report also gives the worst paths through the tile inputs and through the tile outputs, and the clock arrival at three groups of registers: the top's port registers (those on a path from an input or to an output), the top's other registers and the tile registers. Arrival is the mean of the early and late arrival of the active edge, as in the sign-off command's port budgets.

Note that the SDC takes its port delays from the mean arrival at every register of the session. In the flat design that mean includes about 27,500 tile registers, so the port paths are referenced to a later register than in the top's own sign-off. The port budgets are judged there, and the report gives both group means so that the shift can be read off.

A session of the placed top with estimated parasitics (about 336,000 instances) took about 7 minutes and 6 GB. The sessions run one after another.

Level report
------------

For each level and corner, OpenROAD reads the final database with its SPEF, the libraries of that corner (at the top also the tile's Liberty view and the banks) and the functional SDC, with the clock propagated. The report gives:

- utilization, as the area of the cells and taps over the core area outside the macros and tiles, with fill left out,
- the clock latency at every register clock pin, minimum, mean and maximum, and the skew between the earliest and the latest,
- at the top, the clock arrival at the clock pins of the banks and of the tiles, which are no registers of that level.

It fails on an SDC warning, on a driver with loads but no parasitics, on a clock that reaches no register through a propagated tree, and on utilization above the limit where the level's floorplan targets set one (70% for the tile, none for the top).

Vt mix
------

OpenROAD reads the final database of a level and counts its own standard cells by the flavour suffix of the master (``_L``, ``_SL``, ``_R``), with cells and area. The tiles and banks of the top are counted at their own level, and taps and fill are left out. The partitions are therefore ``dfe_tile``, which stands for all eight instances, and the top's own logic.

The check fails where SLVT exceeds 25% of the cells of a partition. ``make vt-mix RVT_MIN_PCT=35`` also fails where RVT is below 35%, which is the target of the Vt ECO. ``VT_DB`` names another database, such as the result of that ECO.

Clock-path slew
---------------

The statement of work asks for a script of the project's own wherever the SDC limits the slew on clock paths with ``set_max_transition -clock_path``. The constraints in ``constraints/`` set no such limit, so there is no such script. The slew at register clock pins is judged by the sign-off command's clock check.

Sign-off run
------------

``make signoff`` runs these steps in this order:

#. the builds, one after another at their pinned thread counts: ``make final BLOCK=dfe_tile``, ``make views BLOCK=dfe_tile``, ``make final BLOCK=dfe_top``, ``make vt-tile`` and ``make vt-top``,
#. the four sign-off runs, two side by side at a time, each at ``SIGNOFF_JOBS`` jobs (6 unless given) and into a folder of its own: ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL``, first for ``dfe_tile`` and ``dfe_tile_rvt``, then for ``dfe_top`` and ``dfe_top_rvt``, because a top's run reads the passing run of its tile (its levels check, and the tiles' power in its power and drop), with the testbench's long run (``make saturation``, Own simulations, section Long run) beside the tile's two,
#. the four flat timing sessions, the level reports of both levels at SS and FF, and the Vt mix of both partitions,
#. the four self-tests below,
#. the simulations ``make scan-sim`` of both levels and ``make fourstate``, the engine clock gate check ``make gate-check`` and the bank clock gate check ``make bank-gate-check``.

Earlier, the sign-off runs ran one after another between the builds. One after another they take about five and a half hours (the top's closed and recovered runs took 124, 112 and 92 minutes at 8, 6 and 13 jobs in runs S9, R2 and R4, the tile's 33 to 78 minutes in S6, S7 and R1), which with the builds is longer than a working session. The background runs write their logs and verdicts as the other steps do (``tools/own_step.sh``). A structure test of the target with ``MAKE=true`` and a stand-in for the sign-off command that failed one level showed the four runs started together, the failing level marked ``FAILED`` and the target exiting non-zero. Starting all four together was wrong: run S10, made in a build folder without a run of the tile, failed its levels check and counted no power for the tiles, and the top's runs of ``make signoff`` would have read the tile's folders while the tile's runs emptied and rewrote them. The tile's runs now come first, and a structure test with the same kind of stand-in (``make signoff MAKE=true SIGNOFF=STAND-IN``, each run 3 s, the recovered tile failing) showed both tile runs ending before either top run started, the failing level marked ``FAILED`` and the target exiting non-zero.

``SIGNOFF_FLAGS`` adds flags to the four sign-off runs. The sign-off record check compares each run's main figures with ``runs/signoff.csv`` within 2%, so a build whose figures moved (a new layout of the top, for example) needs ``make signoff SIGNOFF_FLAGS=--record`` once, and the file it writes is committed. A structure test with a stand-in command that prints its arguments showed ``--record`` at the end of each run's command line, and the long run started beside the tile's runs with its verdict among the others.

Every step runs even when an earlier one failed, except that a build step is not started after a failed build, because it would rebuild the failed stage. Such a step counts as failed. A sign-off step passes only on ``SIGNOFF PASS``, so an open item fails it. The target exits non-zero when any step failed. Stages are rebuilt when their inputs differ from the last build, so a run from a fresh checkout builds every level, and a run on a current build tree repeats only the checks.

Self-tests
----------

Each self-test feeds its check a broken copy under ``build/checks/selftest/`` made from the final tile, and passes only when the check fails with the expected line. The flat timing is tried on the tile alone (``FLAT_TOP=dfe_tile``) at FF in mode ``func``, so that a session takes about 25 seconds. The self-tests never rebuild the tile.

========================  =====================================================  ==========================================================
self-test                 broken input                                           expected failure
========================  =====================================================  ==========================================================
``flat_truncated_spef``   the tile's SPEF with every tenth net left out           ``FAIL: 3797 drivers lack extracted parasitics``
``flat_misspelt_port``    the tile's functional SDC with ``scan_en`` misspelt    ``FAIL: a name matched nothing while the design and its constraints were read (1 warnings)``
``level_truncated_spef``  the same SPEF as above                                 ``FAIL: 3797 drivers lack extracted parasitics``
``vt_slvt``               every second LVT cell of the tile swapped to SLVT      ``FAIL: SLVT is 51.4% of the cells of dfe_tile, above 25%``
``spef_cut``              the tile's final SPEF cut at half its bytes            ``cut.spef is cut: it ends at line ...``
``spef_dropped``          the same SPEF with every tenth ``*D_NET`` left out     ``... of ... routed signal nets have no *D_NET``
========================  =====================================================  ==========================================================

The last two are the self-test of the SPEF check (``make spef-check-selftest``, ``tools/spef.mk``), which every extraction step runs on the SPEF that it wrote before the stage's output takes its name (``tools/spef_check.tcl``). The check fails unless every signal net of the database that has a wire has a ``*D_NET``, names mapped through ``*NAME_MAP``, and the last ``*D_NET`` ends with its ``*END``. The SPEF is read by ``tools/spef_check.py``, in about 1 s for the tile's 2.4 million lines and 3 s for the top's 4.9 million. The whole tile SPEF must pass with its counts, and the thinned copy must be reported missing exactly the nets that were left out and not as cut. On the tile of M1 the cut copy was reported cut at line 1,188,157 inside a ``*D_NET`` and missing 25,943 of 39,231 nets, and the thinned copy missing 3,923. A file cut exactly after an ``*END`` is caught only by the missing nets, and the check does not read inside a ``*D_NET``.

The swap is made by ``tools/vt_mix_selftest.tcl``, which then runs the Vt check on the copy.

Results
-------

The checks were run on the top of run P10 with the tile of run T8 in all eight instances (the tile's level report and Vt mix read that tile too).

==============================  ===============================  ===============================
check                           dfe_tile (T8)                    dfe_top (P10), flat
==============================  ===============================  ===============================
flat, ``func``, setup at SS                                      -115.6 ps, 20 endpoints (fails)
flat, ``func``, hold at FF                                       -25.6 ps, 38 endpoints (fails)
flat, ``shift``, setup at SS                                     +4,735.0 ps
flat, ``shift``, hold at FF                                      -46.2 ps, 55 endpoints (fails)
utilization                     64.0% of the core                10.9% of the core outside macros
clock latency at SS             209.5 to 229.6 ps, skew 20.1     442.7 to 572.1 ps, skew 129.4
clock latency at FF             121.0 to 136.7 ps, skew 15.7     271.2 to 369.0 ps, skew 97.8
Vt mix (cells)                  LVT 92.4%, SLVT 2.3%, RVT 5.3%   LVT 76.7%, SLVT 0.3%, RVT 22.9%
==============================  ===============================  ===============================

The worst setup path across a tile boundary runs from the top's ``tile_set[160]_reg`` into ``u_tile_4/active_set/active[160]_reg`` (-68.0 ps), and paths across the tile boundary hold by at least 7.9 ps at FF. The level report and the Vt check passed at both levels. The utilization of the top counts its own cells against the core less the tiles and banks.
