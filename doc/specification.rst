Specification
=============

Tutuila-DFE is the decision-feedback equalizer in the receive DSP of a 400G-FR8 optical module chip. It follows the feed-forward equalizers of one quad TIA and decides the PAM4 symbols of its four lanes. Each lane is cleared of its own postcursors and of the electrical crosstalk that its neighbor lanes couple into it within the TIA. The decisions leave as Gray codes for the FEC. The chip has two instances, one for each quad TIA.

Each lane carries 26.5625 GBd, which is 25 symbols in every clock of 1.0625 GHz (941 ps). A decision feedback loop cannot close in a twenty-fifth of a clock, so the stream is cut into overlapping blocks of 80 symbols. Each block is decided by one engine at one symbol per clock, starting from zero history, and 32 engines work side by side to keep up with the stream.

The block is built as two levels. The engine tile ``dfe_tile`` holds four engines and the LMS counters of those engines. It is hardened once and placed eight times. The top level ``dfe_top`` holds the tiles, the 64 SRAM banks that reorder the samples into blocks and the decisions back into a stream, the rotators between banks and tiles, the port registers and the register block.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Lanes
     - 4, each at 26.5625 GBd (25 symbols per clock)
   * - Clock
     - ``clk``, one domain, 941 ps in mode ``func`` and 10 ns in mode ``shift``
   * - Input word
     - 600 bits, 25 six-bit samples of every lane
   * - Output word
     - 200 bits, 25 two-bit Gray codes of every lane
   * - Block
     - 80 symbols, 16 warm-up and 64 decided
   * - Engines
     - 32, four per tile (``TILE_ENGINES`` = 4)
   * - Frame
     - 32 blocks, 2,048 symbols of every lane
   * - Input banks
     - 32 macros ``fakeregfile_64x64`` behind ``dfe_ram_in``
   * - Output banks
     - 32 macros ``fakeregfile_32x46`` behind ``dfe_ram_out``
   * - Coefficients
     - 24, 7-bit signed
   * - Thresholds and target levels
     - three thresholds and one target level per lane, 9-bit signed
   * - LMS counters
     - 24 per tile, 24-bit signed, saturating

Number formats
--------------

A sample x is a 6-bit two's-complement value. It enters every sum as 4x, so the coefficients have two fractional bits against the sample. A decision d is one of the levels -3, -1, +1 and +3.

.. list-table:: Coefficients and levels of lane l
   :header-rows: 1
   :widths: 18 16 66

   * - Name
     - Format
     - Meaning
   * - c1, c2, c3
     - 7-bit signed
     - own postcursors 1 to 3
   * - n1a, n2a
     - 7-bit signed
     - postcursors 1 and 2 of the lower neighbor a = l-1
   * - n1b, n2b
     - 7-bit signed
     - postcursors 1 and 2 of the upper neighbor b = l+1
   * - T0, T1, T2
     - 9-bit signed
     - slicer thresholds
   * - A
     - 9-bit signed
     - target level of the level +1

Lanes 0 and 3 have one neighbor and lanes 1 and 2 have two, so the block has 24 coefficients. Their numbering and addresses are given in Interface, section Register map.

For symbol n of lane l the engine forms three sums.

::

    P = sat9(4 x[n] - c2 d[n-2] - c3 d[n-3] - n2a da[n-2] - n2b db[n-2])
    s = P - n1a da[n-1] - n1b db[n-1]
    y = sat9(s - c1 d[n-1])

Here d, da and db are the decisions of lane l and of its neighbors, and sat9 clamps to the range -256 to 255. A lane with one neighbor leaves out the other's terms. Saturation occurs at P and at y and nowhere else. The sum s is exact and lies within -640 to 639.

The decision compares y with the three thresholds, and y meets a threshold T when y is at or above T. The decision is the level whose index is the number of thresholds met, as in the table below. With T0 at or below T1 and T1 at or below T2 this is the ordinary slicer, and the rule also fixes the result for thresholds in any other order. Because y is saturated before the comparison, a threshold of -256 is always met.

