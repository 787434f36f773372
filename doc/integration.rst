Integration notes
=================

Tutuila-DFE is delivered to the chip as a hard block. The receive DSP places two instances, one for each quad TIA. Each instance takes the four lanes of its TIA from the FFE block beside its west edge and sends its decisions across a channel to the FEC on its east side. The two instances are identical, share no signal and are connected in the same way.

Views
-----

``make handoff`` writes the views to ``build/handoff/`` from the Vt-recovered databases of both levels, the top's in ``build/dfe_top/vt/`` and the tile's in ``build/dfe_tile/vt/``, and builds those first if they are missing or out of date. ``HANDOFF_TOP`` and ``HANDOFF_TILE`` can name other folders with the same layout, and ``HANDOFF_RUN`` names the run. The views are build outputs and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - Contents
     - Made by
   * - ``dfe_top.gds``
     - the routed block with the eight tiles merged in
     - the recovered top's stream, copied once the tile cell in it is found to hold exactly the instances and shapes of the recovered tile's GDS (``flow/dfe_top/gds_tiles.py``)
   * - ``dfe_top.lef``
     - outline, signal pins, supply pins on M9, obstructions on every layer but Pad over the die less the notch
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session of ``flow/dfe_top/abstract.tcl``, with the obstructions cut to the die's polygon
   * - ``dfe_top_ss.lib``, ``dfe_top_tt.lib``, ``dfe_top_ff.lib``
     - timing model of the ports in mode ``func``, with the clock insertion delay in the arcs and on ``clk``
     - ``write_timing_model`` in ``flow/dfe_top/abstract.tcl``, one session for each corner, with the recovered tile's view of that corner and the top's SPEF
   * - ``dfe_top.v``, ``dfe_tile.v``
     - final netlists of the top and of ``dfe_tile``, without fill, taps or other physical cells
     - copied from each level's recovered database
   * - ``dfe_top.spef``, ``dfe_tile.spef``
     - OpenRCX parasitics of each level
     - copied from each level's extraction
   * - ``dfe_top.func.sdc``, ``dfe_top.shift.sdc``
     - the block's constraints of each mode, self-contained
     - ``flow/dfe_top/handoff_sdc.tcl``
   * - ``vt_mix_dfe_top.txt``, ``vt_mix_dfe_tile.txt``
     - cells and area of each threshold flavour in each partition
     - ``tools/vt_mix.tcl`` on each level's recovered database, with the lower bound of 35% RVT (``HANDOFF_RVT_MIN_PCT``, 0 for a database that was not recovered)
   * - ``MANIFEST.txt``
     - size and SHA-256 of every view, the files it was made from with their SHA-256, the run, the commit and whether the checkout was clean
     - ``flow/handoff_manifest.tcl``, which writes no manifest while any view is missing or empty

The platform has one set of extraction rules for every corner, so each level has one SPEF, which serves SS, TT and FF alike. A flat analysis reads ``dfe_top.spef`` for the top and ``dfe_tile.spef`` with ``-path`` for each of the eight tile instances.

The Liberty views are written from the delivered functional SDC less the driving cell of ``clk``, because ``write_timing_model`` would add the driver's delay to every arc, and the chip's analysis times its own driver. In mode ``func`` the scan ports are held by case analysis or false paths, so the Liberty views do not time them. Mode ``shift`` is timed from ``dfe_top.shift.sdc`` with the netlists and SPEF.

The mode files source ``constraints/dfe_top.ports.sdc`` and the sign-off command's clock arrival script, which finds the register nearest the mean clock arrival of the routed block at SS and FF. The delivered files have the ports file written in, the port delays taken from that register's clock pin by name (``-reference_pin``) and the clock propagated, so they read without any other file. Read in OpenSTA with the delivered netlist and SPEF of run P12, the functional file gave the setup slack of its sign-off run S5 (-77.1 ps, TNS -1,581.7 ps) exactly.

The SRAM banks are the platform's ``fakeregfile_64x64`` and ``fakeregfile_32x46``. Their GDS cells are empty, and they have only a typical timing view, so every timing figure that passes through a bank is an estimate.

The release's views are those of run H2, made by ``make handoff`` from the recovered top of run V4 and the recovered tile of run V1 at commit 0875e44 on a clean tree; its manifest names that run and commit. They are not kept in the repository, and ``make handoff`` on the release commit builds them again from the same databases.

Outline and pins
----------------

