Floorplan
=========

The die of ``dfe_top`` follows the data. Samples enter on the west edge in the north band, where the
input registers, the write aligner, the 32 input banks and the read rotator lie above the tiles. The
eight tiles fill two rows below the notch, and their pins face the channel between the rows, which
carries the samples, the coefficient set and the decisions. The output banks, the output reader and
aligner, the output registers and the register block fill the east field beside the tiles, and the
decisions leave on the east edge below the notch. The register port, the reset, the clock and the
scan ports are on the south edge.

.. figure:: floorplan.png
   :width: 100%

   Placed top level: tiles (tan), banks (blue), input side (green), output side (ochre), register
   block (purple) and port pins (red). The north-east corner is not part of the die.

The floorplan is written by ``flow/dfe_top/floorplan.tcl``. It finds the tiles and banks by their
master names and orders them by the index in their instance names, finds the ports by name pattern,
and computes every position from the tile's abstract, so that it follows the tile until the outline is
fixed at RTL freeze. All figures below are in um.

Outline
-------

The die has an aspect ratio of 1.5 with the long side east-west. The north-east corner, 30% of the
width by 35% of the height, is cut out for the ADC calibration block. The die is a six-sided polygon
(``initialize_floorplan -die_area`` with six vertices), and the core is the same polygon 1.08 um
inside it. OpenROAD cuts the rows to the polygon, so no row, cell or pin lies in the notch. The pin
placer fails on a die that is not a rectangle when pins are held to edge regions, so the pins are
placed by script (see Pins).

The height of the die is the smallest multiple of 5.4 um that keeps the tile array, with the core
margin above and below it, under the notch. With that multiple every edge of the die and of the notch
falls on the row pitch (0.27) and the site pitch (0.054).

.. list-table:: Derivation of the die
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Rule
     - Value
   * - tile outline w x h
     - tile abstract, 60% starting utilization
     - 88.92 x 88.92
   * - tile array width
     - 4w + 3 x 4.32
     - 368.64
   * - tile array top
     - 1.08 + 4.32 + 2h + 9.72
     - 192.96
   * - die height H
     - smallest multiple of 5.4 with 0.65 H >= top + 2 x 1.08
     - 302.40
   * - die width W
     - 1.5 H
     - 453.60
   * - notch
     - 0.3 W by 0.35 H, from (0.7 W, 0.65 H)
     - 136.08 x 105.84 from (317.52, 196.56)
   * - die area
     - W H less the notch
     - 122,770 um2

The plan's first figure of 410 x 273 assumed a tile of about 71 x 71. The tile abstract of the trial
run is 88.92 x 88.92, and the tile array alone sets the die, because its east column lies under the
notch. The areas that the die then offers are these.

.. list-table:: Areas of the die (trial run)
   :header-rows: 1
   :widths: 30 25 45

   * - Region
     - Size
     - Contents
   * - tile array
     - 368.64 x 187.56
     - 8 tiles, 63,250 um2 of outlines
   * - north band
     - 316.4 x 108.4
     - 32 input banks (7,490 um2) and the input side
   * - east field
     - 82.8 x 194.4
     - 32 output banks (3,270 um2), the output side and the register block
   * - top logic
     -
     - 30,826 cells and 4,320 um2 from the trial synthesis, 5,840 um2 placed with scan and repair

The top's own logic takes less than a tenth of the rows that the tiles leave around them. The die
cannot shrink below the tile array, so the north band and the east field are sized by the tiles and
the notch, not by their logic.

Tile array
----------

The tiles stand in two rows of four, flush with the west core edge and 4.32 above the south core
edge. The strip below the south row holds the port buffers of the south pins and the clock entry.
Tiles 0 to 3 form the south row from west to east, placed R0, and tiles 4 to 7 the north row, placed
MX. Every tile has all its pins on its north edge in its own view, so both rows face the channel
between them.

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
   * - halo of rows around every tile
     - 0.54

Both channels stay within the 10 um that the specification allows. The column gaps hold rows for
repeaters. The row channel holds the repeaters and the last register stages that drive the tile pins,
and the buses along it are routed on M6 and M7 over the tiles, which use M1 to M5 only.

Macro columns
-------------

Every bank has all its signal pins on the left edge of its master, on M4. The banks stand in column
pairs that face one pin channel of 4.32: the west column of a pair is mirrored (MY) so that its pins
face east, and the east column is placed R0. The channel keeps three rows of cells after the halos of
0.54 on both sides, enough for the bank wrappers. The bank pitch in a column is a multiple of the M4
pitch (0.048), so the pins of every bank stay on the M4 tracks.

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

Bank b of the input side is in pair b div 4, and bank b of the output side in pair b div 16. The
input pairs leave 52 under them for the rotators and 18 between neighbouring pairs. The output
columns sit where the decisions leave the row channel, and the output side and the register block
have the 45 east of them and the south of the field.

Pins
----

The pins are placed in the order of their names, each port group spread evenly over its span.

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
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - from 10.8 to W / 2 - 10.8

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

The M5 straps stand 1.08 apart by net, so every pin channel and every column gap of 3.24 um of rows
holds a strap of each net. M2 connects to M5 and M5 to M6. M5 reaches M8 through stacked vias with
at most two rows of cuts, which keeps their landing pads on M6 and M7 small, and M8 connects to M9.
The M6 pitch of 5.4 and the M8 pitch of 10.8 share one phase, so every M5 to M8 stack lands between
two M6 pairs and never on an M6 strap of the other net.

The tiles' M5 straps are their supply pins. An instance grid for ``dfe_tile`` joins them to every M8
strap that crosses the tile, so a tile is fed at crossings 10.8 apart in each net, within the 20 that
its drop analysis assumes. The tile receives no M5 or M6 strap of the top.

An instance grid for the banks lays M5 straps (0.12 wide, 2.0 apart by net, from 1.0 inside the bank)
across every bank. They join the banks' M4 supply pins and reach the top's M6 and M8 straps.

The M9 straps are 10 apart by net, so a bump on a 40 um grid lands on a strap of its own net
wherever the grid starts, and the drop analysis takes the bumps' points on M9 as its sources. The
static drop of the top is limited to 1.5% of the supply. Its analysis needs ``set_layer_rc`` on M8
and M9, which the platform leaves without resistance.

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

The tree is built in the next round of the flow.
