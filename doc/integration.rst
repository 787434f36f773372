Integration notes
=================

Tutuila-DFE is delivered to the chip as a hard block. The receive DSP places two instances, one for each quad TIA. Each instance takes the four lanes of its TIA from the FFE block beside its west edge and sends its decisions across a channel to the FEC on its east side. The two instances are identical, share no signal and are connected in the same way.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - Corners or modes
     - Contents
   * - GDS
     -
     - the routed block with the eight tiles merged in
   * - LEF
     -
     - outline with the notch, signal pins, supply pins on M9, obstructions
   * - Liberty
     - SS, TT and FF
     - timing model of the ports, with the clock insertion delay in its arcs
   * - Verilog netlist
     -
     - final netlist of the top and of ``dfe_tile``
   * - SPEF
     - SS and FF
     - extracted parasitics of the top and of ``dfe_tile``
   * - SDC
     - ``func`` and ``shift``
     - the block's own constraints for each mode
   * - threshold voltage report
     -
     - the mix of RVT, LVT and SLVT cells in the tile and in the top

The Makefile builds the views from a clean checkout (see Implementation flow). The Liberty views are written from constraints without a driving cell on ``clk``, so the chip's own clock driver is timed once, in the chip's analysis. The SRAM macros have a typical view only, so every timing figure that passes through a macro is an estimate.

Outline and pins
----------------

The outline has an aspect ratio of 1.5 with the long side east-west. With the trial tile it is 453.6 by 302.4 um (see Floorplan, section Outline), and it is fixed at RTL freeze. The north-east corner, 30% of the width by 35% of the height, is left out of the block for the ADC calibration block. The block has no cells, wires or pins in the notch, and the chip places the ADC calibration block there. The block routes signals on M1 to M7 and its power mesh on M8 and M9 over its whole area, so the chip routes no signals across it.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 18 62 20

   * - Edge
     - Ports
     - Pins
   * - west
     - ``in_valid``, ``in_data``, in the north band beside the input logic
     - 601
   * - east
     - ``out_valid``, ``out_data``, below the notch
     - 201
   * - south
     - ``clk`` at the centre, ``rst_n``, ``reg_*``, ``scan_*``
     - 118
   * - north and notch
     - none
     - 0

The pin order along each edge and the pin layers are given in Floorplan, section Pins. The port budgets assume the FFE block adjacent to the west edge (380 ps input delay), the FEC across a channel from the east edge (470 ps output delay) and the register bridge and reset source on the south side (500 ps each way). Drivers and loads are given in Interface, section Ports.

Supply
------

The block has one VDD and one VSS. The chip feeds each rail from bumps on a 40 um grid that land on the block's M9 straps, which are its supply pins. The block's static drop of 2% per rail is counted from those M9 points to the cells and macros, so a bump at every grid point over the block is required. The drop in the bumps, the package and the chip's grid above M9 is outside that figure. The drop analysis assumes 1.5 mW for each of the 32 input banks and 0.8 mW for each of the 32 output banks (73.6 mW in all), and takes the logic's power from the workload run of the testbench at 1.0625 GHz.

Clock
-----

``clk`` comes from the chip's clock distribution and enters at the centre of the south edge. The block's constraints drive it with a cell like ``BUFx4_ASAP7_75t_L``, and the chip's driver should be as strong. The block has no clock enable or second clock, and its clock gates are internal.

The port budgets count from the mean clock arrival at the block's port registers, so the chip must deliver ``clk`` to the pin early by the block's insertion delay. The chip's tree then clocks the block's port registers together with the registers of the FFE block, the FEC and the register bridge. The insertion delay at each corner is taken from the Liberty views, and no figure here replaces it. In mode ``shift`` the clock runs at 10 ns.

Reset
-----

``rst_n`` is synchronous and active low, and the block does not synchronize it. The chip must drive it from a register on ``clk`` and hold it low for at least the minimum reset length given in Interface, section Timing of sets and counters. Each instance has its own reset.

A reset clears the coefficient sets to zero, so every threshold is zero until the firmware commits a set. A word accepted at the first edge after the reset holds symbols 0 to 24, and the output starts again with symbol 0 once the first frame has been decided. The FEC must realign on the first valid output word after a reset, because frames in progress at the reset are lost.

Register port
-------------

The register port runs on ``clk`` with a 16-bit address and 32-bit data. Both ends are registered, so it uses a four-phase handshake. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, holds them until it sees ``reg_ack`` high, takes ``reg_rdata`` for a read, lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next request. The full protocol and the register map are given in Interface, sections Register port and Register map. The two instances have separate register ports, and the chip's register bridge decodes between them.

The firmware uses the port in three ways.

1. Identification. Address 0x0000 reads 0x0DFE0020, with the engine count in its low byte.
2. Coefficients. The firmware writes the shadow coefficients and levels and then writes the commit register. The set applies from the first frame whose start lies far enough after the commit, as Interface, section Coefficient sets, gives exactly, and status bit 0 falls when a frame has loaded it. A second commit before that replaces the first and never waits.
3. Adaptation. The firmware clears the LMS counters, lets the traffic run and reads the 24 counters of each of the eight tiles. The sum over the tiles of counter k is the block's sign-sign correlation for coefficient k. Each read holds exactly the counts made up to a fixed edge after its request (see Interface, section LMS counters). The 192 reads fall at different edges, so a consistent set of readings needs counting stopped by the control bit or the input idle.

Scan
----

Each instance has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` is not registered in the block and reaches every scan flop and every clock gate's test enable through a buffer tree. The chip must hold ``scan_en`` at 0 in functional operation. Shifting runs at 10 ns (100 MHz) with a budget of 3 ns on each scan port, timed in mode ``shift``. A capture clock at the shift period is covered by the functional timing. The SRAM macros are not in the chains, and the reset needs no test control because it is synchronous. Each chain holds one tile chain, about 1,720 flops by the trial synthesis of the tile, and a share of the top's registers.

Instances
---------

Both instances use the same views. Each is placed with its west edge against the FFE block of its quad TIA and with that TIA's ADC calibration block in its notch. An instance may be mirrored about the east-west axis (MX), which keeps the sample and decision edges and moves the notch and the south pins to the other side.