The outline has an aspect ratio of 1.5 with the long side east-west. It is 461.7 by 307.8 um, with the north-east corner of 138.51 by 107.73 um (30% of the width by 35% of the height) left out for the ADC calibration block (see Floorplan, section Outline). The LEF gives the bounding box as its size, so the chip must allow the ADC calibration block to overlap it in the notch, where the LEF has no obstruction and the block has no cells, wires or pins. The block routes signals on M1 to M7 and its power mesh on M8 and M9 over the rest of its area, so the chip routes no signals across it.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 50 10 26

   * - Edge
     - Ports
     - Layer
     - Pins
   * - west
     - ``in_valid``, ``in_data``, in the north band beside the input logic
     - M4
     - 601
   * - east
     - ``out_valid``, ``out_data``, below the notch
     - M4
     - 201
   * - south
     - ``clk`` at the centre, ``scan_en`` beside it, ``scan_in`` and ``scan_out`` under the tile columns, ``rst_n`` and ``reg_*`` under the east field
     - M5
     - 118
   * - north and notch
     - none
     -
     - 0

The pin order along each edge and the spans are given in Floorplan, section Pins, and the exact positions are those of the LEF.

Port timing
-----------

The block's constraints leave the chip's side of each port path the delays below, counted from the mean clock arrival at the block's registers. Every port but ``clk`` and ``scan_en`` is registered at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Ports
     - Delay outside the block
     - Driver or load assumed
   * - ``in_*``
     - input delay 380 ps, for the FFE block adjacent to the west edge
     - BUFx2_ASAP7_75t_L
   * - ``out_*``
     - output delay 470 ps, for the channel to the FEC
     - 10 fF
   * - ``reg_*``, ``rst_n``
     - input and output delay 500 ps, for the register bridge and the reset source
     - BUFx2_ASAP7_75t_L, 5 fF
   * - ``scan_*``
     - input and output delay 3 ns, in mode ``shift`` only
     - BUFx2_ASAP7_75t_L, 5 fF

The minimum delay is 0 at every port, so hold at the boundary is met inside the block. The Liberty views carry the setup and hold arcs and the output delays that these budgets leave, and the chip's timing of the block should use them rather than the table.

Clock
-----

``clk`` comes from the chip's clock distribution and enters at the centre of the south edge. The block's own constraints drive it with a ``BUFx4_ASAP7_75t_L``, and the chip's driver should be as strong. The block has no clock enable or second clock, and its clock gates are internal. In mode ``shift`` the clock runs at 10 ns.

The port budgets count from the mean clock arrival at the block's registers, so the chip must deliver ``clk`` to the pin early by the block's insertion delay. The chip's tree then clocks the block's registers together with those of the FFE block, the FEC and the register bridge. Each Liberty view gives the insertion delay on ``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path`` at its corner, and the hand-off writes the mean and spread of the arrivals at each corner to ``build/handoff/work/reports/handoff_CORNER_clock.txt``.

