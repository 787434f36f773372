Floorplan
=========

The die of ``dfe_top`` follows the data. Samples enter on the west edge in the north band, where the
input registers, the write aligner, the 32 input banks and the read rotator lie above the tiles. The
eight tiles fill two rows below the notch, and their pins face the channel between the rows, which
carries the samples, the coefficient set and the decisions. The output banks, the output reader and
aligner, the output registers and the register block fill the east field beside the tiles, and the
decisions leave on the east edge below the notch. The register port and the reset are on the south
edge under the east field, and the clock and the scan ports on the south edge under the tiles.

.. figure:: floorplan.png
   :width: 100%

   The placed top level, drawn by ``make picture BLOCK=dfe_top``: tiles (tan), banks
   (blue), input side (green), output side (ochre), register block (purple), other cells (grey) and
   port pins (red). The north-east corner is not part of the die.

The floorplan is written by ``flow/dfe_top/floorplan.tcl``. It finds the tiles and banks by their
master names and orders them by the first index in their instance names, finds the ports by name,
and computes every position from the tile's abstract, so that it follows the tile until the outline is
fixed at RTL freeze. All lengths below are in um.

Outline
-------

The die has an aspect ratio of 1.5 with the long side east-west. The north-east corner, 30% of the
width by 35% of the height, is cut out for the ADC calibration block. The die is a polygon of six
vertices (``initialize_floorplan -die_area``), and the core is the same polygon 1.08 inside it.
OpenROAD cuts the rows to the polygon and covers the notch with a placement blockage and with routing
obstructions on every layer, so no cell, wire or pin can lie there. The pin placer fails on such a die
when pins are held to parts of an edge, so the pins are placed by script (see Pins).

The height of the die is the smallest multiple of 5.4 that keeps the tile array, with the core margin
above and below it, under the notch. With that multiple every edge of the die and of the notch falls
on the row pitch (0.27) and the site pitch (0.054).

.. list-table:: Derivation of the die
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Rule
     - Value
   * - tile outline w x h
     - abstract of the routed tile
     - 90.288 x 90.18
   * - tile array width
     - 4w + 3 x 4.32
     - 374.112
   * - tile array top
     - 1.08 + 4.32 + 2h + 9.72
     - 195.48
   * - die height H
     - smallest multiple of 5.4 with 0.65 H >= top + 2 x 1.08
     - 307.8
   * - die width W
     - 1.5 H
     - 461.7
   * - notch
     - 0.3 W by 0.35 H, from (0.7 W, 0.65 H)
     - 138.51 x 107.73 from (323.19, 200.07)
   * - die area
     - W H less the notch
     - 127,190 um2

The plan's first figure of 410 x 273 assumed a tile of about 71 x 71. The routed tile is larger, and the
tile array alone sets the die, because its east column lies under the notch. The regions that the die
then offers are these.

.. list-table:: Regions of the die
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size
     - Contents
   * - tile array
     - 374.1 x 190.1
     - 8 tiles, 65,140 um2 of outlines
   * - north band
     - 321.0 x 111.2
     - 32 input banks (7,490 um2), the input registers, the write aligner and both input rotators
   * - east field
     - 85.4 x 197.9
     - 32 output banks (3,270 um2), the output side, the output registers and the register block
   * - top logic
     -
     - 30,898 cells and 4,320 um2 at synthesis, 5,873 um2 placed with scan flops, buffers and
       repair

The top's own logic fills about 12% of the rows that the tiles and banks leave. The die cannot
shrink below the tile array, so the north band and the east field are sized by the tiles and the
notch, not by their logic.

Tile array
----------

The tiles stand in two rows of four, flush with the west core edge and 4.32 above the south core
edge. The strip below the south row holds the buffers of the south pins and the clock entry. Tiles 0
to 3 form the south row from west to east, placed R0, and tiles 4 to 7 the north row, placed MX. Every
tile has all its pins on its north edge in its own view, so both rows face the channel between them.

.. list-table:: Tile array
   :header-rows: 1

   * - Item
     - Value
   * - gap between tile columns
     - 4.32
   * - channel between the rows
     - 9.72
   * - south strip
     - 4.32
   * - halo of rows around every tile and bank
     - 0.54

Both channels stay within the 10 um that the specification allows. The buses along the row channel are
routed on M6 and M7 over the tiles, which use M1 to M5 only. During global placement the row channel
is held to 30% of cells by a partial placement blockage, which is removed before legalization, because
the placer would otherwise fill the channel with every register that talks to a tile pin and leave no
horizontal tracks for the buses. For the same reason the top places at a target density of 0.35: the
rotators are dense in wires, and the die has room to spread them.

Macro columns
-------------

Every bank has all its signal pins on the left edge of its master, on M4. The banks stand in column
pairs that face one pin channel of 4.32: the west column of a pair is mirrored (MY) so that its pins
face east, and the east column is placed R0. The channel keeps 3.24 of rows between the halos, for the
bank wrappers. The bank pitch in a column is a multiple of the M4 pitch (0.048), so the pins of every
bank stay on the M4 tracks.

