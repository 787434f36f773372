Engine
======

The engine tile ``dfe_tile`` holds ``TILE_ENGINES`` engines, the active coefficient set with the constants derived from it, and the 24 LMS counters. Each engine decides the four lanes of one block at one position per clock. All engines of a tile start on the same ``in_start``, run in lockstep and share the active set, so the constants are formed once per tile. The arithmetic is defined in Specification, section Number formats. This chapter gives the structure that implements it and the timing seen at the tile's ports.

.. list-table:: Units of the tile
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``dfe_tile``
     - port registers, frame sequence, history flags, engine gate enable
   * - ``dfe_active_set``
     - active set, slicer constants and product tables
   * - ``dfe_engine``
     - clock gate and sample register of one engine, four lane slices, LMS contributions
   * - ``dfe_lane``
     - pre-sum, loop, error pipeline and decision register of one lane
   * - ``dfe_lms``
     - sums over the engines, 24 saturating counters, read select
   * - ``dfe_clock_gate``
     - wrapper of the ASAP7 integrated clock gate

Ports
-----

Clocks are counted in periods of ``clk``. An input driven in clock c is registered at the edge that ends clock c, and a register written at that edge shows its new value in clock c+1. Clock t0 is the clock in which ``in_start`` is high.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - test enable of every clock gate, not registered
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs, connected when the chains are stitched
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs, 0 in the RTL
   * - ``in_start``
     - in
     - 1
     - high for one clock t0, at least 81 clocks apart
   * - ``in_sample``
     - in
     - 24 x ``TILE_ENGINES``
     - engine e, lane l at bits 24e+6l to 24e+6l+5, position p in clock t0+p
   * - ``in_set``
     - in
     - 312
     - pending coefficient set, taken as the active set in clock t0
   * - ``in_lms_enable``
     - in
     - 1
     - counting enable
   * - ``in_lms_clear``
     - in
     - 1
     - one-clock pulse that clears the 24 counters
   * - ``in_lms_select``
     - in
     - 5
     - counter index k for ``out_lms_count``
   * - ``out_lms_count``
     - out
     - 24
     - counter k, 0 for an index of 24 to 31
   * - ``out_decision``
     - out
     - 8 x ``TILE_ENGINES``
     - engine e, lane l Gray code at bits 8e+2l and 8e+2l+1

The set bus holds coefficient k at bits 7k to 7k+6 in the order of Interface, section Register map, and level j = 4l+t of lane l (t = 0 to 2 the thresholds, t = 3 the target level) at bits 168+9j to 176+9j.

Every input is registered at the tile boundary and every output comes from a register. ``in_start`` also drives the enables of the clock gates of the active set and of the engines, which must open in clock t0 to take ``in_set`` and position 0. Its input budget therefore applies to those enable pins as well.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 34 8 58

   * - Figure
     - Value
     - Rule
   * - ``TILE_DECISION_LATENCY``
     - 4
     - ``out_decision`` shows position q (16 to 79) in clock t0+q+4. In other clocks it shows warm-up decisions or an undefined value.
   * - ``TILE_LMS_LATENCY``
     - 6
     - The count of position q (16 to 79) is made at the edge that ends clock t0+q+6, if ``in_lms_enable`` was high in clock t0+q+5.
   * - ``TILE_LMS_CLEAR_LATENCY``
     - 1
     - ``in_lms_clear`` high in clock c clears the counters at the edge that ends clock c+1, and a count due at that edge is lost. ``in_lms_enable`` in clock c decides the count at that same edge.
   * - ``TILE_LMS_READ_LATENCY``
     - 2
     - ``out_lms_count`` in clock c+2 is counter ``in_lms_select`` of clock c as it stands after the edge that ends clock c.
   * - ``TILE_RESET_LATENCY``
     - 1
     - ``rst_n`` low in clock c resets the tile at the edge that ends clock c+1. ``in_start`` in clock c is ignored if ``rst_n`` was low in clock c-1.

Pipeline
--------

Position q of a frame passes the engine in the clocks below. A lane slice forms the pre-sum P of a position in the clock before its loop clock, decides it in the loop clock and computes its error after the loop.

.. list-table:: Engine pipeline for position q
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Stage
     - Work
   * - t0+q
     - input
     - ``in_sample`` carries x[q] into the sample register of each engine.
   * - t0+q+1
     - pre-sum
     - P[q] from 4x[q], the lane's own d[q-2] and d[q-3] and the neighbors' d[q-2].
   * - t0+q+2
     - loop
     - d[q] from P[q] and the d[q-1] of the lane and its neighbors. s[q] and the product c1 d[q-1] are registered.
   * - t0+q+3
     - output
     - y[q] = sat9(s[q] - c1 d[q-1]) and the target A d[q] are registered. The Gray code of d[q] enters the output register.
   * - t0+q+4
     - error
     - The sign of e[q] = y[q] - A d[q] is registered. ``out_decision`` shows d[q].
   * - t0+q+5
     - sum
     - Each coefficient's contributions of all engines are added.
   * - t0+q+6
     - count
     - The counters are updated at the edge that ends this clock.

Before position 0 every decision counts as zero. The tile's history flags drop the c2 and n2 terms from the pre-sums of positions 0 and 1 and the c3 term from those of positions 0 to 2. The loop of position 0 takes its zero history from the constants, as described below.