.. list-table:: Slicing and Gray code
   :header-rows: 1

   * - Thresholds met
     - Level
     - Gray code (bit 1, bit 0)
   * - 0
     - -3
     - 00
   * - 1
     - -1
     - 01
   * - 2
     - +1
     - 11
   * - 3
     - +3
     - 10

Bit 1 of the code is the higher-numbered bit of the symbol's pair in ``out_data``.

The error of a decided symbol is e[n] = y[n] - A d[n], where A d[n] is the target of the decision d[n] (-3A for the level -3). It is computed without saturation and lies within -1,024 to 1,023. Its sign is -1, 0 or +1, with sign(0) = 0. For every decided symbol n of lane l, each coefficient of lane l contributes sign(e[n]) times the sign of the decision that the coefficient multiplies, so c2 uses d[n-2] and n1a uses da[n-1]. Each tile keeps one counter per coefficient and adds to it the contributions of its four engines. The counters are 24-bit signed and saturate at -8,388,608 and +8,388,607. Warm-up positions contribute nothing. A decided position lies at least 16 positions into its block, so every decision that it correlates with is one of the block's own and never zero. The control bit that enables counting, the clear and the timing of counts against register reads are given in Interface, section LMS counters.

Blocks and frames
-----------------

Symbols are numbered from 0 in every lane, starting with the oldest symbol of the first word accepted after reset, and the count runs across gaps in ``in_valid``. Block k decides the symbols 64k to 64k+63 of every lane. Position p of the block (p = 0 to 79) holds symbol 64k-16+p, so positions 0 to 15 repeat the last 16 symbols of block k-1 as a warm-up and positions 16 to 79 are decided. Decisions of the warm-up serve as history only and are neither sent nor counted.

Every block starts from zero history. A decision before position 0 of a block counts as zero in the sums, in its own lane and in the neighbors' lanes. Samples before symbol 0 are zero, so the warm-up of block 0 after reset sees 16 zero samples.

Frame F holds the blocks 32F to 32F+31, which are the symbols 2048F to 2048F+2047. Block k is decided by engine k mod 32, which is engine k mod 4 of tile (k mod 32) div 4. All 32 engines move through a frame in lockstep at the same position, and every block of a frame uses the same coefficient set (see Interface, section Coefficient sets).

The decisions are defined by this block scheme, not by a feedback loop that runs across block edges. The reference model follows the definition, and the RTL matches the model bit for bit, block edges included.

Engines and throughput
----------------------

The number of engines is 8 x ``TILE_ENGINES``, set once in the RTL package. The statement of work accepts four or five engines per tile. This design uses four, which meets the throughput with the smallest die. The 32 engines decide 32 x 64 symbols in 80 positions, which is a capacity of 25.6 symbols per lane per clock against the 25 that the stream brings. Five per tile would give 32 symbols per lane per clock at the cost of eight more engines and sixteen more banks. The choice rests on the cell counts of the trial synthesis, which section Sizes gives.

A word never holds more than 25 symbols, so the last words of two consecutive frames are at least 81 clocks apart, and with continuous input they are 81 or 82 clocks apart. A frame starts a fixed number of clocks D after its last word is accepted (see Input side, section Start delay), so frame starts are at least 81 clocks apart as well. An engine spends 81 clocks on a frame. In the first, the load clock, the frame's coefficient set is loaded and the pre-sum of position 0 is formed, and the 80 positions follow. The engines therefore never fall behind, and a gap in ``in_valid`` delays the next frame but never starves it.

.. list-table:: Throughput
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Input rate
     - 25 symbols per lane per clock
   * - Mean input time of a frame
     - 2,048 / 25 = 81.92 clocks
   * - Engine time of a frame
     - 1 + 80 = 81 clocks
   * - Margin
     - 0.92 clocks per frame (1.1%)
   * - Capacity of the 80 positions
     - 32 x 64 / 80 = 25.6 symbols per lane per clock
   * - Capacity with the load clock
     - 2,048 / 81 = 25.28 symbols per lane per clock
   * - Output in steady state
     - 51,200 symbols per lane in every 2,048 clocks (25 frames)