.. list-table:: Bank columns
   :header-rows: 1

   * - Banks
     - Arrangement
     - Pitch in the column
     - Position
   * - 32 input banks, 8.36 x 28
     - 8 pairs of 2 x 2
     - 28.032
     - flush with the north core edge, spread evenly from the west edge to the notch
   * - 32 output banks, 6.08 x 16.8
     - 2 pairs of 8 x 2, 4.32 apart
     - 16.8
     - 10.8 east of the tile array, centred on the channel between the tile rows

Input pair p holds banks 2p and 2p + 1 in its west column and banks 2p + 16 and 2p + 17 in its east
column, so bank b faces bank b + 16 across the pin channel at the same height. The first select of
the read rotator joins the words of exactly these two banks, and one write slot feeds both of them,
so both stay inside the pin channel. The field then runs from west to east in the order of b mod 16,
which is also the order of the tile columns under it: the four input groups above tile column c hold
the banks of engines 4c to 4c + 3 and 16 + 4c to 16 + 4c + 3. Only the read rotator's steps of four
banks and the write rotator's steps of four slots cross the field.

Output bank b is in pair b div 16. The input pairs leave 55 under them and 16 between neighbouring
pairs for the rotators. The output columns stand where the decisions leave the row channel, and the
output side and the register block take the 37 east of them and the south of the field.

Pins
----

The pins of a group are placed in the order of their names and spread evenly over their span.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``in_valid``, ``in_data``
     - west
     - M4
     - from 2.16 above the tile array to 2.16 below the north edge
   * - ``out_valid``, ``out_data``
     - east
     - M4
     - from 2.16 to 2.16 below the notch
   * - ``rst_n``, ``reg_*``
     - south
     - M5
     - under the east field
   * - ``clk``
     - south
     - M5
     - at W / 2
   * - ``scan_en``
     - south
     - M5
     - 4.32 east of ``clk``
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - under tile column (i div 2) mod 4, in the west 40% of the column

Chain i runs from ``scan_in[i]`` through chain i mod 2 of tile i div 2, as the RTL wires it, and from
that tile's ``scan_out`` through a share of the top's flops to ``scan_out[i]``. Its pins lie under that
tile or the tile of the south row below it. No tile pin is rewired after synthesis.

Power grid
----------

The top's grid is written by ``flow/dfe_top/pdn.tcl``. VDD and VSS alternate in every layer.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Extent
   * - M1, M2
     - 0.018
     - 0.54, on the rails
     - rows of the top
   * - M5
     - 0.12
     - 2.16
     - the top's own area
   * - M5
     - 0.408
     - 1.2
     - every bank
   * - M6
     - 0.288
     - 5.4
     - the top's own area
   * - M8
     - 1.6
     - 10.8
     - the whole die, tiles and banks included
   * - M9
     - 2.0
     - 10.0
     - the whole die

The M5 straps of the two nets stand 1.08 apart, so every pin channel and every column gap of 3.24 of
rows holds a strap of each net. M2 connects to M5 and M5 to M6. M5 reaches M8 through stacked vias with
two rows of cuts 0.08 apart, which keeps their landing pads on M6 and M7 small, and M8 connects to M9
with cuts 0.114 apart. The M6 pitch of 5.4 and the M8 pitch of 10.8 share one phase, so every M5 to M8 stack lands
between two M6 pairs and never on an M6 strap of the other net.

The tiles' M5 straps are their supply pins. An instance grid for ``dfe_tile`` joins them to every M8
strap that crosses the tile, so a tile is fed at crossings 10.8 apart in each net, within the 20 that
its drop analysis assumes. The top lays no M5 or M6 strap over a tile. The tile's halo in the grid is
half a row (0.27), so that the top's M5 straps reach the outer rails of the row channel between the
tile rows. With a full row those two VSS rails were fed only along M1 and M2 from the gaps between the
tiles, about 45 um away, and read 64 mV of drop in run P10.

Each bank drew about 10 mA while both its clocks ran in every cycle: the Liberty gives 1.345 pJ for
every edge of ``rclk`` and ``wclk``, 5.7 mW a bank, and the specification adds 1.5 mW for a 64x64 bank
and 0.8 mW for a 32x46 bank. Each clock pin now has a gate of its own that passes only the clocks with
an access (Architecture, section Bank clocks), so a bank's clock power follows its access rates, which
the workload run counts at 37.5% and 30.2% of the clocks for an input bank's reads and writes and 12.2%
and 60.0% for an output bank's. An instance grid for each bank size lays M5 straps 0.408 wide, 1.2 apart in
each net (six pairs on a 64x64 bank, four on a 32x46 bank), which join the banks' M4 supply pins and
reach the top's M6 and M8 straps through stacks of up to six rows of cuts. In run P10 the banks' straps were 0.12 wide
with stacks of two cut rows, about 14 ohm a stack, and the banks read 63 mV of drop. Stacks that filled the
1.6 um width of the M8 strap (run P12) left M6 landing pads 1.57 um tall, against the 0.64 um that the M6
rule on width allows (M6.W.2, 485 markers in sign-off run S5). Six rows give a pad 0.43 um tall.

