Top-level back end
==================

The top ``dfe_top`` runs the same stages as the tile (see the implementation flow) with its own scripts
under ``flow/dfe_top/``. Its floorplan, power grid and clock plan are described in the floorplan
chapter. The settings of the stages from the clock tree on stand in ``flow/dfe_top/backend.tcl``, so
that a change to them reruns neither synthesis nor placement.

=================================  ===========================================================
target (``BLOCK=dfe_top``)         result
=================================  ===========================================================
``make clock``                     ``build/dfe_top/clock.odb``, tree, taps, setup and hold repaired
``make global_route``              ``build/dfe_top/global_route.odb``, no overflow, repaired
``make route``                     ``build/dfe_top/route.odb``, no violation, no unrouted net
``make eco_repair``                ``build/dfe_top/eco_repair.odb``, slew and hold repair on the routed database
``make eco``                       ``build/dfe_top/eco.odb``, the repaired database routed again
``make eco2_repair``               ``build/dfe_top/eco2_repair.odb``, repeaters on the first pass's extraction
``make eco2``                      ``build/dfe_top/eco2.odb``, the second pass routed
``make eco_vt``                    ``build/dfe_top/eco_vt.odb``, setup repair by Vt on the ECO's wires
``make final``                     ``build/dfe_top/final/``: database, DEF, netlist, SPEF and GDS
``make routed-picture``            ``build/dfe_top/reports/final.png``
=================================  ===========================================================

The final stage takes the database of the ECO's Vt stage, or another with ``TOP_FINAL_STAGE``. The tile's views
are read from ``TILE_VIEWS`` (default ``build/dfe_tile/views``), and the GDS stage takes the tile's
own GDS from ``build/dfe_tile/final/dfe_tile.gds``. The banks' GDS is an empty stub, which the stream
allows for ``fakeregfile_*`` cells alone.

Clock tree
----------

The clock stage loads SS and FF in one session, repairs setup at SS and hold at FF, and estimates the
clock wires with the M5 values (``set_wire_rc -clock -layer M5``). It runs as two sessions:
``clock_repair`` builds the tree, hangs the tiles and banks on it and repairs timing, and ``clock`` mirrors
the cells (``optimize_mirroring``) and makes the stage's checks and reports. Two runs of the stage from
one placed database give the same cells, places and nets, but the repairs create their buffers in an
order that varies from run to run, and the mirroring follows that order, so the runs can differ in the
orientation of a cell (runs Q1 and M3).

Before the tree is built, the ``clk`` pins of the eight tiles and the clock pins of the 128 bank gates
are taken off the clock net, and each bank's ``rclk`` and ``wclk`` off its gate, so that the builder
sees only the top's flops and clock gates. The bank gates (``read_gate`` for ``rclk`` and ``write_gate``
for ``wclk`` in each bank wrapper) become ``ICGx1_ASAP7_75t_L``, the LVT twin of the RTL's cell, because
the RVT gate's delay grows about 2.35 times from FF to SS against the LVT tree's 1.6 times, which would
put the banks late at SS while their taps are set at FF.

The builder balances a gated branch against the free ones only as a whole, and nine of the top's 50
clock gates drive 233 to 883 registers spread over the macro fields. Left as they are, the top's flops
were clocked over about 190 ps at SS. A clock gate is therefore cloned before the tree is built when it
has more than 32 registers or when its registers spread over more than 30 um in either direction. Its
registers are split by halving each group at the median across its longer side until every group meets
both bounds, and each clone takes the gate's clock, enable and test enable and stands at its group's
centre. The span bound was added after run P10, where the count registers of the register block sat
behind one gate about 95 um across, on a leaf net with 156 ps of clock slew. The bank gates are not cloned, since each drives one pin. The clones are legalized,
and the enable nets, which now reach more gates, are repaired with the scan ports released from case
analysis so that the scan enable's tree reaches every test enable. The builder clusters sinks into
leaves of at most 20 registers and 30 um.

Once the tree is built, every leaf of it (the buffer, inverter or clock gate that drives register clock
pins) is delayed by a chain of ``BUFx2_ASAP7_75t_L`` in front of its clock input until the mean arrival
at its registers lies within 6 ps of the arrival that 98% of the leaves reach at SS. The target is set
in the first of three rounds, and each round measures again, so that a chain that fell short grows.
A leaf that also drives cells of the tree would delay the leaves below it, so its registers move to a
copy of the leaf beside it, and the copy takes the chain. ``reports/clock_taps.txt`` gives a line for
each round.

