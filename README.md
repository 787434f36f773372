# Tutuila-DFE

Tutuila-DFE is a four-lane crosstalk-cancelling PAM4 decision-feedback equalizer for the receive DSP of a 400G-FR8 optical module, in ASAP7 at 1.0625 GHz (941 ps). It takes 25 six-bit samples of each lane in every clock and returns 25 Gray-coded decisions of each lane. The stream is cut into blocks of 16 warm-up and 64 decided symbols, which 32 block engines decide at one symbol per clock. The engines sit four to a tile in eight copies of the hardened tile `dfe_tile`, and the top `dfe_top` reorders samples and decisions through 64 two-port SRAM banks.

The RTL is frozen (see doc/specification.rst, section RTL freeze). The tile outline is 90.288 x 90.18 um and the die outline 461.7 x 307.8 um with a north-east notch of 138.51 x 107.73 um.

![dfe_top routed, run P10](runs/dfe_top_routed.png)

The picture shows the routed top of run P10: the input banks in the north band, the two rows of tiles with the channel between them, and the output banks in the east field below the notch.

## Targets and results

This README's figures and its lists of what is closed and open stand as of commit 4376d6e, which holds runs T8, P10, S3 and S4. Figures come from the runs named in runs/index.rst: the tile's from run T8 and its sign-off runs, the top's from run P10 and its sign-off run (the tile's end in SIGNOFF PASS, the top's in SIGNOFF FAIL, with every miss of its own in signoff/pending). Both layouts were built from the frozen RTL, whose last change (commit 73e983d) touched only simulation checks and left the netlists as they were. The tile of T8 was built by the flow of commit 8503a6f, and built again from the same flow files for P10 with the same figures. The top of P10 was built by the flow of commit afc6964.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 25 symbols per lane per clock | 25.000 | signoff bench check (`test=workload`) |
| Decisions | bit-exact to the reference model | 12 of 12 runs pass on the RTL | signoff bench check, both levels |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.1% branches | signoff coverage check, in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | tile 100% and 85% | signoff mutants check, in CI |
| Tile cells | ceiling 42,000 (estimate 21,000) | 38,810 routed | T8 |
| Tile setup at SS, extracted | met | +15.1 ps in mode func | T8, signoff slack check |
| Tile hold, extracted | met | +12.3 ps at FF in mode func, +32.9 ps at SS in mode shift | T8, signoff slack check |
| Tile routing, DRC, LVS | clean | 0 router violations, DRC 0, LVS pass | T8, signoff routing, drc and lvs checks |
| Tile clock | skew and slew within signoff's limits | skew 20.1 ps, clock slew 35.5 ps at TT | T8, signoff clocks check |
| Top clock | port registers within 47 ps of the mean, clock slew at most 60 ps at TT | port registers up to 47.97 ps from the mean at SS (20 of 863 over 47.06); clock slew up to 155.6 ps at TT, 33 of 6,031 pins over | P10, S4 clocks check |
| Top cells (own logic) | ceiling 36,000 (estimate 18,000) | 35,406 placed; 47,953 routed, with 9,472 hold buffers | P10 |
| Block cells | about 186,000 | 358,433 routed (flat timing's count) | T8, P10 |
| Top setup at SS, extracted | met | -115.6 ps (TNS -409.5 ps) | P10 |
| Top hold at FF, extracted | met | -25.6 ps (TNS -371.5 ps) | P10 |
| Top routing | no violation | 0 router violations, no unrouted net; DRC 0 judged markers on 292 of 1,457 windows that signoff drew, LVS pass | P10, S4 |
| Flat timing, func at SS | met | -115.6 ps, worst across a tile input -68.0 ps; hold -25.6 ps at FF | own check on P10 with the tile of T8 |
| Outline | 1.5:1 with a 30% x 35% north-east notch | 461.7 x 307.8 um, notch 138.51 x 107.73 um | P2 to P10 |
| Tile utilization | 60% at start | core sized at 60%, 64.0% routed | T8 |
| Static IR drop | 0.5% in the tile, 1.5% in the top | tile 0.120% at 11.4 mW; top 9.20% on VSS and 8.99% on VDD at 585.2 mW | signoff ir check, S3 and S4 |
| Vt mix | SLVT at most 25%, then 35% RVT by ECO | tile 2.3% SLVT, 5.3% RVT; top 0.3% SLVT, 22.9% RVT | T8, P10 (final cell counts); the RVT ECO is not done |

## What is closed and what is open

Closed: `dfe_tile`, signed off in its own runs (SIGNOFF PASS, runs S1 and S3 on run T8), the specification (doc/), the reference model and testbench, the RTL at full size with `TILE_ENGINES` = 4 and its freeze, constraints for modes `func` and `shift` at both levels, the make flow from RTL to GDS at both levels, a routed top around the signed-off tile (run P10) with its full sign-off run (S4), the project's own checks and simulations, and CI.

Open, with every miss of the last sign-off runs in signoff/pending:
- The top (run P10) is not signed off. Its sign-off run S4 ended in SIGNOFF FAIL: gatesim, macros, routing, power, drc and levels failed only on pending rows of run P6 that no longer match anything (now removed), and the misses of its own are the timing, clock, slew, port buffer and drop items below. The final netlist passes every gate-level run, DRC judged no marker on the 292 windows that signoff drew, and LVS passed.
- The top's static drop is 9.20% on VSS and 8.99% on VDD against its 1.5%, its first measurement. Its grid has not been sized for the tiles' power (each tile at the 11.4 mW of its own run, 585.2 mW in all).
- `scan_in[6]` has no port buffer, and mode shift misses hold by 70.0 ps at SS from it into `tile_set[162]_reg`.
- The top misses timing after extraction: setup -115.6 ps at SS on the `reg_rdata` port registers, which start at the register block's count registers on a slow clock leaf about 95 um across, and hold -25.6 ps at FF on read addresses of output banks 16 and 24, whose clock pins come out only about 17 ps ahead of the flops' mean. The top's ECO, which repairs the routed database against its own extraction, has not run.
- The top's clock tree spreads the flops over 129 ps at SS after extraction. The leaves' balance brought the leaves' means within 34 ps, but leaf nets up to about 140 um across remain, so the port registers reach 48 ps after the mean (at most 47) and some register clock pins exceed the 60 ps clock slew at TT.
- The top's own logic is 47,953 cells against the 36,000 ceiling (sign-off's size check counts the synthesized netlist, 33,768 cells, and passes), with 9,472 hold buffers (8,540 in the clock stage). Most sit on scan inputs between neighbouring flops of a chain, which stitching by location takes across clock leaves, and on the feeder's port registers behind `in_data`, whose minimum input delay of 0 meets registers clocked after the mean. The block is about 358,000 cells against the customer's estimate of about 186,000 (tile 38,810 against 21,000, within its 42,000 ceiling).
- The tile's sign-off reads its DRC deck on 36 of its 100 windows, which signoff draws, and 64 of its 11,189 RTL compare points (pre-sum registers) rest on 20,000 random cycles rather than a proof.
- The RVT ECO (35% RVT in every partition) is not started.
- The LMS counters' saturation is tested only by a run of 5.4 million clocks that is too long for the bench list (see doc/verification.rst).
- Three mutants of the tile survive sign-off's mutation check. Each changes only the enable of a clock gate and no port, and the bench may not reach inside the design. The engine clock gate check (`make gate-check`, in CI), a checker bound into every tile, failed on each of them applied by hand to a copy of the RTL (the second in three runs of an earlier build of the check), and its self-test applies the first.
- The scan shift simulation uses copies of the kit's cell models that drive flop outputs in the nonblocking region, and Verilator simulates two states (doc/own_sims.rst).
- In flat timing the port delays count from the mean clock arrival of every register in the session, tile registers included, so its port paths are not directly comparable with the top's own sign-off (doc/own_checks.rst).
- `make signoff` has not been run end to end from a clean checkout. Its steps were run one by one for run P10.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state simulations and their self-test, the engine clock gate check and its self-test, the tile through global placement with the floorplan check and its self-test, the tile's views from placement, the top's synthesis, and `signoff run --early` on both levels.

