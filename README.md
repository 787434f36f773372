# Tutuila-DFE

Tutuila-DFE is a four-lane crosstalk-cancelling PAM4 decision-feedback equalizer for the receive DSP of a 400G-FR8 optical module, in ASAP7 at 1.0625 GHz (941 ps). It takes 25 six-bit samples of each lane in every clock and returns 25 Gray-coded decisions of each lane. The stream is cut into blocks of 16 warm-up and 64 decided symbols, which 32 block engines decide at one symbol per clock. The engines sit four to a tile in eight copies of the hardened tile `dfe_tile`, and the top `dfe_top` reorders samples and decisions through 64 two-port SRAM banks.

![dfe_tile placed, run T2](runs/dfe_tile_place.png)

The picture shows the placed tile of run T2 (engines in colour, decision registers in red, shared logic in grey, pins along the north edge).

## Targets and results

Figures come from commits d856064 (tile) and f156435 (top) and the runs named in runs/index.rst. Nothing is signed off yet: the design has been taken through placement (both levels) and the clock tree (tile), and the sign-off command has run only its function, lock and early checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 25 symbols per lane per clock | 25.000 | bench `test=workload` (signoff bench check) |
| Decisions | bit-exact to the reference model | 12 of 12 runs pass | signoff bench check, both levels |
| Mutants | 26 of 30 and 14 of 20 caught | passed at both levels | signoff mutants check, CI |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | signoff coverage check, outside CI |
| Tile cells | ceiling 42,000 (estimate 21,000) | 37,282 placed, 38,595 after the clock tree | T2 |
| Top cells (own logic) | ceiling 36,000 (estimate 18,000) | 34,452 placed | P1 |
| Block cells | about 186,000 | about 343,000 (8 x 38,595 + 34,452) | T2, P1 |
| Tile placed WNS at SS | within 5% of the period (-47 ps) | +21.0 ps | T2 |
| Tile WNS and hold after the clock tree | met at SS and FF | +9.9 ps setup, +10.0 ps hold | T2 |
| Top placed WNS at SS | within 5% of the period (-47 ps) | +20.2 ps | P1 |
| Tile utilization | 60% at start | 60% core sizing, 62.8% after repair | T2 |
| Outline | 1.5:1 with a 30% x 35% north-east notch | 469.8 x 313.2 um, notch 140.94 x 109.62 um | P1 |
| Routing, DRC, LVS, IR drop, sign-off timing | as the specification | not run yet | |
| Vt mix | SLVT at most 25%, then at least 35% RVT by ECO | 0.4% SLVT placed (tile); ECO not done | T2 |

## What is closed and what is open

Closed: the specification (doc/), the reference model and testbench, the whole RTL at full size with `TILE_ENGINES` = 4, constraints for modes `func` and `shift` at both levels, the make flow through placement at both levels with designed floorplans, and CI.

Open:
- The block is about 84% over the customer's estimate of 186,000 cells. Each tile has 37,282 placed cells against 21,000, within its 42,000 ceiling. Four engines per tile is the smallest choice that the statement of work accepts.
- Clock trees, routing, GDS, hand-off views, full sign-off and RTL freeze of both levels are the next work. The tile's global routing on M2 to M5 needs extra iterations to clear its overflow (run T3).
- The LMS counters' saturation is tested only by a run of 5.4 million clocks that is too long for the bench list (see doc/verification.rst).
- Three mutants of the tile survive. Each changes only the enable of a clock gate and no port.
- The top's placement of run P1 still overflows in a global-route estimate (3,363 in 2,419 gcells), around the input-bank field and the channel between the tile rows.
- The top of run P1 was placed around the tile abstract of run T1, which is 1 um larger each way than the tile of run T2.
- CI takes about 13 minutes on this machine.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only lock,design,bench,mutants` on both levels, the tile through global placement with the floorplan check and its self-test, the tile's views from placement, the top's synthesis, and `signoff run --early` on both levels.

Other targets: `make synth|floorplan|global_place|place|clock BLOCK=dfe_tile|dfe_top`, `make views BLOCK=dfe_tile`, `make picture BLOCK=...`, `make check-floorplan BLOCK=... STAGE=...`. Results land under build/, which may be a link to a cache folder. See doc/flow.rst.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the two SRAM macros |
| model/ | reference model |
| tb/ | top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-block setup, floorplan, clock and later ECO files |
| tools/ | floorplan check and the CI script |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, chapters of each part, verification plan, review table |
| runs/ | run table, run records and layout pictures |