.. list-table:: Mean clock arrival at the top's registers
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Run
   * - SS
     - 573.5 ps, with the ``BUFx4_ASAP7_75t_L`` driver of the block's constraints
     - E4, sign-off run S9 (the Vt recovery keeps the clock tree's cells)
   * - TT
     - 433.5 ps
     - E4, sign-off run S9
   * - FF
     - 353.1 ps
     - E4, sign-off run S9

In run E4 the arrivals at the top's registers spread over 90.5 ps at SS, and the port registers lie within 27.9 ps of the mean at SS, 19.9 ps at TT and 16.8 ps at FF (sign-off run S9). Without the driver, as the Liberty views are written, the hand-off H2 of the recovered top reads a mean of 550.5 ps at SS, 419.3 ps at TT and 343.9 ps at FF.

Supply
------

The block has one VDD and one VSS. Their pins are the block's M9 straps, which run north-south over the whole die, 2.0 um wide, with the straps of each net 10 um apart and the two nets interleaved. The chip feeds each rail from bumps on a 40 um grid, so a bump lands on a strap of its own net wherever the grid starts, and a bump is required at every grid point over the block. The LEF leaves Pad free over the block for those connections. Below M9 the block carries its own grid: M8 straps at 10.8 um for each net over the whole die, which reach the tiles' M5 straps, the banks' grids and the top's M5 and M6 straps (see Floorplan, section Power grid).

.. list-table:: Supply figures
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Value
     - Run
   * - power at the workload, TT
     - 587.9 mW
     - E4, S9
   * - current in each rail at 0.7 V
     - about 840 mA
     - from the power of E4, S9
   * - static drop of the top, limit 1.5%
     - 1.435% on VDD, 1.342% on VSS (10.0 mV worst)
     - E4, S9
   * - static drop of the tile, limit 0.5%
     - 0.120% at 11.4 mW
     - T8, S3
   * - power of one recovered tile
     - 11.23 mW
     - V1
   * - power and drop of the recovered block
     - 586.3 mW; 1.435% on VDD, 1.339% on VSS
     - V4, R2

The drop is counted from the M9 straps, each fed over its whole length, to the cells and macros. The drop in the bumps, the package and the chip's grid above M9 is outside that figure. The analysis assumes 1.5 mW for each of the 32 input banks and 0.8 mW for each of the 32 output banks (73.6 mW in all), and takes the logic's power from the workload run of the testbench at 1.0625 GHz.

Reset
-----

``rst_n`` is synchronous and active low, and the block does not synchronize it. The chip must drive it from a register on ``clk`` and hold it low for at least the minimum reset length given in Interface, section Timing of sets and counters. Each instance has its own reset.

A reset clears the coefficient sets to zero, so every threshold is zero until the firmware commits a set. A word accepted at the first edge after the reset holds symbols 0 to 24, and the output starts again with symbol 0 once the first frame has been decided. The FEC must realign on the first valid output word after a reset, because frames in progress at the reset are lost.

Register port
-------------

The register port runs on ``clk`` with a 16-bit address and 32-bit data. Both ends are registered, so it uses a four-phase handshake. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, holds them until it sees ``reg_ack`` high, takes ``reg_rdata`` for a read, lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next request. The full protocol and the register map are given in Interface, sections Register port and Register map. The two instances have separate register ports, and the chip's register bridge decodes between them. The bridge sees each instance's ``rst_n`` and lowers ``reg_req`` to an instance in reset once it has seen ``reg_ack``, because a request still high at the first edge after the reset is executed again.

The firmware uses the port in three ways.

1. Identification. Address 0x0000 reads 0x0DFE0020, with the engine count in its low byte.
2. Coefficients. The firmware writes the shadow coefficients and levels and then writes the commit register. The set applies from the first frame whose start lies far enough after the commit, as Interface, section Coefficient sets, gives exactly, and status bit 0 falls when a frame has loaded it. A second commit before that replaces the first and never waits.
3. Adaptation. The firmware clears the LMS counters, lets the traffic run and reads the 24 counters of each of the eight tiles. The sum over the tiles of counter k is the block's sign-sign correlation for coefficient k. Each read holds exactly the counts made up to a fixed edge after its request (see Interface, section LMS counters). The 192 reads fall at different edges, so a consistent set of readings needs counting stopped by the control bit or the input idle.

Scan
----

Each instance has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain i runs through chain i mod 2 of tile i div 2 and a share of the top's own flops. ``scan_en`` is not registered in the block and reaches every scan flop and every clock gate's test enable through a buffer tree. The chip must hold ``scan_en`` at 0 in functional operation. Shifting runs at 10 ns (100 MHz) with a budget of 3 ns on each scan port, timed in mode ``shift``. A capture clock at the shift period is covered by the functional timing. The SRAM banks are not in the chains, and the reset needs no test control because it is synchronous. Every scan flop has only an inverting output, so a chain inverts when its flops and inverters together are odd in number.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Value
     - Run
   * - flops in each top chain
     - 2,106 to 2,108
     - V4 with V1, scan shift simulation
   * - flops in the tile's chains 0 and 1
     - 1,725 and 1,726
     - T8, scan shift simulation
   * - chains that invert
     - 1, 2, 3 and 8 to 11, the seven chains of 2,107 flops
     - V4 with V1, scan shift simulation

The scan shift simulation of the released netlists (the recovered top of run V4 with the recovered tile of run V1) shifted every chain for 4,224 edges with no mismatch.

Instances
---------

Both instances use the same views. Each is placed with its west edge against the FFE block of its quad TIA and with that TIA's ADC calibration block in its notch. An instance may be mirrored about the east-west axis (MX), which keeps the sample and decision edges and moves the notch and the south pins to the other side.

Known misses
------------

The closed top of run E4 is signed off (run S9, SIGNOFF PASS) and so are the closed and recovered tile (runs S6, S7 and R1). The recovered top of run V4, from which the views are made, is signed off with its own configuration (run R2, SIGNOFF PASS: setup +9.7 ps at SS, hold +5.2 ps at FF, no slew miss, drop 1.435% on VDD), and it passed the release bars (run R4, SIGNOFF PASS, 31 checks). Flat timing of the recovered levels together passes at SS and FF in both modes (setup +3.9 ps, hold +5.2 ps). The items below remain.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Figure
     - Run
   * - cells of the top's own logic
     - 46,382 routed (4,172 clock buffers, 4,932 hold buffers) against the 36,000 planned; the synthesized netlist has 33,806
     - E4
   * - bank clocks
     - every bank's clocks run in every cycle; the drop's margin on VDD is 0.5 mV of the 1.5% limit
     - E4, S9
   * - SRAM banks
     - empty GDS cells and a typical timing view only
     - every run
   * - LEF outline
     - the bounding box, with the notch shown only by the absence of obstructions
     - every run