`make signoff` builds every level from a clean checkout to GDS, runs `signoff run` at both levels, and then the project's own checks: flat timing across the hierarchy in OpenSTA, utilization, clock latency and skew of each level, the Vt mix of each partition, the scan shift simulation of every chain, the four-state simulation after reset and the engine clock gate check (doc/own_checks.rst, doc/own_sims.rst). It fails when any step fails, and only SIGNOFF PASS counts as a pass of the sign-off steps. The SDC sets no clock-path slew limit, so the clock-path slew script that the statement of work asks for where it does is not written, and signoff's own clock slew limit applies.

Other targets: `make synth|floorplan|global_place|place|clock|global_route|route|eco|final BLOCK=dfe_tile|dfe_top`, where the tile runs at `TILE_THREADS` (4) and the top at `TOP_THREADS` (8), the counts that the runs were made with, because the router's result depends on them; `make views BLOCK=dfe_tile`, `make picture|routed-picture BLOCK=...`, `make check-floorplan BLOCK=... STAGE=...`, `make own-checks`, `make own-checks-selftest`, `make fourstate`, `make gate-check`, `make scan-sim BLOCK=...`. Results land under build/, which may be a link to a cache folder. See doc/flow.rst and doc/flow_top.rst.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the two SRAM macros |
| model/ | reference model |
| tb/ | top-level testbench, four-state and scan shift simulations |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-block setup, floorplan, clock, routing and ECO files |
| tools/ | floorplan check, own sign-off checks and the CI script |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, chapters of each part, flow, verification plan, review table |
| runs/ | run table, run records, layout pictures and the sign-off record |
