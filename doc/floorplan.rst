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

   The placed top level of the trial run, drawn by ``make picture BLOCK=dfe_top``: tiles (tan), banks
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

.. list-table:: Derivation of the die (trial run)
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Rule
     - Value
   * - tile outline w x h
     - tile abstract, 60% starting utilization
     - 91.368 x 91.8
   * - tile array width
     - 4w + 3 x 4.32
     - 378.432
   * - tile array top
     - 1.08 + 4.32 + 2h + 9.72
     - 198.72
   * - die height H
     - smallest multiple of 5.4 with 0.65 H >= top + 2 x 1.08
     - 313.2
   * - die width W
     - 1.5 H
     - 469.8
   * - notch
     - 0.3 W by 0.35 H, from (0.7 W, 0.65 H)
     - 140.94 x 109.62 from (328.86, 203.58)
   * - die area
     - W H less the notch
     - 131,690 um2

The plan's first figure of 410 x 273 assumed a tile of about 71 x 71. The trial tile is larger, and the
tile array alone sets the die, because its east column lies under the notch. The regions that the die
then offers are these.

.. list-table:: Regions of the die (trial run)
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size
     - Contents
   * - tile array
     - 378.4 x 193.3
     - 8 tiles, 67,100 um2 of outlines
   * - north band
     - 326.7 x 113.4
     - 32 input banks (7,490 um2), the input registers, the write aligner and both input rotators
   * - east field
     - 89.2 x 201.4
     - 32 output banks (3,270 um2), the output side, the output registers and the register block
   * - top logic
     -
     - 30,826 cells and 4,322 um2 at trial synthesis, 5,934 um2 placed with scan flops, buffers and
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

Input bank b is in pair b div 4, and output bank b in pair b div 16. The input pairs leave 57 under
them and 17 between neighbouring pairs for the rotators. Every stage of the read rotator gathers words
from across the whole field, so its logic gathers in the middle of the band, where the wires meet. The
output columns stand where the decisions leave the row channel, and the output side and the register
block take the 41 east of them and the south of the field.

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

Chain i runs through chain i mod 2 of tile i div 2, so its pins lie under that tile or the tile of the
south row below it.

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
at most two rows of cuts, which keeps their landing pads on M6 and M7 small, and M8 connects to M9
with cuts 0.114 apart. The M6 pitch of 5.4 and the M8 pitch of 10.8 share one phase, so every M5 to M8
stack lands between two M6 pairs and never on an M6 strap of the other net.

The tiles' M5 straps are their supply pins. An instance grid for ``dfe_tile`` joins them to every M8
strap that crosses the tile, so a tile is fed at crossings 10.8 apart in each net, within the 20 that
its drop analysis assumes. The top lays no M5 or M6 strap over a tile.

An instance grid for the banks lays M5 straps (0.12 wide, 2.0 apart in each net, from 1.0 inside the
bank) across every bank. They join the banks' M4 supply pins and reach the top's M6 and M8 straps.

The M9 straps of each net are 10 apart, so a bump on a 40 um grid lands on a strap of its own net
wherever the grid starts, and the drop analysis takes the bumps' points on M9 as its sources. The
static drop of the top is limited to 1.5% of the supply. Its analysis needs ``set_layer_rc`` on M8
and M9, which the platform leaves without resistance.

An estimate on the trial placement with OpenROAD's analyzer (0.7 V, bumps of 16 um on a 40 um grid,
10 mW in each tile, the specification's bank power and an input activity of 0.2 elsewhere, 208 mW in
all) gave at most 9 mV of drop on VDD at all but six cells and 7 mV at the tiles' feed points, against
the 10.5 mV of the limit. The six cells, on short rows beside the input banks, read up to 27 mV. The analyzer lumps a bank's current onto one node, which read up to 62 mV. That figure
does not follow the banks' M4 pins and is left to sign-off, which judges the drop on its own sources.

Clock plan
----------

``clk`` enters at the centre of the south edge. One tree reaches the top's flops and clock gates,
the clock pins of the eight tiles and the 64 clock pins of the banks.

- The port registers on the west, east and south edges are balanced as one group, because every port
  budget counts from their mean arrival. Their arrivals must lie within 30 ps of that mean.
- Each tile's view carries the latency of its own tree, so the top's tree reaches the tile pins
  earlier by that latency, and the tiles' flops and the top's flops see the clock together.
- The bank clock pins are taken off the tree before it is built and joined to the register tree
  afterwards at an early point, so that each bank is clocked ahead of the flops that drive it. That
  early clock meets the 50 ps hold of the bank inputs without a hold buffer on every input.
- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's default
  clock resistance is more than twice that of M5.

The tree is built in a later stage of the flow.

Trial results
-------------

The trial run placed the top against a tile abstract written from the tile's placed database and timed
it at SS in mode ``func`` with scan flops, clock gates, 5% OCV, 28 ps of setup uncertainty, ideal
clocks and wires estimated from the placement. Every figure rests on the tile's abstract and on the
banks' typical-only model, so all of them are estimates.

.. list-table:: Trial placement of the top
   :header-rows: 1

   * - Figure
     - After global placement
     - After detailed placement and repair
   * - cells (taps left out)
     - 33,867
     - 34,452
   * - cell area
     - 5,759 um2
     - 5,934 um2
   * - WNS, TNS at SS
     - -46.4 ps, -2,708 ps
     - +20.2 ps, 0 ps
   * - slew, capacitance and fanout violations
     -
     - none
   * - scan chains
     - 16 of 376 or 377 top flops, each through one tile chain
     -

The worst paths after repair run from the address register of the register block through the read
select to the ``reg_rdata`` port registers, with about ten levels of logic. Global routing with five
rounds of rip-up on the placed cells leaves an overflow of 3,363 in 2,419 of its cells, mostly
horizontal in the middle of the input bank field, where the rotator wires meet, and along the
channel between the tile rows. The clock tree, routing and the timing at FF are not run yet.
