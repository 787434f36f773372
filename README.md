# Tutuila-DFE

Tutuila-DFE is a four-lane crosstalk-cancelling PAM4 decision-feedback equalizer for the receive DSP of a 400G-FR8 optical module, in ASAP7 at 1.0625 GHz (941 ps). It takes 25 six-bit samples of each lane in every clock and returns 25 Gray-coded decisions of each lane. The stream is cut into blocks of 16 warm-up and 64 decided symbols, which 32 block engines decide at one symbol per clock. The engines sit four to a tile in eight copies of the hardened tile `dfe_tile`, and the top `dfe_top` reorders samples and decisions through 64 two-port SRAM banks.

The RTL is frozen (see the specification, section RTL freeze), with two later changes of the top's register block and two of its reset tree for timing (design review, rows L1 to L4), and the gating of every bank clock pin by its own access, with S14's power and drop reports as the reason (Architecture, section Bank clocks; design review, rows D1 and B1 to B4). The tile outline is 90.288 x 90.18 um and the die outline 461.7 x 307.8 um with a north-east notch of 138.51 x 107.73 um.

![dfe_top routed, run M1](runs/dfe_top_routed_m1.png)

The picture shows the routed top of run M1, the clean run of `make signoff`: the input banks in the north band, the two rows of tiles with the channel between them, and the output banks in the east field below the notch. Its recovered top has the same layout, with cells swapped between Vt flavours in place.

## Targets and results