The output reader's lag settles only during the first 25 frames, so the steady-state figure holds for a window of 2,048 clocks that starts after the output has run for 2,048 clocks (see Collector, section Output reader).

Units
-----

Samples enter on the west edge and pass the input registers and the write aligner, which writes two symbol times of four lanes into each input bank word. Every bank is read once in two clocks, and in each clock the read rotator sends one symbol time of the word to the engines. The engines' decisions pass the output rotator into the output banks, and the output reader rebuilds the stream in input order for the output registers on the east edge. The register block holds the shadow and pending coefficient sets, which reach every tile on one pending bus, and reads the LMS counters back from the tiles.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Unit
     - Level
     - Chapter
   * - input registers, write aligner, write rotator, input banks, read rotator, start delay D
     - top
     - Input side
   * - engines, active set and slicer constants, LMS counters
     - tile
     - Engine
   * - output rotator, output banks, output reader, output registers, register block, reset tree
     - top
     - Collector
   * - outline, macro placement, power grid, clock tree
     - both
     - Floorplan

Clocking
--------

The block has one clock, ``clk``. It has no generated clocks, no asynchronous inputs and no crossings, and both ports of every SRAM macro run on ``clk``. Mode ``func`` runs the clock at 941 ps and mode ``shift`` at 10 ns.

Clock gates stop registers that have nothing to do. Every gate is an ICG behind the wrapper ``dfe_clock_gate``, and its test enable is ``scan_en``, which opens it during shifting.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - Gated registers
     - Chapter
   * - engines
     - each engine, from the load clock until its last position has left the pipeline after the loop
     - Engine
   * - LMS counters
     - the counters of each tile, in decided positions and on a clear
     - Engine
   * - active set
     - the active set and slicer constants of each tile, on a load
     - Engine
   * - rotators of the input side
     - the middle and output registers of the write and read rotators
     - Input side
   * - output side
     - capture, bank, gather and output registers
     - Collector
   * - register block
     - the shadow and pending sets and the counter capture
     - Collector

The enable of a gate is the OR of every event that changes the registers behind it. That includes reset for a register that has one, register writes and clears, and the gate's activity window widened by the depth of the pipeline that it clocks. A gate that opened only in its activity window would keep the synchronous reset, a clear outside decided positions and the last positions of a frame from its registers. Data registers without a reset sit behind gates that open only when a valid word or position is loaded, and every valid bit in front of them is reset. With continuous input the engine window of one frame reaches into the next, so the engine gates close only while the input is idle.

The clock tree balances the port registers on the west, east and south edges as one group, because every port budget counts from their mean clock arrival. The macro clock pins are taken early from the tree to meet hold at the macro inputs (see section Timing budget). The tree is described in Floorplan, section Clock plan.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the port and reaches the block through a pipelined reset tree (see Collector, section Reset tree). Every clock gate in front of a register with a reset opens during reset, so the reset reaches gated registers too.

A word is dropped only at an edge that samples ``rst_n`` low. The first edge that samples ``rst_n`` high is the first edge of normal operation. A valid word sampled there is accepted as symbols 0 to 24, and a register request sampled there is executed. To make this hold, the release of the reset travels ahead of the data. Along every path from the port registers, a stage of the reset tree is released no later than the clock in which the first accepted data reaches the logic that it resets. The ports' behaviour during and after reset, and the minimum reset length, are given in Interface, sections Reset and Timing of sets and counters.

The SRAM banks are not cleared by reset. Block 0 is the only block whose warm-up lies before symbol 0, and engine 0 reads it from words of the previous frame parity, which were written before the reset. A flag that reset sets and the end of that warm-up clears forces those samples to zero, as section Blocks and frames requires. Every other warm-up of frame 0 reads samples written after the reset.