The y and error stages take c1 d[q-1] and A d[q] from registers loaded in the loop and output clocks. A following frame can start 81 clocks after t0 and reloads the tables at the edge that ends clock t0+82 at the earliest, which is after the last read of position 79 (the target in clock t0+82). The last positions of a frame therefore keep their own coefficient set (Design review, R13).

Loop
----

The loop of one lane runs from the decision registers of the lane and its two neighbors back to the lane's own decision register in one clock.

1. The products -n1 v of each neighbor are selected by that neighbor's d[n-1] from a table of four entries.
2. P and the two selected products are added in carry-save form, which gives a sum and a carry vector of 12 bits.
3. Each of the twelve constants K = T + c1 v is subtracted from that pair by a second carry-save stage. The +1 of the two's complement enters the free bit 0 of the carry vector, and the sign of s - K comes from a parallel-prefix carry into bit 11.
4. The lane's own d[n-1] selects, for each threshold, the result of its candidate v.
5. The number of thresholds met is registered as the level index (0 for -3 to 3 for +3).

The decision is held twice. The binary level index feeds only the loop (its own selects and the neighbors' n1 selects). A Gray-coded copy feeds everything else: the pre-sum of the next position in its own lane and its neighbors, the error pipeline, the history and the output register. This keeps the load on the loop registers small. Lanes 0 and 3 receive tables of zeros for the neighbor they lack, so their unused terms disappear in synthesis.

s lies within -640 to 639 and is exact. sat9(z) meets a threshold T above -256 exactly when z does, because the clamping changes z only where z lies above 255 or below -256. The loop therefore compares the unsaturated s - c1 v with T, which is the same as comparing s with T + c1 v.

.. list-table:: Widths in the lane
   :header-rows: 1
   :widths: 40 12 48

   * - Quantity
     - Bits
     - Range
   * - P, y
     - 9
     - -256 to 255
   * - table product c v, -c v
     - 9
     - -192 to 192
   * - pre-sum before saturation
     - 11
     - -896 to 892
   * - s
     - 11
     - -640 to 639
   * - slicer constant K
     - 11
     - -447 to 447, or -1,024
   * - compare s - K
     - 12
     - -1,087 to 1,663
   * - target A v
     - 11
     - -768 to 768
   * - error e
     - 11
     - -1,024 to 1,023

Slicer constants
----------------

The active set is the register that takes ``in_set`` at the edge that ends clock t0. The tables of one lane hold, for each of the four levels v:

* the slicer constants K = T + c1 v for T0, T1 and T2 (twelve values),
* the products c1 v and A v,
* the negated products -c2 v, -c3 v, and -n1 v and -n2 v of each neighbor.

A threshold of -256 is always met, so its constants take -1,024, the lowest 11-bit value, which every s exceeds (Design review, R6). The tables are loaded twice. At the edge that ends clock t0+1 they take the constants of position 0, whose history is zero: every K is the bare threshold (or -1,024), and the c1 and n1 products are zero, so the select by d[-1] cannot change the result. At the edge that ends clock t0+2 they take the full values for position 1 onward. The c2, c3, n2 and A tables receive their full values at both edges. Between frames the tables hold their last values.

Error and LMS counters
----------------------

The sign of the error is registered as a two-bit value (-1, 0, +1). In the sum stage each engine forms, for each of the 24 coefficients of the set bus order, the product of the error sign of the coefficient's lane with the sign of the source decision (d[n-1], d[n-2], d[n-3] of the own lane for c1 to c3, d[n-1] and d[n-2] of the neighbor for n1 and n2). The sign of a decision is bit 1 of its Gray code. The tile adds the products of its engines into a 4-bit sum per coefficient, so a counter moves by at most 4 in a clock.

A counter is updated at an edge when its count stage holds a decided position (16 to 79) and counting is enabled, and it saturates at -8,388,608 and +8,388,607. A clear in the same clock as a count wins, and that count is lost. The read select takes counter ``in_lms_select`` into the output register one clock after the select is registered.

Clock gates
-----------

Every gate is an instance of ``dfe_clock_gate`` with ``scan_en`` as its test enable. An enable is the OR of every event that changes the registers behind the gate, including reset where the registers have one, and it is widened by the depth of the pipeline that the gate clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Gate
     - Registers
     - Open in
   * - engine, one per engine
     - sample register and every register of the lane slices
     - clock t0 (``in_start``) and every clock in which a position of a frame is in the pre-sum, loop, output or error stage, so clocks t0 to t0+83
   * - set
     - active set
     - clock t0 and reset
   * - constants
     - slicer constants and product tables
     - clocks t0+1 and t0+2
   * - LMS sum
     - per-coefficient sums
     - clocks in which a decided position is in the sum stage, t0+21 to t0+84
   * - LMS counter
     - the 24 counters
     - reset, a clear, and clocks in which a decided position is in the count stage while counting is enabled

With frames 81 or 82 clocks apart the engine window of one frame reaches into the next, so the engine gates close only while the input is idle.

Reset
-----

``rst_n`` passes one boundary register, and the tile's reset acts at the edge after it. The reset clears the frame sequence (start flags, position counter, stage flags), the counting enable and clear registers, the active set and the 24 counters. The sample register, the lane pipelines, the tables, the sums and the output registers have no reset, because no valid flag in front of them survives a reset. A frame in progress when the reset arrives is abandoned, and its remaining decisions and counts are not made. The first frame after reset loads its own tables, so nothing that the tables held before the reset reaches a decision.