This README's figures and its lists of what is closed and open stand as of the commit that last changed this file. The released state is release 1.0 (tag `release-1.0`, commit 0234c80: the top of runs E4 and V4 with the tile of T8 and V1, signed off in S6, S7, S9 and R2, release bars passed in R1 and R4, hand-off views of run H2). The figures of the ungated top come from run M1, one `make signoff SIGNOFF_FLAGS=--record` at commit 1702ab9 on an empty build folder (sign-off runs S12 to S15, all SIGNOFF PASS, every own check passed; its tile equals T8 and its tile's Vt recovery V1). M1's top clocks its banks in every cycle. The head of main gates each bank clock pin by its own access, and that gated top is not signed off: the rows marked gated give its figures from run M5 and its sign-off runs S19 and S20, except where a row names another run (M4, at commits b691ee4 and 6307ab4, with its sign-off run S16; N2), and a clean `make signoff` at commit 06e7825 (reported from two other machines, not run here) failed on the four items that the open list below gives. Run M5 built every level again on an empty build folder, its tile at 06e7825 (whose tile flow is the head's) and its top with the flow of commit 84a6927 (the later commits change documents, the pending list and the record); its tile and recovered tile were signed off in S17 and S18 (SIGNOFF PASS), and its closed and recovered top were run through sign-off with `--record` in S19 and S20 at commit c8e5866. S19 and S20 passed every check but two: the drop goal, open under its pending row (a listed miss, 1.380% against 1.1%), and the record check, which failed only on the pending row that listed the old record, since `--record` renewed runs/signoff.csv; that row is removed (the rows marked gated give M5's figures). At the head, `make signoff` does not pass, because the gated top misses its drop goal, and only SIGNOFF PASS counts. Earlier runs are described in runs/index.rst, and the release note is doc/release.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 25 symbols per lane per clock | 25.000 | S14 bench check (`test=workload`) |
| Decisions | bit-exact to the reference model | 15 of 15 bench items pass on the RTL; 24 of 24 gate-level runs pass on M1's netlist | S14 bench and gatesim checks |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.2% branches; tile 98.6% and 96.6% | S14, S12 coverage checks, and in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | top 30 of 30 and 20 of 20; tile 30 of 30 and 17 of 20 | S14, S12 mutants checks, and in CI |
| Tile cells | ceiling 42,000 (estimate 21,000) | 38,810 routed | T8 (= M1's tile) |
| Tile setup at SS, extracted | met | +15.1 ps closed, +15.5 ps recovered, in mode func | S12, S13 slack checks |
| Tile hold, extracted | met | +12.3 ps closed, +13.8 ps recovered, at FF | S12, S13 slack checks |
| Tile routing, DRC, LVS | clean | 0 router violations, DRC 0, LVS pass | T8, S12, S13 |
| Tile clock | skew and slew within signoff's limits | skew 20.1 ps, clock slew 35.5 ps at TT, port registers within 9.7 ps of the mean | S12 clocks check |
| Top clock | port registers within 47 ps of the mean, clock slew at most 60 ps at TT | port registers within 24.6 ps of the mean at SS (24.5 ps at TT, 24.7 ps at FF); clock slew 47 ps at TT; registers spread over 88.4 ps at SS | S14, S15 clocks checks |
| Top cells (own logic) | ceiling 36,000 for the synthesized netlist (estimate 18,000) | 33,806 synthesized (sign-off's size check passes); 45,468 routed, 45,396 own standard cells (3,950 hold buffers, 4,009 clock tree and balance cells); the plan of 36,000 for the routed top's own logic (Specification, section Sizes) is not met | S14 size check; M1, K5 |
| Block cells | about 186,000 | about 356,000 routed (top 45,468 and eight tiles of 38,810) | T8, M1 |
| Top setup at SS, extracted | met | +11.4 ps in mode func (+169.8 ps at TT, +238.1 ps at FF), +4,886.3 ps in mode shift | S14 slack check |
| Top hold, extracted | met | +5.2 ps at FF, +7.8 ps at TT, +10.7 ps at SS, in both modes | S14 slack check |
| Top slew | 320 ps at SS | no pin over at any corner, worst 289.9 ps at SS (recovered 301.3 ps) | S14, S15 electrical checks |
| Top routing | no violation | 0 router violations, no open or short, LVS pass; DRC passes (258 rules, no judged marker) | M1, S14, S15 |
| Flat timing | met at SS and FF in both modes | setup +11.4 ps at SS, hold +5.2 ps at FF, in both modes | own checks on M1 with the tile of T8 |
| Outline | 1.5:1 with a 30% x 35% north-east notch | 461.7 x 307.8 um, notch 138.51 x 107.73 um | P2 to M1 |
| Tile utilization | 60% at start | core sized at 60%, 64.0% routed | T8, own level report on M1 |
| Top power, gated | goal at most 420 mW at the workload | 349.9 mW at TT on M5's closed top and 348.2 mW recovered (302.1 mW of it in the banks and tiles), within the goal; the estimate from S14's report and the bank pins' rates was about 350 mW (M1: 588.0 mW ungated) | S19, S20 power checks |
| Top drop, gated | goal at most 1.1% on each rail | 1.380% on VDD (9.66 mV at `clkbuf_leaf_80_clk`) and 1.255% on VSS on M5's closed top, 1.379% and 1.237% recovered: over the goal, a listed miss, and within the top's 1.5% (M1: 1.435% ungated) | S19, S20 ir checks and goals |
| Top timing, gated, at global route | setup and hold met | setup +22.4 ps, hold -13.9 ps (TNS -15.5 ps), no overflow; 44,548 own cells (M3: +28.7 ps, -13.7 ps, 44,532) | M4 at b691ee4 |
| Top timing, gated, final | setup and hold met at sign-off | setup +15.5 ps at SS (+172.1 ps at TT, +235.4 ps at FF), hold +2.4 ps at FF (+10.3 ps at SS, +8.9 ps at TT) in mode func and +2.4 ps in mode shift, slack check passed (36 items); recovered setup +15.3 ps, hold +3.7 ps; 0 router violations; 44,724 own cells (2,933 hold buffers) | S19, S20 on M5 and V5 (flow of 84a6927) |
| Top slew and clock, gated | 320 ps at SS; clock slew at most 60 ps at TT, port registers within 47 ps of the mean | no pin over 320 ps at any corner (worst 286.0 ps at SS, recovered 296.0 ps); clock slew 42.7 ps at TT at `reg_rst_n_reg/CLK`; port registers within 31.8 ps of the mean at SS (24.9 ps at TT, 20.6 ps at FF). S16 on M4 had failed both (11 pins over 320 ps; 7 register clock pins up to 141.96 ps), and the clean `make signoff` at 06e7825 failed both (2 pins at 327.6 ps; the same 7 clock pins) | S19, S20 electrical and clocks checks |
| Bank clock pins, gated | every pin behind its own gate, clock slew at most 60 ps at TT | 128 of 128 traced to `clk` through their own gate; slew 28.2 to 30.5 ps at TT and 42.4 to 44.7 ps at SS after the clock stage; input bank read data +224.3 ps at SS | N2 |
| Static IR drop | 0.5% in the tile, 1.5% in the top | tile 0.120% at 11.4 mW; top 1.435% on VDD and 1.349% on VSS (10.0 mV worst), with each tile at the 11.4 mW of its own run; 588.0 mW | S12; S14 ir check |
| Vt mix | SLVT at most 25%, then 35% RVT by ECO | closed: tile 2.3% SLVT, 5.3% RVT; top 0.9% SLVT, 15.4% RVT. Recovered: tile 36.0% RVT, 2.3% SLVT; top 36.0% RVT, 0.9% SLVT | own Vt mix checks on M1 |
| Recovered levels | sign-off passes on the recovered database of every level | tile SIGNOFF PASS (S13, 28 checks); top SIGNOFF PASS (S15, 30 checks, with `[frozen]` against the closed top: 9,374 cells changed flavour, none added, moved or rerouted; setup +11.6 ps, hold +5.2 ps, drop 1.435%, 586.4 mW); release bars passed on release 1.0's recovered levels (R1, R4), not run on M1 | S13, S15; R1, R4 |

## What is closed and what is open

Closed: one `make signoff` from a clean checkout ending in SIGNOFF PASS at every level with every own check passing (run M1 at commit 1702ab9: S12 on the closed tile, S13 on the recovered tile, S14 on the closed top, S15 on the recovered top), and the earlier sign-offs of each level (S6, S7 and R1 on the tile of T8 and V1; S9, R2 and R4 on the top of E4 and V4, release 1.0; S11 on E5), the specification (doc/), the reference model and testbench, the RTL at full size with `TILE_ENGINES` = 4 and its freeze, constraints for modes `func` and `shift` at both levels, the make flow from RTL to GDS at both levels with the top's ECO (slew and hold repair on the routed wires, then setup by Vt swaps that change no wire, and hold misses mended by slower flavours), flat timing across the hierarchy at SS and FF in both modes on the closed and on the recovered levels, the Vt recovery of both levels (36.0% RVT in each partition, the tile's SLVT 2.3% and the top's 0.9%), the hand-off views from the recovered databases (`make handoff`, run H2 on release 1.0), the scan shift simulation of every chain (of M1's closed netlists, and of release 1.0's recovered netlists), the gating of the bank clocks in the RTL and in the top's clock stage with the bank gate check and its self-test, the collision cases and the block clock pin check (sign-off's lock, design, bench, coverage and mutants checks pass on the gated RTL), the SPEF completeness check of every extraction step with its self-test, the floorplan check of both levels against their floorplan and scan targets (tools/floorplan_targets.tcl, whose values live apart from the flow's settings, so that the tile's starting utilization setting must equal the plan's 60%) with its self-test, in CI on the tile's global placement and the top's floorplan and in `make signoff` on both placed levels (runs F1 and F2; it passed on M4's placed top), the gated top's electrical and clocks checks and its renewed record (S19 and S20 on M5 and V5; the runs' verdicts and the drop goal are in the open list), the project's own checks and simulations, the testbench's long run of 5.4 million clocks for the LMS counters' saturation and the frame count's wrap (`make saturation`, passed in M1's `make signoff`, with a self-test on RTL whose counters wrap; not run by CI or the sign-off command), and CI.

Open, each with a row of its own in signoff/pending where it is a target of the project's plan or a sign-off item that is not met:
- The top's own logic is 45,396 own standard cells in M1's final database by `tools/cell_census.tcl` (27,965 of the synthesized netlist, 5,695 buffers kept by global placement, 4,009 cells of the clock tree and its leaf balance, 3,950 hold buffers, 2,380 repair buffers and clones, 893 port buffers, 348 clock gate clones, 155 in the tile and bank clock chains) against the 36,000 that the plan sets for the routed top's own logic (Specification, section Sizes); sign-off's size check counts the synthesized netlist, 33,806 cells, and passes. Five attempts: ordering the scan chains by clock leaf took 1,573 cells off the clock stage and is in the flow (K1; P14 44,891 own standard cells, E5 44,906 and signed off in S11, M1 45,396); keeping no buffers from global placement (+4,316 cells, K2), leading the input port registers' leaves (+186 hold buffers, K3) and delay cells in the leaf balance (-769 cells, but registers spread over 160 ps, K4) did not serve; reading the SDC again once the wires are estimated at global route (K5) took 533 hold buffers off that stage's input port paths and is in the flow at the head of main, not yet built into a top. K5 also measured the hold buffers' own budget on M1's extraction at FF: with 10 ps kept, their paths' slack would pay for at most 872 of its 3,924 HB cells, so even a top without any hold buffer would hold about 41,400 own cells. What limits the count: after global placement the synthesized netlist alone is about 28,000 cells and its buffers about 5,700, the port buffers 893, the tree without its balance chains about 1,500, so 36,000 would need a smaller synthesized netlist or a tree that needs no balance chains. The block is about 356,000 cells against the customer's estimate of about 186,000 (tile 38,810 against 21,000, within its 42,000 ceiling). The gated top's census at global route in N2 reads 46,905 own cells (3,296 hold buffers, 5,866 clock tree and leaf balance cells, and the 128 bank gates, 128 bank chain buffers and 128 bank pin buffers counted apart).
- The gated top is not signed off: its sign-off runs S19 and S20 (run M5, flow of commit 84a6927) end in SIGNOFF FAIL on two items. The drop goal is open under its pending row, a listed miss: 1.380% on VDD closed and 1.379% recovered against the goal of 1.1%, within the top's 1.5%. The own estimate D1 finds no change of the grid over the banks that keeps to the rules, and more cut rows outside the banks, which would cost routing capacity, were not tried on the gated top. The record check failed only on the pending row that listed M1's old record: the runs' `--record` renewed runs/signoff.csv (349.9 mW closed, 348.2 mW recovered), and the row is removed; the record check with the row removed has not yet been seen in a run (a whole run takes over three hours; `--only record` compares nothing). So a clean `make signoff` at the head is expected to end with the top in SIGNOFF OPEN on the drop goal, and `make signoff` fails on it. Of the four items of the clean `make signoff` at commit 06e7825 that the pending list did not cover (electrical, clocks, the drop goal and the record), two pass in S19 and S20: electrical (no pin over 320 ps, worst 286.0 ps at SS) after the ECO's second pass, which reads the first pass's own extraction and gives every pin still over 290 ps a repeater, and clocks (clock slew 42.7 ps at TT, from 142.16 ps at `frame_start_reg/CLK`) after the clock buffers that each pass puts where a TT session of its own, following the register clock pins over 55 ps up the tree, finds the slow edge (commits ad502ae and 84a6927; doc/flow_top.rst, section ECO). The root cause of those clock pins stays in the flow: the leaf balance places a leaf's copy beside the tree buffer that it copies, and some registers lie far from it; the clock stage was not changed, because that would rebuild the top from its clock stage. The ECO's 100 cells are counted under "other" by `tools/cell_census.tcl`, which has no rule for their names. The reset's path into the enables of clock gates clocked about 250 ps ahead of the flops is the gated top's tightest setup margin. Not done: the release bars and `make handoff` on the gated top; release 1.1 is deferred. The decision against the output banks' staging register rests on estimates (runs/index.rst, Output bank staging register).
- Sign-off reads its DRC deck on the windows that it draws: 36 of the tile's 100 and 292 of the die's 1,457 (S12 to S15, as in S6, S9, R2 and R4). In the tile, 64 of its 11,189 RTL compare points (pre-sum registers) rest on 20,000 random cycles rather than a proof.
- Three mutants of the tile survive sign-off's mutation check. Each changes only the enable of a clock gate and no port, and the bench may not reach inside the design. The engine clock gate check (`make gate-check`, in CI), a checker bound into every tile, failed on each of them applied as a patch to a copy of the RTL (the second in three runs of an earlier build of the check), and its self-test applies the first.
- The scan shift simulation uses copies of the kit's cell models that drive flop outputs in the nonblocking region, and Verilator simulates two states (doc/own_sims.rst).
- In flat timing the port delays count from the mean clock arrival of every register in the session, tile registers included, so its port paths are not directly comparable with the top's own sign-off (doc/own_checks.rst).
- The gated top has been built through its final stage and its Vt recovery in M4 (stages up to routing from commit b691ee4, the ECO from 6307ab4; neither level's recovery signed off), in the clean `make signoff` at commit 06e7825, and in M5 (flow of 84a6927, signed off but for the two items above in S19 and S20). N2 (gated banks, before the reset tree fix) reached global route with setup at -122.6 ps at the register block's gate enables, the miss that the reset tree fix (design review, row L3) addresses; N3 after the fix was built through placement, and its placement was then rebuilt byte for byte in M3. The gated top's clock stage grew the tree and its leaf balance to 5,866 cells against M1's 4,009, because on the new placement the raw tree spread 201.4 ps at SS against 167.1 ps, with the late 2% of the leaves behind clock gate clones and in the south-east corner.
- `at_mean_arrival` chooses the ports' reference register from the timing at the moment the SDC is read. The top's global route stage, ECO and Vt stage read the SDC before any wire was estimated or read, so in M1 they timed port paths against a register chosen on timing without wires: its Vt stage read -2.7 ps of hold at FF (and -5.5 ps on the scan enable's paths with the scan inputs released) where the same database with the SDC read after the SPEF reads +5.2 ps, and its global route stage added hold buffers at the ports that extraction does not need (run K5). The flow at the head of main reads the SDC again once the wires are there in those three stages, and its global route stage has run in M2 and N2; no top has been routed with it yet. The tile's global route stage and ECO read their SDC in the same order and are left as they are, since the tile is signed off and a change there rebuilds every level. (The earlier reading, that the flow's two-corner sessions refer the ports to another register than sign-off's one-corner sessions, was refuted in K5: on M1's final database the two read the port paths within 0.5 ps.)
- The bank gate check reads the RTL alone. The bench never raises `scan_en`, so the gates' shift branch runs only in the collision cases. The wrappers' collision checks run in RTL simulations only, since the netlists hold no wrappers. The macro models' old checks also ran in the gate-level runs, but behind gated pins they would never arm (design review, row B1).
- The top's stages were not exactly repeatable. The clean run M1's clock stage, on the same placed database as P14's and at the same 12 threads, mirrored 15,387 cells against P14's 15,384, and the global route stages that followed diverged (P14: setup +30.4 ps and hold +9.7 ps at the end of the stage; M1: +2.4 ps and -0.6 ps). Trial Q1 ran the gated top's clock stage twice from one placed database with a digest after each step: cells, places and nets agreed up to the mirroring, which differed in one cell. Mirroring in a session of its own (commit 91c447c) did not pin it: M3's clock stage, from a placed database byte-identical to Q1's, created the same hold buffers in another order and mirrored one cell differently again. M4's clock stage, on a new machine, read M3's figures to the 0.1 ps, and its global route stage then ended 6.3 ps below M3's in setup. In Q2 two runs of the stage with lists of the objects in id order agreed at every step, and their order differs from Q1's and M3's: the order follows the session's memory history, and no setting of the flow was found that pins it (the stage was not tried on one thread). The tile (rebuilt at 4 threads into views byte-identical to M1's) and the top's stages up to placement repeated exactly.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state simulations and their self-test, the engine clock gate check and the bank clock gate check with their self-tests, the bank collision cases, the tile through global placement with the floorplan check and its self-test, the tile's views from placement, the top's synthesis, `signoff run --early` on both levels, and the top's floorplan on those views with the floorplan check and its self-test.

`make signoff` builds every level from a clean checkout to GDS, recovers the Vt of the tile (`make vt-tile`) and of the top (`make vt-top`), runs `signoff run` on the closed and the recovered tile side by side (`signoff/dfe_tile.toml`, `signoff/dfe_tile_rvt.toml`) and then on the closed and the recovered top (`signoff/dfe_top.toml`, `signoff/dfe_top_rvt.toml`), each at `SIGNOFF_JOBS` jobs (6 unless given) and with `SIGNOFF_FLAGS` added (`--record` after a change that moves the figures), since a top's run reads its tile's run, with the testbench's long run (`make saturation`) beside the tile's runs, and then the project's own checks: flat timing across the hierarchy in OpenSTA, utilization, clock latency and skew of each level, the Vt mix of each partition, the scan shift simulation of every chain, the four-state simulation after reset and the engine clock gate check (doc/own_checks.rst, doc/own_sims.rst). It fails when any step fails, and only SIGNOFF PASS counts as a pass of the sign-off steps. The SDC sets no clock-path slew limit, so the clock-path slew script that the statement of work asks for where it does is not written, and signoff's own clock slew limit applies.

Other targets: `make synth|floorplan|global_place|place|clock|global_route|route|eco|final BLOCK=dfe_tile|dfe_top` and `make eco_vt BLOCK=dfe_top` (the final stage of the top takes the database of `eco_vt`, see doc/flow_top.rst), where the tile runs at `TILE_THREADS` (4) and the top at `TOP_THREADS` (12, as runs P12 and P13; runs P10 and E1 were made at 8), the counts that the runs were made with, because the router's result depends on them; `make views BLOCK=dfe_tile`, `make vt-tile` and `make vt-top` (the Vt recovery of each level, into build/BLOCK/vt/), `make handoff` (the hand-off views of the recovered block, into build/handoff/, see doc/integration.rst), `make picture|routed-picture BLOCK=...`, `make check-floorplan|check-floorplan-selftest BLOCK=... STAGE=...` (the floorplan targets of both levels are in tools/floorplan_targets.tcl), `make own-checks`, `make own-checks-selftest`, `make fourstate`, `make gate-check`, `make bank-gate-check`, `make collision-cases`, `make spef-check-selftest` (on the final tile), `make saturation`, `make scan-sim BLOCK=...`; `tools/bank_clocks.tcl` reports every bank clock pin of a top database in one corner. Results land under build/, which may be a link to a cache folder. See doc/flow.rst and doc/flow_top.rst.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the two SRAM macros |
| model/ | reference model |
| tb/ | top-level testbench, four-state and scan shift simulations, engine and bank clock gate checks |
| tests/ | directed cases (the bank collision cases) |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-block setup, floorplan, clock, routing and ECO files |
| tools/ | floorplan check, own sign-off checks, the CI script, and the cell census and hold budget scripts of the run records |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, chapters of each part, flow, verification plan, review table |
| runs/ | run table, run records, layout pictures and the sign-off record |