A reset in mid-traffic loses every word and frame in progress. The output starts again with symbol 0 once frame 0 has been decided.

Scan
----

The block has full scan with the ASAP7 scan flop. Every register is a scan flop, and the SRAM macros are not scanned. Each tile has two chains of its own, ``scan_in[1:0]`` to ``scan_out[1:0]``, declared in its RTL. The top has 16 chains, ``scan_in[i]`` to ``scan_out[i]``, and each runs through exactly one tile chain and a share of the top's own registers, so that the 16 chains have about equal length. Scan flops replace the plain flops after the floorplan, and the chains are stitched after placement. The trial tile has 3,439 flops, so each tile chain holds about 1,720 of them and the top's share adds to that.

Mode ``shift`` holds ``scan_en`` at 1 and runs the clock at 10 ns (100 MHz). ``scan_en`` is not registered at the boundary, because a boundary register would itself become a scan flop and change the shift enable during shifting. It reaches the scan flops and the test enables of the clock gates through a buffer tree that is timed in mode ``shift``. The reset is synchronous, so it needs no control during shifting.

Sizes
-----

The plan sized the block from estimates, and the runs replace them. The figures below are those of the RTL freeze (see section RTL freeze).

.. list-table:: Sizes
   :header-rows: 1
   :widths: 25 27 28 20

   * - Item
     - Plan's estimate
     - Measured
     - Limit
   * - cells per tile
     - 21,000
     - 37,282 placed (run T2), 38,810 routed after the ECO (run T8)
     - 42,000
   * - cells of the top's own logic
     - about 30,000
     - 35,406 placed, 47,953 routed with 9,472 hold buffers (run P10)
     - 36,000
   * - cells of the block
     - about 198,000
     - 358,433 routed (runs T8 and P10)
     -
   * - tile outline at 60% utilization
     - about 71 x 71 um
     - 90.288 x 90.18 um
     - channels of 10 um at most
   * - SRAM macros
     - 10,760 um2, about 19,500 um2 with pin channels
     -
     -
   * - die
     - about 410 x 273 um
     - 461.7 x 307.8 um
     - aspect ratio 1.5
   * - notch
     - about 123 x 96 um
     - 138.51 x 107.73 um
     - 30% of the width by 35% of the height

The trial figures of the tile are given in Implementation flow, section Tile floorplan, and those of the die and the top's own logic in Floorplan, section Outline. The tile comes out 78% above the plan's estimate, and the tile array, not the logic of the top, now sets the die. The same figures support four engines per tile. The four engines take 56% of the tile's cell area, so a fifth would add about 14% and bring the tile to about 42,000 cells, the ceiling, with no room left for repair.

The top's own logic must stay under its ceiling of 36,000 cells. Sign-off judges the ceiling on the synthesized netlist, and the plan holds the routed top's own logic, with its clock tree, repair and hold buffers, to the same 36,000 cells. To keep it there, the read rotator carries one symbol time per bank (24 bits) rather than the two of a bank word, and every rotator is a barrel rotator whose depth grows with log2(32), built from stages of two-input or four-input selects. The half of the bank word for the current position is chosen at the banks, which is possible because all engines read the same position. The plan counted about 35,000 cells with a 48-bit read rotator. The narrower rotator removes about 3,100 selects and 1,536 registers, which leaves about 30,000.

.. list-table:: Plan's count of the top's own logic
   :header-rows: 1
   :widths: 46 27 27

   * - Structure
     - Two-input selects
     - Registers
   * - read rotator, 32 x 24 bits, with the half selects
     - 4,608
     - 1,536
   * - write rotator
     - about 9,200
     - 2,160
   * - output rotator, 32 x 8 bits
     - 1,280
     - 512
   * - output reader
     - about 2,200
     - 240
   * - port registers and coefficient sets
     -
     - about 1,500
   * - register block, control and repeaters
     - about 7,000 cells in all
     -