Each tile and each bank then gets a chain of clock buffers of its own (``BUFx12_ASAP7_75t_L`` for a
tile, ``BUFx6f_ASAP7_75t_L`` for a bank). The first stands beside a tree buffer whose output gives the
wanted arrival at the pin, the last beside the clock pin, and the others evenly between them, so that
no wire of the chain is longer than 60 um. In run P10 a single buffer beside the pin put the long wire
on the tapped net, which slowed every register below that tree buffer and moved the port registers
from +23 to +56 ps after the mean. A bank's chain ends beside the bank in the clock pins of its two
gates, and each gate drives its macro pin through a ``BUFx6f_ASAP7_75t_L`` of its own beside the pin,
since an ``ICGx1`` into the pin's 25 fF gives about 228 ps of slew at TT. One chain a bank keeps the
taps' loads those of an ungated bank. In run N1, a chain behind each of the
128 gates with the gate beside the tap left the gate driving up to 60 um of wire (251 ps of slew at SS
into the chain's first buffer) and doubled the loads on the taps. ``repair_clock_nets`` is not used for these wires, because it also
buffers long nets of the tree itself and moved the flops' mean by 110 ps in the first clock stage of
run P11. Only the ungated part of the tree is tapped, that is the
nets that ``clk`` reaches through buffers and inverters alone, in their own polarity. A tile or bank
behind one of the clock gates would lose its clock edges whenever that gate is closed. A net that
already clocks another tile or bank is not tapped either, because the added load would move that pin's
arrival. The wanted arrivals are these:

- a tile pin, the mean arrival at the top's flops at SS less the insertion delay of the tile's view
  (the mean of its ``min_clock_tree_path`` and ``max_clock_tree_path``), so that the tile's flops and
  the top's are clocked together,
- a bank pin, 35 ps before the mean arrival at the top's flops at FF, so that the 50 ps hold of the
  bank inputs is met by the early clock rather than by delay cells on each of the 62 inputs.

The tap is chosen by distance plus 4 um for each ps away from the wanted arrival. After each of two
rounds for a tile and three for a bank the arrival at the pin is measured and the chain's input is moved
by the error. At a bank pin that arrival holds the delay of the gate and its pin buffer at FF. Where no ungated
tap comes close enough, the pin keeps the miss, which ``reports/clock_taps.txt`` lists for every pin,
and the log names the pin furthest from its target. Before the database is written, the fan-in of each
of the 136 clock pins (``rclk`` and ``wclk`` of the banks, ``clk`` of the tiles) is traced back to
``clk``. A tile pin may meet only buffers and inverters, and a bank pin exactly its own gate and then
only buffers and inverters, and the stage fails otherwise. ``reports/clock_bank_clocks.txt`` lists each
bank pin with its gate, slew and arrivals, and the setup of the input banks' read data at SS.
``tools/bank_clocks.tcl`` gives the same at TT or any other corner, one corner a session. The SDC is then
read again with ``::clock_tree_built`` set, because the port budgets count from the mean arrival at the
flops, and setup and hold are repaired before the cells are legalized.

Hold is repaired with the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` (RVT) freed from the
platform's list of cells not to use. A ``BUFx2`` holds about 12 ps at FF, and run P10 needed 8,540 of
them for 2,946 endpoints. On the placement of P10 the freed cells took 3,380 for 3,119 endpoints.
Every repair of the top keeps its port buffers (``-skip_buffer_removal``), because buffer removal took
the port buffer of ``scan_in[6]`` in run P10, and every ``repair_design`` of the top works to 60% of
the slew limit, because extraction read up to 551 ps against 320 ps at SS in P10. From run P13 on,
``repair_design`` also puts repeaters on every wire longer than 150 um. An unbuffered wire of L um costs
about 0.0028 L\ :sup:`2` ps at SS on the platform's signal layers, and in run P12 a ``tile_set`` bit
crossed about 480 um of the top behind one ``BUFx4``. The tile's view counts neither the resistance of
that wire nor the load of the tile's own wire behind the pin, so the top met the path and flat timing
missed it by 127.9 ps.

Hold is repaired for both modes in one pass. The scan enable and scan inputs are released from case
analysis for it, and their maximum input delays, which are set for the 10 ns shift cycle, are set to
zero for the repair alone, because the repair adds no hold buffer on a path that fails setup. In run
P12 that left the register block's scan enables 30.8 ps short at the clock stage, and sign-off read
shift hold of -47.0 ps at SS. The SDC is read again after the repair. Setup is repaired with 30 ps to
spare and hold with 15 ps, because in P12 the read register lost 79 ps and the register port's hold
14 ps between the global-route estimate and extraction.

The scan chains are stitched by location after global placement, before any clock leaf exists, so a hop
between two top flops often joins two leaves whose arrivals differ by tens of ps. On the routed top of run
E4, 3,181 of the 6,053 hops between top flops crossed leaves and 2,404 of them carried hold buffers (2,536
of its 4,955), against 28 of the 2,872 hops within one leaf (``tools/cell_census.tcl``). From commit
85966e4 on, the clock stage orders each chain by leaf once the tree, its leaf balance and the tile and
bank chains are built and before timing repair (``flow/dfe_top/scan_leaves.tcl``): each chain keeps its
flops and so its length, its tile segment and its ports; its leaves follow each other in the order of
their members' mean position along the old chain, and a leaf's members keep their old order. Repeaters
that served only a scan hop are removed. On P13's placement (trial K1) the hops across leaves fell from
3,212 to 1,082 and the clock stage's hold buffers from 4,372 to 2,925. Run P14 is the first top built
with it.

At global route the hold repair runs with a setup margin of its own (80 ps), and setup is repaired once
more after it. In run P14's first global route the setup repair had reached +30.1 ps, and the hold repair
and legalization took it to -84.6 ps through ``HB4xp67`` cells of up to 186 ps at SS that it had put in
front of functional loads, where it judges a buffer's delay at FF. With the margin, setup read -36.5 ps
after the hold repair (one of those cells came back all the same), and +30.4 ps after the second setup
repair, with hold at +9.7 ps at FF.

The port delays count from the register that ``at_mean_arrival`` finds nearest the mean clock arrival
when the SDC is read, and a database carries no parasitics. The global route stage, the ECO and the Vt
stage therefore read the SDC again once the wires are estimated (global route) or the SPEF is read (ECO
and Vt stage, which then read the SPEF once more, since a load that the SDC sets after the SPEF is timed
wrongly until the SPEF is read again). Before this, those stages chose the reference on timing without
wires: M1's Vt stage read -2.7 ps of hold at FF on port paths that read +5.2 ps with the SDC read after
the SPEF, and on M1's clock stage database the global route stage with the re-read put 674 hold buffers
on chains from input ports where M1's had put 1,207 (run K5, a trial at 4 threads). No top has been
built with the re-read yet.

Ports are buffered in the global placement stage with the scan ports released from case analysis,
because ``buffer_ports`` skips inputs under case analysis and left ``scan_en`` and the 16 ``scan_in``
ports of run P12 without a buffer. The stage then fails if any port other than ``clk`` (and inputs that
nothing reads) does not meet exactly one buffer. On P12's global placement database the check failed
as it should, naming ``scan_en`` and the 16 ``scan_in`` ports.

Routing
-------

Signals and the clock route on M2 to M7. Global routing holds back capacity for pin access and vias
on the layers that reach cell pins, as in the tile: 0.15 on M2, 0.10 on M3 and M4 and 0.05 on M5. M6
and M7 carry no cell pins and are the only layers over the tiles, so nothing is held back there. With
0.10 on M6 the estimate after the clock tree left an overflow of 313 on M6 alone, in rows of global
routing cells over the tiles next to the row channel, where the coefficient set and the samples run
along the tile pins. The stage fails on any overflow. The ASAP7
technology LEF has no antenna rules, and the tile's abstract gives its pins no antenna areas, so
``check_antennas`` has nothing to judge at the top or at the tile edge. It runs after global and
detailed routing all the same and must report nothing.

ECO
---

The ECO works on the routed database in two passes and a Vt stage. Each pass reads parasitics extracted by
OpenRCX in a session of its own and touches only what misses, or nearly misses, on those parasitics, so that
every net it does not change keeps its detailed wires and its extracted timing. Shared settings and procedures
are in ``flow/dfe_top/eco_lib.tcl``.

==========================  =============================================================================
stage                       work
==========================  =============================================================================
``route_clock_slew``        sources of register clock pins over 55 ps at TT on ``route.spef``
``eco_repair``              slew and hold repair of the routed database, repeaters for the pins over the
                            slew limits (``flow/dfe_top/eco_repair.tcl``)
``eco``                     detailed route of the repaired database (``flow/dfe_top/eco.tcl``)
``eco_clock_slew``          the same on ``eco.spef``
``eco2_repair``             repeaters for the pins that the first pass's extraction still reads over the
                            limits (``flow/dfe_top/eco2_repair.tcl``)
``eco2``                    detailed route of the second pass (``flow/dfe_top/eco.tcl``, ``ECO_STAGE=eco2``)
``eco_vt``                  setup, then hold, by Vt swaps on ``eco2.spef`` (``flow/dfe_top/eco_vt.tcl``)
==========================  =============================================================================

Slew is judged at 290 ps at SS, about nine tenths of the kit's 320 ps limit, with the scan inputs released from
case analysis, since sign-off judges slew in mode ``shift`` as well, where the scan enable's tree switches. The
first pass runs the resizer's slew repair (``repair_design``) with no repeaters by length. The nets that it
changes are timed on their global routes, whose estimates read low against extraction (on average 1.20 times
low for input pins over 200 ps, up to 1.85), so during this repair the layers' resistance and capacitance
count 1.2 times the platform's (``eco_estimate_scale``). Before the hold repair those nets are estimated again
at the platform's values. The resizer does not see every pin that the extraction reads over the limit, so the
pins over 290 ps are listed before the repair, and after it each such load pin gets a repeater (``BUFx6f``),
shared by the other such loads of its net within 20 um of the farthest one and placed halfway between the
net's driver and those loads. ``insert_buffer`` crashes in the placer's legality check (``Opendp::pointOffMacro``, a
floating point exception) when it is the first placement change of a session, and cells made in the database by
hand leave the parasitics estimator inconsistent (``EST-0104``), so the repeaters go in after the repair. The
second pass has no repair before its repeaters, so it first runs a detailed placement with every instance
locked, which builds the placer's grid and moves nothing.

A repeater halfway along a long net leaves the driver's part of the net long, and its input can still read
over the limit once routed (two such pins at 326.3 and 327.6 ps at SS in the clean run of ``make signoff`` at
commit 06e7825). The second pass therefore reads the first pass's own extraction and gives every pin still over
290 ps a repeater in the same way, halfway between its driver and it. A second run of the resizer's repair is
not made there, because it stops with ``RSZ-0074`` on nets whose guides in the routed database reach only part
of their pins. When the second pass finds nothing, its route stage writes the database unchanged.

Sign-off allows 60 ps of slew at the clock pin of every register at TT, a corner that the repair sessions do not
load. A session of TT alone on each pass's extraction (``flow/dfe_top/clock_slew.tcl``) finds the register clock
pins over 55 ps and follows each up the tree, from a pin to the clock input of its net's driver, while that input
reads over 55 ps too, because a register pin's slow edge often begins above its leaf, at a slow input of the leaf
buffer or of the delay chain ahead of it. The last pin reached is listed, and the pass gives it a clock buffer
(``BUFx12_ASAP7_75t_L``) in the same way as the signal repeaters, on a net marked as a clock net, so that the
router keeps it on M4 and above. In M5's routed top the list held seven register pins on five leaf nets of the leaf balance's copies (a copy stands beside the tree buffer that it copies, and these registers lie far from it), up to 142.2 ps at ``frame_start_reg/CLK``; on M5's final top sign-off (runs S19 and S20) read no register clock pin over 42.7 ps at TT and no pin over 320 ps at any corner. The inputs of the tree's own buffers may read more than 55 ps: on a trial top's
global route estimate (run N4) 107 of them did, up to 152.7 ps, while no register pin read over 41.8 ps. A clock
buffer adds one stage ahead of its loads, which the first pass's hold repair and the Vt stage then meet.

Hold is repaired in both modes to 5 ps. A hold buffer through which a setup path at SS then misses is taken out
again, its loads joined back to its input net, because such a buffer on the reset net that also feeds the
enables of early-clocked clock gates costs over 100 ps of setup there. An endpoint that misses hold after that
gets a delay cell ahead of its pin, where no other path passes, in up to three rounds; a cell after which that
endpoint's setup misses, where it met before or by less, is taken out and the miss is left to the stage's
report. A net whose guides no longer reach all of its pins stops the resizer with ``RSZ-0074``, so it is left
out of both repairs (``set_dont_touch``), named in the log and freed before the database is written; sign-off
judges it like any other net. Why such a net's guides miss a pin is not known.

In each pass, cells placed as before, up to their Vt flavour, are locked while the new and resized cells are
legalized. A net loses its wires only when one of its instances is new, removed, resized or moved, or when a pin
joined or left it, so a scan enable pin that a repeater now drives does not reroute its clock gate's clock nets.
The incremental global route routes those nets, and the repaired database is written with its guides. Its
detailed route runs in a session of its own. A pin can be left without an access point (``DRT-1231``), and the
router stops; a retry in the same session starts from the partial route and does not converge. So the error's
pin, which it names only in the log, is taken from the captured log, its net is added to the pass's list
(``build/dfe_top/eco_reroute_nets.txt`` or ``eco2_reroute_nets.txt``), and the stage exits with code 3, on
which make runs it again from the repaired database, at most four times. Each run removes the wires of every
net in that list before it routes and has its own log (``logs/eco_run1.log``, ``logs/eco2_run1.log`` and on).

``make eco_vt`` (``flow/dfe_top/eco_vt.tcl``) repairs setup by Vt alone: every cell of
the L or R flavour on a path under 5 ps of setup slack at SS goes to its SL twin, which has the same size and
pins, so no wire changes and the final stage's extraction equals the one the stage read. Paths into a tile's
inputs get 40 ps more, because the tile's views miss part of the tile's input path: flat timing of run P13
read -5.4 ps into ``u_tile_4``'s engine clock gates where the top, timed with the views, read +29.4 ps at
``u_tile_4/in_start``. The clock tree and the registers keep their cells. A round whose swaps add a hold miss
in either mode goes back, and its cells on the failing hold paths are not tried again. The swaps are listed in
``build/dfe_top/reports/eco_vt_swaps.txt``.

After the setup rounds, hold misses are mended the other way. Every cell on a path under 2 ps of hold slack at
FF, in either mode, goes one flavour slower (SL to L, L to R), except the cells that the setup rounds swapped, and
a round whose swaps add a setup miss goes back for its cells on the failing setup paths. The misses that this
meets are at input ports. A port's delays refer to the register that ``at_mean_arrival`` finds nearest the
mean clock arrival, and with SS and FF loaded together, as in the flow's sessions, it is the register nearest both
means, whose early arrival at FF need not be near the FF mean. A small change can choose another register. In the
clean run the ECO's session chose a register whose early arrival at FF was 322.0 ps and the Vt stage's session
one at 308.1 ps, so the Vt stage read hold -2.7 ps at ``u_reg_block.address[7]_reg`` and -5.5 ps on the scan
enable's paths with the scan inputs released, where the ECO had seen them met. A session of FF alone, as each
of sign-off's timing sessions is, chose a register at 325.6 ps and read +5.2 ps in mode shift. The hold
rounds took mode func to +2.8 ps by slowing 6 cells in a trial on that database. The scan enable's tree has no
slower cell (its buffers are R already), so its paths stay at -5.5 ps in the stage's own view.

The final stage takes the Vt stage's database (``TOP_FINAL_STAGE=eco_vt``, the default; ``route`` and
``eco`` name the earlier databases).

Results
-------

Run P10 was built with the views of the tile of run T8 at 8 threads. Timing is at SS (setup) and FF
(hold) in mode ``func``, with wires estimated from placement at the clock stage, from global routes at
the global-route stage and extracted by OpenRCX in the final stage.

==================  ================  ================  ==========  ==========  ========
stage               setup SS (ps)     hold FF (ps)      overflow    markers     cells
==================  ================  ================  ==========  ==========  ========
placement           +6.1, TNS 0                                                 35,406
clock               +10.1, TNS 0      +6.6, TNS 0                               46,922
global route        +2.4, TNS 0       +5.7, TNS 0       0                       47,953
detailed route                                                      0           47,953
final (extracted)   -115.6, TNS -410  -25.6, TNS -372                           47,953
==================  ================  ================  ==========  ==========  ========

==========================  =======================  =======================
clock arrival, clock stage  SS                       FF
==========================  =======================  =======================
mean of the top's flops     553.2 ps                 345.2 ps
spread of the top's flops   496.8 to 620.2 ps        307.2 to 405.8 ps
port registers (863)        -17.0 to +56.3 ps        -4.0 to +51.5 ps
tile pins, from target      -12.9 to +78.4 ps
bank pins, from target                               -47.8 to +33.7 ps
==========================  =======================  =======================

The leaves' means lie within 34 ps of each other, but the flops of one leaf are up to 50 um apart,
so the flops still spread over 123 ps at SS and the port registers reach 56 ps after the mean, over
the 47 ps that the specification allows. The clock stage inserts 8,540 hold buffers, most of them on
scan inputs between neighbouring flops of a chain and on the feeder's port registers behind
``in_data``, whose minimum input delay is 0. The top's own logic therefore stays well above the
36,000 cells planned for it.

Setup after extraction misses by 115.6 ps on the ``reg_rdata`` port registers, whose read select
starts at the register block's count registers. Those hang on one leaf net about 95 um across, with a
clock slew of 156 ps, and are clocked 83 ps after the port register. The hold misses are read
addresses of output banks whose clock pins come out only about 17 ps ahead of the flops' mean at FF.
The ECO stage repaired both on P10's routed database (run E1), but it routed the whole top again, clock
nets included, and after that reroute setup read -118.1 ps and hold -31.7 ps. The stage now keeps the
wires of every net that it does not change.

Run P11 was built with the clock chains, the span-bounded clones, the freed hold buffers, the first
wide-strap grid and the register block's read register. Its clock stage met timing with placement
parasitics (setup -3.4 ps at one endpoint, hold +6.4 ps) with the flops' spread cut to 56 ps at SS and
3,741 hold buffers. With global routes the spread grew back to 120 ps and setup read -188.3 ps, and the
run was stopped in repair. The run records give the causes.

Run P12 was built with the registered address decode of the register block and grid G2, and routed
without violations after 48 iterations of the detailed router. Extracted, it misses setup by 77.1 ps
at the read register of the register block and hold by 8.9 ps at the ``reg_rdata`` port registers, and
its flops spread over 109 ps at SS. About 100 clock pins exceed 60 ps of slew on the lowest nets of
the builder's H-tree (run C1). The run records give its sign-off run and ECO.

Run P13 added the repeaters on long wires, the hold repair of both modes, the larger margins, the
buffered scan ports and the bounded bank stacks. It routed without violations in 12 iterations of the
detailed router (1 h 08 min at 12 threads, against 2 h 17 min and 48 iterations for P12), and reads
setup -1.9 ps at the read register and hold -4.8 ps at scan inputs of the collector after extraction.
Its flops spread over 90.6 ps at SS and its port registers lie within -28.2 to +13.1 ps of the mean.

==================  ================  ================  ==========  ==========  ========
stage (run P13)     setup SS (ps)     hold FF (ps)      overflow    markers     cells
==================  ================  ================  ==========  ==========  ========
placement           +17.7, TNS 0                                                35,945
clock               -32.1, TNS -42    +11.9, TNS 0                              45,035
global route        -5.5, TNS -5.5    +15.0, TNS 0      0                       46,319
detailed route                                                      0           46,319
final (extracted)   -1.9, TNS -4.5    -4.8, TNS -8.0                            46,319
ECO (run E4)        -1.9, TNS -4.5    +5.0, TNS 0                   0           46,382
ECO Vt (run E4)     +9.6, TNS 0       +4.5, TNS 0                               46,382
final (extracted)   +9.6, TNS 0       +4.5, TNS 0                               46,382
==================  ================  ================  ==========  ==========  ========

Run E4 is P13's routed database with the two ECO stages. The ECO's figures are its repair's, with the
nets it changed estimated from their global routes; the Vt stage's are on the ECO's extraction, which the
final stage's extraction equals. The ECO rerouted 123 nets in 37 minutes and left no pin over the slew
limit (P13: 9 pins, up to 339.3 ps, on the scan enable's tree), and the Vt stage swapped 18 cells to SL.
Flat timing of E4 with the tile of T8 passes at SS and FF in both modes (setup +3.2 ps, hold +4.5 ps).

Vt recovery
-----------

The top is closed with LVT cells, RVT hold buffers and a few SLVT cells. At least 35% of its own cells
must then be RVT, with SLVT still within 25%, as in the tile. The recovery is an ECO on the closed
database in ``build/dfe_top/final/``, timed with the recovered tile's views from
``build/dfe_tile/vt/views/``, and it follows the tile's method (see the implementation flow, section
Vt recovery). Tiles and banks are blocks and are not counted. ``make vt-top`` builds the recovered
tile's views if they are missing, runs the steps below at the top's thread count and writes the
recovered top to ``build/dfe_top/vt/``. The settings are in ``flow/dfe_top/vt_setup.tcl``.

=======================  ===========================================================================
step                     result
=======================  ===========================================================================
swaps                    ``build/dfe_top/vt/final/``: database, DEF and netlist, with
                         ``vt_batches.txt`` and ``vt_cells.txt`` in ``build/dfe_top/reports/``
extraction               ``build/dfe_top/vt/final/dfe_top.spef``
timing                   ``build/dfe_top/vt/reports/vt_func_corners.txt`` and
                         ``vt_shift_corners.txt``, with ``vt_func_compare.txt`` and
                         ``vt_shift_compare.txt``
Vt mix                   ``build/dfe_top/vt/reports/vt_mix_dfe_top.txt``, with the lower bound of
                         35% RVT
GDS                      ``build/dfe_top/vt/final/dfe_top.gds``, with the recovered tile's GDS
=======================  ===========================================================================

Every LVT and SLVT cell outside the clock tree is a candidate. Clock buffers, delay buffers and clock
gates keep their flavour. The candidates are swapped in batches of 2,500, each time those with the
most setup slack at SS. The closed top misses setup and hold, so the limits are set per endpoint. An
endpoint that had at least 10 ps of setup slack at SS, or of hold slack at FF, must keep 10 ps, and
any other endpoint must keep its own slack. Hold is judged with ``scan_en`` and ``scan_in*``
released, as in the tile. Slew is judged at the pins of the batch's nets and of the nets one cell
further on, against 95% of the Liberty limit (304 ps at SS). A pin that was already above that on the
closed top (984 pins with the scan inputs released) counts only if its slew rises.

A member on a failing path, or driving a net whose slew rose, goes back first. Then the members near
those paths go back: the loads on the paths' nets, and the drivers of the side inputs of the paths'
cells, because a cell's output slew is the worst over all of its inputs. A swap can move a path by as
little as 0.02 ps, and such a change is judged like any other. If a failing check still names no
member, the rest of the batch goes back untried and the next batch is half as large, down to 100
cells. The swaps stop at 36%, as in the tile.

The ports' delays refer to the register that ``at_mean_arrival`` finds nearest the mean clock arrival
(see the ECO above). A swap of that register, or of another cell on its clock net, changes the load of
that net, so the reference arrival moves, and every port path moves with it while no cell on those paths
changed. In the clean run of ``make signoff`` the batches that held such a cell took the hold of the scan
enable's path to ``u_collector.rotator.captured[44]_reg/SE`` from 8.43 to 8.38 ps, no member was found on
or near the path, and the batches went back whole, so that the recovery stood at 25% RVT after eleven batches.
Swapping the reference register alone to RVT moved that path by 0.02 ps. The cells on the reference
registers' clock nets (5 in that run) are therefore not candidates.

``flow/dfe_top/vt_timing.tcl`` times each mode in a session of its own on the recovered extraction.
It then gives every cell its master from the closed netlist and times the mode again on the same
wires. It fails where an endpoint falls below 10 ps or below its closed slack, whichever is lower, or
where more pins exceed the slew or capacitance limit than on the closed top.
``signoff/dfe_top_rvt.toml`` signs off the recovered top with the recovered tile's views and GDS. Its
``[frozen]`` table starts from the closed database and keeps ports, logic, clock tree, placement,
pins, outline and the wires of M1 to M7.

Where the RVT comes from
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis flattens the top, so most of its cells are named by number. For the count each such cell
takes the module of the nearest named register or cell across nets of up to 32 pins. The hold buffers
are RVT already and make up 8.5% of the top's cells. The other 23 points come from 10,438 swaps, 6,270
of them in the feeder, which holds nearly half of the top's cells. The ties and nearly all of the scan
and reset distribution rank first, because they have no timed path in mode ``func``. The
collector and the register block follow in the order of their slack. The last batch of run V2 reached
cells with 301 ps of setup slack, so every cell with less slack stays LVT, among them the register
block's read path and most port buffers.

============================  ======  ==========  =========
group                         cells   RVT before  RVT after
============================  ======  ==========  =========
feeder logic                  15,985  546         5,948
feeder registers              4,027   25          893
collector logic               9,625   437         2,379
collector registers           1,256   33          327
register block logic          2,652   441         1,020
register block registers      818     33          184
other logic                   106     13          29
port buffers                  876     0           110
scan and reset paths          864     97          795
tie cells                     384     0           378
hold buffers                  3,836   3,834       3,834
clock tree                    4,788   382         382
total                         45,217  5,841       16,279
============================  ======  ==========  =========

Run V2
~~~~~~

Run V2 recovered the closed top of run P12 with the tile views of run V1, in 9 batches and 41 minutes
at 3 threads. It swapped 10,418 LVT and 20 SLVT cells to RVT and undid 290 swaps for timing or slew.
Batches 3 and 5 went back untried, because a pin above the slew ceiling had no batch member on its
net or at the inputs of its driver, and the halved batches that followed passed. 206,492 fill cells
took the flavour of their new neighbours. The extraction of V2 differs from that of P12 only in the
masters of the swapped cells, so no wire changed. Every endpoint keeps its limit in both modes, and
the worst endpoints of P12 stay where they were:

::

  vt_func setup SS -77.0 ps (closed -77.1 ps), hold FF -5.6 ps (closed -8.9 ps)
  vt_shift setup SS 3953.6 ps (closed 4534.4 ps), hold FF -31.5 ps (closed -35.6 ps)

==========================  ===========================  ===========================
figure                      P12 (closed)                 V2 (recovered)
==========================  ===========================  ===========================
cells                       45,217                       45,217
LVT                         39,102 (86.5%)               28,684 (63.4%)
SLVT                        274 (0.6%)                   254 (0.6%)
RVT                         5,841 (12.9%)                16,279 (36.0%)
RVT area                    747.1 um2 (11.4%)            2,081.7 um2 (31.7%)
``func`` setup at SS        -77.1 ps, TNS -1,581.7 ps    -77.0 ps, TNS -1,573.2 ps
``func`` hold at FF         -8.9 ps, TNS -38.7 ps        -5.6 ps, TNS -9.5 ps
``shift`` setup at SS       +4,534.4 ps                  +3,953.6 ps
``shift`` hold at FF        -35.6 ps, TNS -224.9 ps      -31.5 ps, TNS -150.6 ps
pins over the slew limit    3, worst 434.8 ps            3, worst 434.8 ps
==========================  ===========================  ===========================

The closed figures are those of P12 timed with the tile views of V1. The three pins over the slew
limit are the same data pins in both (``place14018/A``, ``place14017/A`` and
``u_reg_block.shadow[73]_reg/D``). Hold improved at the ``reg_rdata`` port registers, whose data paths
now hold RVT cells, and by about 4 ps at the scan enable pins of the register block, whose
distribution is now RVT. The worst hold endpoint of mode ``func`` is now
``u_reg_block.address[9]_reg``, at -5.6 ps as on P12. ``vt_timing.tcl`` failed as it should on a copy
of V2 in which one ``OA222x2`` on the worst setup path was RVT, at -115.5 ps against the closed
-77.1 ps. The sign-off of V2 with ``signoff/dfe_top_rvt.toml`` was not run.

Run V4 recovered the closed top of run E4 with the tile views of run V1, at 12 threads in 5 batches
and 25 minutes of swaps, undoing 58. It took the top from 17.0% to 36.0% RVT (16,672 of 46,310 cells)
with 0.6% SLVT. After its own extraction it reads setup +9.7 ps at SS and hold +5.2 ps at FF in mode
``func`` (closed +9.6 and +4.5 ps), hold +5.2 ps at FF in mode ``shift``, and no pin over the slew
limit. ``signoff/dfe_top_rvt.toml`` signed it off in run R2 (SIGNOFF PASS, 30 checks).