The M9 straps of each net are 10 apart, so a bump on a 40 um grid lands on a strap of its own net
wherever the grid starts. The static drop of the top is limited to 1.5% of the supply (10.5 mV at
0.7 V). Sign-off feeds each rail over the whole length of its M9 straps. Its analysis needs
``set_layer_rc`` on M8 and M9, which the platform leaves without resistance.

.. list-table:: Static drop with the power of run P10 (585.2 mW)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - run P10, as signed off in S4
     - 63.0 mV, 8.99%
     - 64.4 mV, 9.20%
     - collector banks (VDD), row channel rails (VSS)
   * - wider bank straps, full-width stacks everywhere, tile halo 0.27 (grid of run P11)
     - 7.7 mV, 1.10%
     - 6.9 mV, 0.99%
     - a collector bank's clock buffer (VDD), near the north edge (VSS)
   * - as above, with two cut rows outside the banks (grid after run P11)
     - 10.4 mV, 1.48%
     - 9.4 mV, 1.35%
     - a collector bank's clock buffer (VDD), a feeder bank's clock buffer (VSS)
   * - as above, with bank stacks of six cut rows (grid of run P13, estimate G3)
     - 10.3 mV, 1.47%
     - 9.4 mV, 1.35%
     - the same places
   * - the grid of run P13, as signed off in S8
     - 10.0 mV, 1.435%
     - 9.4 mV, 1.342%
     - collector bank 7 (VDD), a feeder bank's clock buffer (VSS)

The three estimated rows come from OpenROAD's analyzer on the placed and routed cells of run P10 with the grid
laid again, the same layer resistances and sources as sign-off, and the instance powers of S4 (runs G1,
G2 and G3 in the run records). They are estimates, and the last grid leaves only 0.1 mV of margin on VDD. Of the 585.2 mW, the 64 banks take 449 mW, the eight tiles
91 mW and the top's own cells 45 mW.

Clock plan
----------

``clk`` enters at the centre of the south edge. One tree reaches the top's flops and clock gates,
the clock pins of the eight tiles and the 128 gates of the banks' clock pins, each of which drives
its pin through a buffer of its own.

- The port registers on the west, east and south edges are balanced as one group, because every port
  budget counts from their mean arrival. Their arrivals must lie within 30 ps of that mean.
- Each tile's view carries the latency of its own tree, so the top's tree reaches the tile pins
  earlier by that latency, and the tiles' flops and the top's flops see the clock together.
- The bank clock pins are taken off the tree before it is built and joined to the register tree
  afterwards at an early point, so that each bank is clocked ahead of the flops that drive it. That
  early clock meets the 50 ps hold of the bank inputs without a hold buffer on every input.
- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's default
  clock resistance is more than twice that of M5.

The tree builder puts the tiles and the clock gates on a macro tree of its own and balances it against
the flops with chains of delay buffers, so the tiles are taken off the clock as well as the banks. Each
tile and bank is then hung on the finished tree through a clock buffer of its own, at a tap whose
arrival gives its wanted arrival (see the top-level back end).

Placement results
-----------------

The top is placed against the abstract of the routed tile and timed at SS in mode ``func`` with scan
flops, clock gates, 5% OCV, 28 ps of setup uncertainty, an ideal clock and wires estimated from the
placement. Every figure rests on the tile's abstract and on the banks' typical-only model, so all of
them are estimates.

.. list-table:: Placement of the top
   :header-rows: 1

   * - Figure
     - After global placement
     - After detailed placement and repair
   * - cells (taps left out)
     - 37,187
     - 37,773
   * - cell area
     - 5,825 um2
     - 6,004 um2
   * - WNS, TNS at SS
     - -213.4 ps, -5,509 ps
     - +1.3 ps, 0 ps
   * - scan chains
     - 16, each through one tile chain
     -

Synthesis gives 33,840 cells, of which 2,944 are tie cells, one for each constant bit (the spare
data bits and the write masks of the banks). Once the banks are placed, one tie cell serves each run
of up to eight tied pins of the same level within 5 um along a bank's pin edge, which leaves 384 tie
cells, each on a stub under 1 um long.

The worst paths after repair run from the address register of the register block through the read
select to the ``reg_rdata`` port registers. A global-route estimate on an earlier placement of the same
floorplan (five rounds of rip-up, the clock nets set aside, shared tie cells) left an overflow of 206, against 2,597 with the banks in index order
(bank b in pair b div 4), where the read data of the input banks alone took 121,000 um of the
959,000 um of placed half perimeter. In the interleaved order that figure is 12,500 um.