The trial synthesis of the top gives 30,826 cells, 14% under the ceiling. Hold at the macro inputs is met by the clock tree, not by a hold buffer on each macro input, which would add about 4,900 cells by the plan's count.

RTL freeze
----------

The RTL is frozen at the commit that brings this section. The tile outline is 90.288 x 90.18 um, the core sized at 60% of the tile's synthesized cell area with a 1.08 um margin. The die outline is 461.7 x 307.8 um with the north-east notch of 138.51 x 107.73 um cut out, and holds the two rows of four tiles with channels of 10 um at most. Both outlines are fixed from here on, and a later change to the logic is made as an ECO on the frozen database.

The first full pass through layout and sign-off called for one change of the RTL. The gate-level runs of sign-off start from random states and from all ones, and the bank wrappers' and frame sequencer's simulation checks read their own unreset flags at the first edge and stopped every run there. Those checks now wait for the first reset. The change lies outside synthesis, and the netlists are unchanged.

Closing the top called for two changes of the register block, rows L1 and L2 of the design review (section Changes after layout): a read register ahead of ``reg_rdata`` and a registered address decode. Neither changes a port, a latency or the tile. They were made in the RTL rather than as an ECO, because the top had not closed and is rebuilt from its RTL, and the tile's frozen database stays as it is.

Timing budget
-------------

The slow corner is SS at 0.63 V and 100 C, and the fast corner, for hold, is FF at 0.77 V. Sign-off applies 5% OCV to cells and nets at both corners, and 10% to the SRAM macros, which have a typical view only. Setup uncertainty is 28 ps and hold uncertainty 8 ps. The flop figures below are from the kit's Liberty for ``SDFHx1_ASAP7_75t_L`` at SS with a clock slew of 40 ps and a light load.

.. list-table:: Register-to-register budget at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -28
   * - setup time of the capturing flop
     - -30
   * - 5% derate on the clock paths below the common point, allowance
     - -10
   * - left for the launching flop, logic and wires at 5% derate
     - 873
   * - the same at nominal SS delay (divided by 1.05)
     - 831
   * - clock-to-output of the launching flop
     - -90
   * - logic and wires of one stage at nominal SS delay
     - about 740

The engine loop must fit within this budget in one clock. Its structure is given in Engine. At about 30 ps per LVT gate at SS it allows roughly 25 gate delays.

The SRAM macros have a typical view with a read access of 218 ps, a setup time of 50 ps and a hold time of 50 ps, and all figures that rest on them are estimates. With the 10% derate, a stage that starts at a macro output has about 600 ps of logic and wires left, and a stage that ends at a macro input about 720 ps. A flop at FF switches in about 40 ps, so a macro input fed straight from a flop needs about 25 ps more hold than the path gives. The macro clock pins are therefore taken from the tree at least that much earlier than the flops that feed them.

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1
   :widths: 30 25 20 25

   * - Ports
     - Outside
     - Inside at SS
     - Holds
   * - ``in_valid``, ``in_data``
     - 380 ps input delay
     - 533 ps
     - input wire and setup of the port register
   * - ``out_valid``, ``out_data``
     - 470 ps output delay
     - 443 ps
     - clock-to-output of the port register and output wire
   * - ``reg_*`` inputs, ``rst_n``
     - 500 ps input delay
     - 413 ps
     - input wire and setup of the port register
   * - ``reg_ack``, ``reg_rdata``
     - 500 ps output delay
     - 413 ps
     - clock-to-output of the port register and output wire
   * - ``scan_*``
     - 3 ns each way, mode ``shift``
     - 6,972 ps
     - the ``scan_en`` tree, first and last scan flops

The inside figure is the period less the outside delay and the setup uncertainty. The ports of the tile are registered on both sides of the channel, and each such path is shared between the levels as given in Implementation flow, section Tile constraints. Every port budget counts from the mean clock arrival at the port registers, and the tree holds every port register within 30 ps of that mean, which comes out of the inside figure. The minimum input and output delays are zero, so a port register that is clocked late needs that much more path delay at FF to meet hold. Drivers and loads of the ports are given in Interface, section Ports.

