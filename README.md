# Tutuila-DFE

Tutuila-DFE is a four-lane crosstalk-cancelling PAM4 decision-feedback equalizer for the receive DSP of a 400G-FR8 optical module, in ASAP7 at 1.0625 GHz (941 ps). It takes 25 six-bit samples of each lane in every clock and returns 25 Gray-coded decisions of each lane. The stream is cut into blocks of 16 warm-up and 64 decided symbols, which 32 block engines decide at one symbol per clock. The engines sit four to a tile in eight copies of the hardened tile `dfe_tile`, and the top `dfe_top` reorders samples and decisions through 64 two-port SRAM banks.

The RTL is frozen (see the specification, section RTL freeze), with two later changes of the top's register block for timing (design review, rows L1 and L2). The tile outline is 90.288 x 90.18 um and the die outline 461.7 x 307.8 um with a north-east notch of 138.51 x 107.73 um.

![dfe_top routed, run E4](runs/dfe_top_routed.png)

The picture shows the routed top of run E4 (run P13 with the two-stage ECO): the input banks in the north band, the two rows of tiles with the channel between them, and the output banks in the east field below the notch. The recovered top of run V4 has the same layout, with cells swapped between Vt flavours in place.

## Targets and results

This README's figures and its lists of what is closed and open stand as of the commit that last changed this file. The tile's signed-off figures come from run T8 (built by the flow of commit 8503a6f, figures of commit 4376d6e) and its sign-off run S6 (SIGNOFF PASS on the current RTL); its Vt recovery V1 is signed off in S7 and passed the release bars in R1. The top's figures come from run E4 (run P13 of the RTL of commit 722902d and the flow of commits f49ac47 and 6f128e5, with the ECO stages of commit 4abfe8f, built at 12 threads with the tile of T8) and its sign-off run S9 (SIGNOFF PASS); its Vt recovery V4 (commit 0875e44) has sign-off run R2 (SIGNOFF PASS) and passed the release bars in run R4, and the hand-off views of run H2 come from V4 and V1. The flow at the head of main differs from the one that built those figures in the top's clock stage (scan chains ordered by clock leaf, commit 85966e4), its global route stage (a setup margin for the hold repair, commit e87f226), its ECO (the slew repair's estimate of the nets it changes at 1.2 times the layers' resistance and capacitance, commit 67add04, and those nets estimated again at the platform's before the hold repair, commit 9801dd3), its Vt stage (hold misses mended by slower flavours, commit 9801dd3) its Vt recovery (the cells on the clock nets of the ports' reference registers left alone, commit 1b887cb), and in its global route stage, ECO and Vt stage, which read the SDC again once the wires are estimated or read (run K5; no top built with it yet). Run E5, the top of run P14 (the first two changes) with the ECO of commit 67add04, is signed off in run S11 (SIGNOFF PASS, 29 checks, `--record`): setup +6.2 ps, hold +2.4 ps, worst slew 287.0 ps, the drop 1.435% on VDD and 1.351% on VSS, 587.9 mW, 44,906 own standard cells. E5 has no Vt recovery or hand-off views, so it is not a release. Run M1, the clean run of `make signoff` (a clone on an empty build folder, resumed by make from its saved stages), has built the tile (equal to T8 and V1), the top to its final database at commits 7b27976 to 99c77ac (setup +11.4 ps, hold +5.2 ps, 45,396 own standard cells; scan shift and flat timing passed) and the top's Vt recovery at commit 1b887cb (36.0% RVT, 0.9% SLVT, setup +11.6 ps, hold +5.2 ps in both modes); none of its sign-off runs has been made. P14's own sign-off run S10 failed (electrical, and levels for want of the tile's run in its build folder). Release 1.0 (tag `release-1.0`, commit 0234c80) is the signed-off state. Earlier runs (P10 to P13, S4, S5, S8, E1 to E3, C1, G1 to G3, V2, V3, H1) are described in runs/index.rst. The release note is doc/release.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 25 symbols per lane per clock | 25.000 | S9 bench check (`test=workload`) |
| Decisions | bit-exact to the reference model | 15 of 15 bench items pass on the RTL; 24 of 24 gate-level runs pass on E4's netlist | S9 bench and gatesim checks |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.1% branches | S9 coverage check, and in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | top and tile pass | S9, S6 mutants checks, and in CI |
| Tile cells | ceiling 42,000 (estimate 21,000) | 38,810 routed | T8 |
| Tile setup at SS, extracted | met | +15.1 ps closed, +15.5 ps recovered, in mode func | S6, S7, R1 slack checks |
| Tile hold, extracted | met | +12.3 ps closed, +13.8 ps recovered, at FF | S6, S7, R1 slack checks |
| Tile routing, DRC, LVS | clean | 0 router violations, DRC 0, LVS pass | T8, S6, R1 |
| Tile clock | skew and slew within signoff's limits | skew 20.1 ps, clock slew 35.5 ps at TT | T8, S6 clocks check |
| Top clock | port registers within 47 ps of the mean, clock slew at most 60 ps at TT | port registers within 27.9 ps of the mean at SS (19.9 ps at TT, 16.8 ps at FF); clock slew 46.8 ps at TT; flops spread over 90.5 ps at SS | E4, S9 clocks check |
| Top cells (own logic) | ceiling 36,000 for the synthesized netlist (estimate 18,000) | 33,806 synthesized (sign-off's size check passes); 46,382 routed, with 4,172 clock buffers and 4,932 hold buffers; with the scan chains ordered by leaf, 44,891 own standard cells in P14's final database (3,511 hold buffers; its sign-off S10 failed), 44,906 in E5's (signed off in S11) and 45,396 in M1's (3,950 hold buffers) | E4, S9 size check; P14, E5, S11, M1 |
| Block cells | about 186,000 | about 357,000 routed (top 46,382 and eight tiles of 38,810) | T8, E4 |
| Top setup at SS, extracted | met | +9.6 ps in modes func and shift (+153.5 ps at TT, +223.0 ps at FF) | E4, S9 slack check |
| Top hold, extracted | met | +4.5 ps at FF, +6.0 ps at SS and TT, in both modes | E4, S9 slack check |
| Top slew | 320 ps at SS | no pin over at any corner, worst 290.0 ps at SS | E4, S9 electrical check |
| Top routing | no violation | 0 router violations, no open or short, LVS pass; DRC passes (258 rules, no marker) | E4, S9 |
| Flat timing | met at SS and FF in both modes | setup +3.2 ps at SS, hold +4.5 ps at FF, in both modes | own checks on E4 with the tile of T8 |
| Outline | 1.5:1 with a 30% x 35% north-east notch | 461.7 x 307.8 um, notch 138.51 x 107.73 um | P2 to E4 |
| Tile utilization | 60% at start | core sized at 60%, 64.0% routed | T8 |
| Static IR drop | 0.5% in the tile, 1.5% in the top | tile 0.120% at 11.4 mW; top 1.435% on VDD and 1.342% on VSS (10.0 mV worst), with each tile at the 11.4 mW of its own run; 587.9 mW | S6; E4, S9 ir check |
| Vt mix | SLVT at most 25%, then 35% RVT by ECO | closed: tile 2.3% SLVT, 5.3% RVT; top 0.7% SLVT, 16.9% RVT. Recovered: tile 36.0% RVT, 2.3% SLVT; top 36.0% RVT, 0.6% SLVT | T8, E4, V1, V4 |
| Recovered levels | sign-off passes on the recovered database of every level | tile SIGNOFF PASS (S7, and R1 with `--release`); top SIGNOFF PASS (R2, 30 checks, with `[frozen]` against the closed top: setup +9.7 ps, hold +5.2 ps, drop 1.435%, 586.3 mW, and R4 with `--release`, 31 checks) | S7, R1, R2, R4 |

## What is closed and what is open

Closed: both levels, closed and recovered, each signed off in its own runs (SIGNOFF PASS: S6 on the closed tile of T8 on the current RTL, S7 on the recovered tile and R1, the release bars on it; S9 on the closed top of run E4, R2 on the recovered top of run V4 and R4, the release bars on it; S11 on the closed top of run E5, built with the ECO of commit 67add04 and not recovered), the specification (doc/), the reference model and testbench, the RTL at full size with `TILE_ENGINES` = 4 and its freeze, constraints for modes `func` and `shift` at both levels, the make flow from RTL to GDS at both levels with the top's ECO (slew and hold repair on the routed wires, then setup by Vt swaps that change no wire; at the head of main the slew repair estimates the nets it changes pessimistically, and no signed-off top has yet been built with that), flat timing across the hierarchy at SS and FF in both modes on the closed and on the recovered levels, the Vt recovery of both levels (36.0% RVT in each partition, the tile's SLVT 2.3% and the top's 0.6%), the hand-off views from the recovered databases (`make handoff`, run H2), the scan shift simulation of the recovered netlists, the project's own checks and simulations, the testbench's long run of 5.4 million clocks for the LMS counters' saturation and the frame count's wrap (`make saturation`, passed at commit 7b27976 in 59 minutes, with a self-test on RTL whose counters wrap; run by `make signoff`, not by CI or the sign-off command), and CI.

Open, each with a row of its own in signoff/pending where it is a target of the issues (no sign-off check fails):
- The top's own logic is 46,382 cells routed in E4 (46,310 own standard cells by `tools/cell_census.tcl`: 27,965 of the synthesized netlist, 5,706 buffers kept by global placement, 4,955 hold buffers, 4,009 cells of the clock tree and its leaf balance, 2,279 repair buffers, 893 port buffers, 348 clock gate clones, 155 in the tile and bank clock chains) against the 36,000 that issue 9 sets for it; sign-off's size check counts the synthesized netlist, 33,806 cells, and passes. Four attempts were judged at placement or at the clock stage (runs K1 to K4): ordering the scan chains by clock leaf took 1,573 cells off the clock stage and is in the flow (run P14: 44,891 own standard cells in its final database, 3,511 of them hold buffers; E5, its ECO, 44,906 and signed off in S11; the clean run M1 45,396 with 3,950 hold buffers); keeping no buffers from global placement (+4,316 cells), leading the input port registers' leaves (+186 hold buffers) and delay cells in the leaf balance (-769 cells, but registers spread over 160 ps) did not serve. What limits the count: after global placement the synthesized netlist alone is about 28,000 cells and its buffers about 5,700, the port buffers 893, the tree without its balance chains about 1,500, and the 600 `in_data` bits each take hold buffers at their port, so 36,000 would need a smaller synthesized netlist or a tree that needs no balance chains. Run K5 measured the hold buffers' own budget on M1's extraction at FF: with 10 ps kept, their paths' slack would pay for at most 872 of its 3,924 HB cells (451 of them on input port paths), so even a top without any hold buffer would hold about 41,400 own cells. It found why the global route stage buffers port paths that extraction passes by 40 to 70 ps: the stage read the SDC before any wire was estimated, so `at_mean_arrival` chose the ports' reference register on timing without wires; read again on the estimated wires (trial K5 on M1's clock stage database, at 4 threads), the stage put 674 hold buffers on chains from input ports instead of 1,207, and its database held 44,763 own cells against M1's 45,300 at the same point. That re-read is in the global route stage, the ECO and the Vt stage at the head of main; no top has been built with it yet. The block is about 357,000 cells against the customer's estimate of about 186,000 (tile 38,810 against 21,000, within its 42,000 ceiling).
- The banks' clocks still run in every cycle. Gating them would cut about two thirds of the banks' 449 mW and widen the drop's margin, and it is not done.
- Sign-off reads its DRC deck on the windows that it draws: 36 of the tile's 100 and 292 of the die's 1,457 (S6, S9, R2, R4). In the tile, 64 of its 11,189 RTL compare points (pre-sum registers) rest on 20,000 random cycles rather than a proof.
- Three mutants of the tile survive sign-off's mutation check. Each changes only the enable of a clock gate and no port, and the bench may not reach inside the design. The engine clock gate check (`make gate-check`, in CI), a checker bound into every tile, failed on each of them applied as a patch to a copy of the RTL (the second in three runs of an earlier build of the check), and its self-test applies the first.
- The scan shift simulation uses copies of the kit's cell models that drive flop outputs in the nonblocking region, and Verilator simulates two states (doc/own_sims.rst).
- In flat timing the port delays count from the mean clock arrival of every register in the session, tile registers included, so its port paths are not directly comparable with the top's own sign-off (doc/own_checks.rst).
- `make signoff` has not been run end to end from a clean checkout on an empty build folder. Its builds take about eight hours and its sign-off runs about four more, longer than a working session, so the clean run M1 is resumed by make from its saved stages in each session. At commit 1b887cb it has built every level and both Vt recoveries; the four sign-off runs, the long run and the own checks remain (of the own checks, scan shift and flat timing of the closed top have passed on it). Its top is a new layout, so its sign-off runs are to be made with `SIGNOFF_FLAGS=--record` (the record check compares a run's figures with runs/signoff.csv within 2%) and the file committed from that run. The steps of release 1.0 were run one by one (E4, V4, S6, S7, S9, R1, R2, R4).
- The top signed off with the flow nearest the head of main is E5 (S11); it was built before commits 9801dd3 and 1b887cb, and it has no Vt recovery. No recovered top of the head's flow is signed off.
- `at_mean_arrival` chooses the ports' reference register from the timing at the moment the SDC is read. The top's global route stage, ECO and Vt stage read the SDC before any wire was estimated or read, so in M1 they timed port paths against a register chosen on timing without wires: its Vt stage read -2.7 ps of hold at FF (and -5.5 ps on the scan enable's paths with the scan inputs released) where the same database with the SDC read after the SPEF reads +5.2 ps, and its global route stage added hold buffers at the ports that extraction does not need (run K5). The flow at the head of main reads the SDC again once the wires are there in those three stages; no top has been built with it. The tile's global route stage and ECO read their SDC in the same order and are left as they are, since the tile is signed off and a change there rebuilds every level. (The earlier reading, that the flow's two-corner sessions refer the ports to another register than sign-off's one-corner sessions, was refuted in K5: on M1's final database the two read the port paths within 0.5 ps.)
- The extraction steps do not check that the SPEF they wrote is whole: in M1 a full disk cut the recovered top's SPEF to 18 MB while the extraction's log read complete (the folder was built again).
- The top's stages are not exactly repeatable. The clean run's clock stage, on the same placed database as P14's and at the same 12 threads, mirrored 15,387 cells against P14's 15,384 in its last detailed placement, with every other line of its log equal, and the global route stages that followed diverged (P14: setup +30.4 ps and hold +9.7 ps at the end of the stage; the clean run: +2.4 ps and -0.6 ps). So the clean run will not reproduce P14 or E5, and it is judged on its own figures. The cause inside the placer was not found.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state simulations and their self-test, the engine clock gate check and its self-test, the tile through global placement with the floorplan check and its self-test, the tile's views from placement, the top's synthesis, and `signoff run --early` on both levels.

`make signoff` builds every level from a clean checkout to GDS, recovers the Vt of the tile (`make vt-tile`) and of the top (`make vt-top`), runs `signoff run` on the closed and the recovered tile side by side (`signoff/dfe_tile.toml`, `signoff/dfe_tile_rvt.toml`) and then on the closed and the recovered top (`signoff/dfe_top.toml`, `signoff/dfe_top_rvt.toml`), each at `SIGNOFF_JOBS` jobs (6 unless given) and with `SIGNOFF_FLAGS` added (`--record` after a change that moves the figures), since a top's run reads its tile's run, with the testbench's long run (`make saturation`) beside the tile's runs, and then the project's own checks: flat timing across the hierarchy in OpenSTA, utilization, clock latency and skew of each level, the Vt mix of each partition, the scan shift simulation of every chain, the four-state simulation after reset and the engine clock gate check (doc/own_checks.rst, doc/own_sims.rst). It fails when any step fails, and only SIGNOFF PASS counts as a pass of the sign-off steps. The SDC sets no clock-path slew limit, so the clock-path slew script that the statement of work asks for where it does is not written, and signoff's own clock slew limit applies.

Other targets: `make synth|floorplan|global_place|place|clock|global_route|route|eco|final BLOCK=dfe_tile|dfe_top` and `make eco_vt BLOCK=dfe_top` (the final stage of the top takes the database of `eco_vt`, see doc/flow_top.rst), where the tile runs at `TILE_THREADS` (4) and the top at `TOP_THREADS` (12, as runs P12 and P13; runs P10 and E1 were made at 8), the counts that the runs were made with, because the router's result depends on them; `make views BLOCK=dfe_tile`, `make vt-tile` and `make vt-top` (the Vt recovery of each level, into build/BLOCK/vt/), `make handoff` (the hand-off views of the recovered block, into build/handoff/, see doc/integration.rst), `make picture|routed-picture BLOCK=...`, `make check-floorplan BLOCK=... STAGE=...`, `make own-checks`, `make own-checks-selftest`, `make fourstate`, `make gate-check`, `make saturation`, `make scan-sim BLOCK=...`. Results land under build/, which may be a link to a cache folder. See doc/flow.rst and doc/flow_top.rst.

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
| tools/ | floorplan check, own sign-off checks, the CI script, and the cell census and hold budget scripts of the run records |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, chapters of each part, flow, verification plan, review table |
| runs/ | run table, run records, layout pictures and the sign-off record |
