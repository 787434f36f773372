# Tutuila-DFE

Tutuila-DFE is a four-lane crosstalk-cancelling PAM4 decision-feedback equalizer for the receive DSP of a 400G-FR8 optical module, in ASAP7 at 1.0625 GHz (941 ps). It takes 25 six-bit samples of each lane in every clock and returns 25 Gray-coded decisions of each lane. The stream is cut into blocks of 16 warm-up and 64 decided symbols, which 32 block engines decide at one symbol per clock. The engines sit four to a tile in eight copies of the hardened tile `dfe_tile`, and the top `dfe_top` reorders samples and decisions through 64 two-port SRAM banks.

The RTL is frozen (see the specification, section RTL freeze), with two later changes of the top's register block for timing (design review, rows L1 and L2). The tile outline is 90.288 x 90.18 um and the die outline 461.7 x 307.8 um with a north-east notch of 138.51 x 107.73 um.

![dfe_top routed, run P12](runs/dfe_top_routed.png)

The picture shows the routed top of run P12: the input banks in the north band, the two rows of tiles with the channel between them, and the output banks in the east field below the notch.

## Targets and results

This README's figures and its lists of what is closed and open stand as of the commit that last changed this file. The tile's signed-off figures come from commit 4376d6e (run T8, built by the flow of commit 8503a6f, and its sign-off runs S1 and S3, SIGNOFF PASS). The top's figures come from run P12 (RTL and flow of commit 722902d, built at 12 threads with the tile of T8) and its sign-off run S5 (SIGNOFF FAIL, every miss of its own in signoff/pending). The tile's Vt recovery is run V1 (stage of commit 52c08ba on the tile of T8). Earlier runs (P10, S4, E1, P11, G1, G2) are described in runs/index.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 25 symbols per lane per clock | 25.000 | S5 bench check (`test=workload`) |
| Decisions | bit-exact to the reference model | 15 of 15 bench items pass on the RTL; 24 of 24 gate-level runs pass on P12's netlist | S5 bench and gatesim checks |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.1% branches | S5 coverage check, and in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | top and tile pass | S5, S3 mutants checks, and in CI |
| Tile cells | ceiling 42,000 (estimate 21,000) | 38,810 routed | T8 |
| Tile setup at SS, extracted | met | +15.1 ps in mode func | T8, S3 slack check |
| Tile hold, extracted | met | +12.3 ps at FF in mode func, +32.9 ps at SS in mode shift | T8, S3 slack check |
| Tile routing, DRC, LVS | clean | 0 router violations, DRC 0, LVS pass | T8, S3 |
| Tile clock | skew and slew within signoff's limits | skew 20.1 ps, clock slew 35.5 ps at TT | T8, S3 clocks check |
| Top clock | port registers within 47 ps of the mean, clock slew at most 60 ps at TT | port registers up to 54.7 ps ahead of the mean at SS (29 of 863 over 47.06 ps); clock slew 95.2 ps at TT at `collector_rst_n_reg`, 3 of 6,103 pins over; flops spread over 109.2 ps at SS | P12, S5 clocks check |
| Top cells (own logic) | ceiling 36,000 for the synthesized netlist (estimate 18,000) | 33,806 synthesized (sign-off's size check passes); 45,289 routed, with 4,406 clock buffers and 3,836 hold buffers | P12, S5 size check |
| Block cells | about 186,000 | about 356,000 routed (top 45,289 and eight tiles of 38,810) | T8, P12 |
| Top setup at SS, extracted | met | -77.1 ps (TNS -1,582 ps, 63 endpoints) at the register block's read register | P12, S5 slack check |
| Top hold, extracted | met | -8.9 ps at FF (11 endpoints); mode shift -47.0 ps at SS (scan enable to the register block's flops) | P12, S5 slack check |
| Top routing | no violation | 0 router violations, no unrouted net, LVS pass; DRC 485 markers of M6.W.2 at the bank grids' via stacks | P12, S5 |
| Flat timing, func at SS | met | -127.9 ps, worst across a tile input (`tile_set[310]` into `u_tile_0`); hold -8.9 ps at FF, -32.0 ps at FF in mode shift | own check on P12 with the tile of T8 |
| Outline | 1.5:1 with a 30% x 35% north-east notch | 461.7 x 307.8 um, notch 138.51 x 107.73 um | P2 to P12 |
| Tile utilization | 60% at start | core sized at 60%, 64.0% routed | T8 |
| Static IR drop | 0.5% in the tile, 1.5% in the top | tile 0.120% at 11.4 mW; top 1.34% on VDD and 1.38% on VSS (9.7 mV worst), with each tile at the 11.4 mW of its own run | S3; P12, S5 ir check |
| Vt mix | SLVT at most 25%, then 35% RVT by ECO | closed: tile 2.3% SLVT, 5.3% RVT; top 0.6% SLVT, 12.9% RVT. Recovered tile: 2.3% SLVT, 36.0% RVT, setup +15.5 ps, hold +13.8 ps; top not recovered | T8, P12, V1 |

## What is closed and what is open

Closed: `dfe_tile`, signed off in its own runs (SIGNOFF PASS, runs S1 and S3 on run T8, to be repeated on the current RTL as below), the specification (doc/), the reference model and testbench, the RTL at full size with `TILE_ENGINES` = 4 and its freeze, constraints for modes `func` and `shift` at both levels, the make flow from RTL to GDS at both levels, a routed top around the signed-off tile (run P12) with its full sign-off run (S5), the project's own checks and simulations, and CI. In S5 the equivalence and RTL checks pass in full, because the top's scan chains run through the tile chains as the RTL wires them (issue 9, class 6), and the final netlist passes every gate-level run.

Open, with every miss of the last sign-off runs in signoff/pending:
- The top is not signed off. S5 on run P12 ended in SIGNOFF FAIL with 21 checks passed, among them routing, LVS, power (587.9 mW), grid, placement, crossings, gatesim, bench and mutants. It failed on DRC (below) and on the hierarchy check, because the tile's sign-off run S3 is older than the register block changes L1 and L2, which the tile's bench reads through the top, so the tile must be signed off again on this RTL. The equivalence, RTL and drop checks failed only on pending rows under which nothing failed any more, and those rows are removed. Slack, clocks and electrical stay open with the items below.
- Setup misses by 77.1 ps at SS after extraction at the register block's read register (`read_value`), whose path from the registered address decode runs through the read OR across the east field, and by up to 35 ps at the feeder's read rotator, the count registers and three clock gate clones of the shadow set. With global routes the same database met setup (+1.7 ps). Hold misses by 8.9 ps at FF at `reg_rdata` port registers, and in mode shift by 47.0 ps at SS from `scan_en` to scan enables of the register block, which the hold repair, run in mode func with the scan enable released, did not fix (the ECO's repair of run E2 stopped at the same endpoints with `RSZ-0064`).
- The ECO stage now removes only the wires of the nets of changed cells. On P12 (run E2, in a build folder of its own at 3 threads) it repaired 436 slew buffers, 57 resized cells and 48 hold buffers against P12's extraction (setup +9.4 ps, hold +3.8 ps by estimate), but its detailed router appears to route every net again rather than only the 5,146 that lost their wires (a first pass of 64 minutes at 3 threads with 30,551 markers, as many as a full route), and the run was stopped for time. The ECO has no routed result and is not the default of the final stage.
- The top's clock: flops spread over 109 ps at SS after extraction, port registers reach 54.7 ps ahead of the mean, and 3 clock pins exceed 60 ps of slew at TT. With global routes about 100 pins were estimated over 60 ps on the lowest nets of the tree builder's H-tree, which join leaf buffers far apart in the sparse east field and input-bank band. Five changes of the tree were tried on P12's databases and none adopted (run C1).
- Class 5: 16 `scan_in` ports drive the tile chains with no port buffer (scan stitching connects each port to its tile after the port buffers), and 3 pins exceed the 320 ps slew limit (152 in P10).
- The bank grids' M5 to M8 via stacks span the whole M8 strap, which breaks the 640 nm maximum width of M6 (485 DRC markers). The stacks need a bound on their rows, as the top grid has, and the drop must then be judged again.
- The top's drop passes sign-off (1.34% on VDD, 1.38% on VSS, issue 9 class 1) with the grid of G2, whose bank stacks break the M6 width rule (above). The banks' clocks still run in every cycle, and gating them, which would leave margin for a bounded stack, is not done.
- Flat timing across the tile boundary misses by 127.9 ps at SS from `tile_set[310]_reg` into `u_tile_0`, behind a repair buffer that drives 87 fF across the tiles, and the top's own timing of the tile's view does not see it. A slew bound on the tiles' inputs in the top's constraints, or a repeater stage for the pending set, is the next step.
- The top's own logic is 45,289 cells routed (4,406 clock buffers, 3,836 hold buffers) against the 36,000 that the issue sets for it (sign-off's size check counts the synthesized netlist, 33,806 cells, and passes). The block is about 356,000 cells against the customer's estimate of about 186,000 (tile 38,810 against 21,000, within its 42,000 ceiling).
- The Vt recovery of the top, its sign-off configuration, the recovered top's flat timing, the hand-off views (`make handoff`) and release 1.0 are not done. The tile's recovery (run V1) reached 36.0% RVT with timing met, and its own sign-off configuration (`signoff/dfe_tile_rvt.toml`, with a `[frozen]` table that starts from the closed tile) passed 28 checks in a run on the recovered tile, frozen, slack, electrical, clocks, DRC and LVS among them. That run was made without `--record`, so its record check failed and the recovered tile is not yet signed off; `make signoff` now runs it after the closed levels.
- The tile's sign-off reads its DRC deck on 36 of its 100 windows, which signoff draws, and 64 of its 11,189 RTL compare points (pre-sum registers) rest on 20,000 random cycles rather than a proof.
- The LMS counters' saturation is tested only by a run of 5.4 million clocks that is too long for the bench list (see doc/verification.rst).
- Three mutants of the tile survive sign-off's mutation check. Each changes only the enable of a clock gate and no port, and the bench may not reach inside the design. The engine clock gate check (`make gate-check`, in CI), a checker bound into every tile, failed on each of them applied by hand to a copy of the RTL (the second in three runs of an earlier build of the check), and its self-test applies the first.
- The scan shift simulation uses copies of the kit's cell models that drive flop outputs in the nonblocking region, and Verilator simulates two states (doc/own_sims.rst).
- In flat timing the port delays count from the mean clock arrival of every register in the session, tile registers included, so its port paths are not directly comparable with the top's own sign-off (doc/own_checks.rst).
- `make signoff` has not been run end to end from a clean checkout. Its steps were run one by one for runs P10 and P12.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state simulations and their self-test, the engine clock gate check and its self-test, the tile through global placement with the floorplan check and its self-test, the tile's views from placement, the top's synthesis, and `signoff run --early` on both levels.

`make signoff` builds every level from a clean checkout to GDS, runs `signoff run` at both levels, recovers the tile's Vt (`make vt-tile`) and runs `signoff run signoff/dfe_tile_rvt.toml` on the recovered tile, and then the project's own checks: flat timing across the hierarchy in OpenSTA, utilization, clock latency and skew of each level, the Vt mix of each partition, the scan shift simulation of every chain, the four-state simulation after reset and the engine clock gate check (doc/own_checks.rst, doc/own_sims.rst). It fails when any step fails, and only SIGNOFF PASS counts as a pass of the sign-off steps. The SDC sets no clock-path slew limit, so the clock-path slew script that the statement of work asks for where it does is not written, and signoff's own clock slew limit applies.

Other targets: `make synth|floorplan|global_place|place|clock|global_route|route|eco|final BLOCK=dfe_tile|dfe_top`, where the tile runs at `TILE_THREADS` (4) and the top at `TOP_THREADS` (12, as run P12; runs P10 and E1 were made at 8), the counts that the runs were made with, because the router's result depends on them; `make views BLOCK=dfe_tile`, `make vt-tile` (the tile's Vt recovery, into build/dfe_tile/vt/), `make picture|routed-picture BLOCK=...`, `make check-floorplan BLOCK=... STAGE=...`, `make own-checks`, `make own-checks-selftest`, `make fourstate`, `make gate-check`, `make scan-sim BLOCK=...`. Results land under build/, which may be a link to a cache folder. See doc/flow.rst and doc/flow_top.rst.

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