Power
-----

The supply is one VDD and one VSS, at 0.63 V at SS, 0.7 V at TT and 0.77 V at FF. The static drop is analysed at the typical corner with the power of the testbench's workload run. It may reach 2% of the supply on each rail, and the two levels share that limit because their drops add.

.. list-table:: Static drop per rail at 0.7 V
   :header-rows: 1

   * - Level
     - Share
     - Drop
   * - tile
     - 0.5%
     - 3.5 mV
   * - top
     - 1.5%
     - 10.5 mV
   * - block
     - 2%
     - 14 mV

Each clock pin of a bank is gated by that pin's own access (Architecture, section Bank clocks). The top then has two goals at the workload, which its sign-off configurations carry: at most 420 mW, and at most 1.1% of static drop on each rail, inside its share of 1.5%. With the bank clocks running in every cycle, the top of run M1 read 588.0 mW and 1.435% (sign-off run S14).

The chip feeds each rail from bumps on a 40 um grid, and the top's analysis takes those points on M9 as its sources. The top's mesh on M8 and M9 covers the whole block and reaches the tiles' M5 straps, which are their supply pins, through via stacks. The M8 straps cross each tile at a pitch of 20 um or less. The tile's own analysis is fed at those crossing points, so the drop along its M5 straps is counted in the tile's share. By the plan's estimate that drop is about 6.8 mV with feed points 40 um apart at about 10 mW per tile. It falls with the square of the spacing to about 1.7 mV at 20 um. The trial tile has 76% more cells than planned, and if its power grows in step the drop at 20 um is about 3.0 mV, close to the tile's share. The top's M8 straps cross each tile every 10.8 um (see Floorplan, section Power grid), which brings that estimate to about 0.9 mV.

The top's analysis must carry every load of the block. Each of the eight tiles draws its own power from the workload run, fed through its M8-to-M5 via stacks, and each SRAM macro draws its assumed power. An analysis in which any tile draws no current is invalid, whatever drop it reports.

.. list-table:: Loads of the top's analysis
   :header-rows: 1

   * - Load
     - Each
     - Count
     - Total
   * - input bank ``fakeregfile_64x64``
     - 1.5 mW
     - 32
     - 48 mW
   * - output bank ``fakeregfile_32x46``
     - 0.8 mW
     - 32
     - 25.6 mW
   * - tile
     - its own power from the workload run
     - 8
     -
   * - top's own cells
     - from the workload run
     -
     -

The grid itself is described in Floorplan, section Power grid.

Threshold voltages
------------------

Timing is closed with LVT cells and at most 25% SLVT in each partition. The partitions are the tile and the top's own logic. An ECO on the closed database then moves cells to RVT until at least 35% of the cells of every partition are RVT. SLVT stays within 25% and setup and hold stay met at SS and FF. The percentages count cells.

.. list-table:: Threshold voltage mix per partition
   :header-rows: 1

   * - Stage
     - LVT
     - SLVT
     - RVT
   * - timing closure
     - any share
     - 25% at most
     - any share
   * - after the ECO
     - any share
     - 25% at most
     - 35% at least

The engine loop gains little from RVT, so the swap draws on the paths with slack, such as the LMS counters, the coefficient sets, the register block, the port registers and the rotator stages with margin. The ECO leaves the frozen RTL and scripts as they are. A report of the mix per partition is delivered with the views.

Other chapters
--------------

- Interface: ports, register map, coefficient sets, LMS counters and reset as seen from outside.
- Engine: the tile, the engine pipeline and the loop.
- Input side: input banks, write aligner, rotators and the start delay D.
- Collector: output banks, output reader, register block and reset tree.
- Floorplan: outline, macros, power grid and clock plan.
- Implementation flow: the make targets, the stages and the tile's floorplan and constraints.
- Verification: the test plan.
- Integration notes: what the chip needs to place and connect the block.
- Design review: the plan's review findings and their fixes.
