Interface
=========

Tutuila-DFE is seen from outside through four port groups on one clock: the sample input on the west edge, the decision output on the east edge, the register port on the south edge, and the scan ports. Everything that a testbench or a firmware driver needs to predict the outputs bit for bit is given here. The algorithm itself is defined in the specification, sections Number formats and Blocks and frames.

Clock edges are counted at the block's ports. An input is *accepted at edge a* when the block samples it at rising edge a of ``clk``. Every port except ``clk`` and ``scan_en`` is registered at the boundary.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 941 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - ``in_data`` holds 25 new symbols of every lane
   * - ``in_data``
     - in
     - 600
     - west
     - lane l at bits 150l to 150l+149, symbol s of the word at bits 150l+6s to 150l+6s+5, symbol 0 the oldest, 6-bit two's complement
   * - ``out_valid``
     - out
     - 1
     - east
     - ``out_data`` holds the next 25 decisions of every lane
   * - ``out_data``
     - out
     - 200
     - east
     - lane l at bits 50l to 50l+49, symbol s at bits 50l+2s and 50l+2s+1, Gray coded
   * - ``reg_req``
     - in
     - 1
     - south
     - register request, four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - south
     - register address (one 32-bit register per address)
   * - ``reg_wdata``
     - in
     - 32
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - request done
   * - ``reg_rdata``
     - out
     - 32
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and test enable of every clock gate, not registered
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

.. list-table:: Port timing in mode ``func`` (from the mean clock arrival at the port registers)
   :header-rows: 1

   * - Ports
     - Budget
     - Driver or load
   * - ``in_*``
     - input delay 380 ps
     - BUFx2_ASAP7_75t_L
   * - ``out_*``
     - output delay 470 ps
     - 10 fF
   * - ``reg_*``, ``rst_n``
     - input and output delay 500 ps
     - BUFx2_ASAP7_75t_L, 5 fF
   * - ``scan_*``
     - 3 ns each way, timed in mode ``shift``
     - BUFx2_ASAP7_75t_L, 5 fF

Sample input
------------

A word is accepted at every edge that samples ``in_valid`` high while the block is out of reset. There is no backpressure. Symbols are numbered from 0, the oldest symbol of the first word accepted after reset, and the count runs across any gaps in ``in_valid``. Before symbol 0 every sample is taken as zero, so the warm-up of the first block after reset sees zero samples.

The stream is cut into frames of 2,048 symbols per lane (32 blocks of 64 decided symbols). Frame F holds symbols 2048F to 2048F+2047. Its *last word* is the word that holds symbol 2048F+2047, and that word's acceptance edge is written a(F). Frame F is decided only after its last word is accepted, so a stream that stops inside a frame leaves that frame undecided until more input arrives. The block sustains 25 symbols per lane in every clock without limit.

Decision output
---------------

Output word k carries the decisions of symbols 25k to 25k+24 of every lane, in order, with no gaps and no repeats. ``out_valid`` is not a fixed delay of ``in_valid``, because a word is sent only when the whole frame that holds its last symbol has been decided, and at most one word leaves in each clock. Word k, whose last symbol 25k+24 lies in frame F, is sent at edge o(k) = max(o(k-1) + 1, a(F) + K\ :sub:`out`), where sent at edge e means that ``out_valid`` and ``out_data`` change at edge e. For the first word after reset the first term is left out. In steady state with continuous input the block sends 51,200 symbols per lane in every 2,048 clocks. The outputs are bit-exact to the reference model, block edges included. The Gray code is 00 for -3, 01 for -1, 11 for +1 and 10 for +3.

Register port
-------------

The register port uses a four-phase handshake, because both its ends are registered.

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds all of them until ``reg_ack`` is high.
2. The block executes the request exactly once and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high, and 0 at other times.
3. The requester lowers ``reg_req``. The block holds ``reg_ack`` high until it samples ``reg_req`` low, and then lowers it.
4. A new request starts only after ``reg_ack`` is sampled low.

A request is *accepted at edge c*, the first edge that samples ``reg_req`` high after ``reg_ack`` has fallen. Every request is acknowledged, including one to an unused address. ``reg_ack`` rises within the number of clocks given in Timing of sets and counters, the same for every address.

Register map
------------

Addresses count 32-bit registers. Coefficients and levels are written from the low bits of ``reg_wdata`` (7 bits for a coefficient, 9 for a level) and read back sign-extended to 32 bits. An unused address reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 60

   * - Address
     - Access
     - Reset
     - Contents
   * - 0x0000
     - R
     - 0x0DFE0020
     - identification, with the engine count (32) in bits 7 to 0
   * - 0x0001
     - R
     - 0
     - status: bit 0 is 1 while a committed set has not yet been loaded by a frame, bits 15 to 1 read 0, bits 31 to 16 count the frames started since reset (modulo 65,536)
   * - 0x0002
     - R/W
     - 0x00000001
     - control: bit 0 enables the LMS counters, bits 31 to 1 read 0 and ignore writes
   * - 0x0003
     - W
     -
     - commit: a write of any value copies the shadow set into the pending set. Reads 0.
   * - 0x0004
     - W
     -
     - LMS clear: a write clears the 24 counters of every tile t whose bit t of ``reg_wdata`` is 1. Reads 0.
   * - 0x0100 + 8l + j
     - R/W
     - 0
     - shadow coefficient j of lane l (l = 0 to 3): j = 0, 1, 2 are c1, c2, c3; j = 3, 4 are n1, n2 of lane l-1; j = 5, 6 are n1, n2 of lane l+1. The entries of a neighbor that does not exist (j = 3, 4 for lane 0, j = 5, 6 for lane 3) and j = 7 are unused.
   * - 0x0120 + 4l + t
     - R/W
     - 0
     - shadow level of lane l: t = 0, 1, 2 are the thresholds T0, T1, T2, t = 3 is the target level A
   * - 0x0200 + 32t + k
     - R
     - 0
     - LMS counter k (k = 0 to 23) of tile t (t = 0 to 7), 24-bit signed, sign-extended. k = 24 to 31 are unused.

The 24 coefficients are numbered k = 0 to 23 in this order: lane 0 c1, c2, c3, n1 and n2 of lane 1; lane 1 c1, c2, c3, n1 and n2 of lane 0, n1 and n2 of lane 2; lane 2 c1, c2, c3, n1 and n2 of lane 1, n1 and n2 of lane 3; lane 3 c1, c2, c3, n1 and n2 of lane 2. LMS counter k belongs to coefficient k.

Coefficient sets
----------------

There are three copies of the coefficients, thresholds and target levels. Register writes change the *shadow set*. A commit copies the shadow set into the *pending set* and is acknowledged at once, whatever the input is doing. Each frame loads the pending set as its *active set* when it starts, and uses it for all its blocks. So frame F uses the shadow set as it stood at the last commit accepted at or before edge a(F) + K\ :sub:`commit`, or the reset values when no commit came before that edge. Two commits close together are both executed, and a frame uses the later one if both lie before its edge. The status bit 0 rises with a commit and falls when a frame loads the pending set. A read of the status register accepted at edge c counts exactly the frames with a(F) + K\ :sub:`status` ≤ c, and shows bit 0 set exactly when the last commit accepted before edge c has not been loaded by one of those frames. After reset the shadow, pending and active sets are all zero.

A reading of the shadow registers is never affected by commits or frames.

LMS counters
------------

Each tile keeps one counter for each coefficient, summed over the four blocks that the tile decides in a frame. Block b (b = 0 to 31) of a frame is decided by engine b, which is engine b mod 4 of tile floor(b / 4). For every decided symbol n of a lane l, while the control bit is 1, the counter of each coefficient of lane l adds sign(e[n]) times sign(d_src[n-j]), where src and j are the source lane and delay of the coefficient (c1, c2, c3: lane l, delays 1, 2, 3; n1, n2: the neighbor's lane, delays 1, 2) and e[n] = y[n] - A d[n] is the error against the target level, computed without saturation. The sign of 0 is 0. The counters are 24-bit signed and saturate at -8,388,608 and +8,388,607.

Symbol 2048F + 64b + i (i = 0 to 63) of frame F is *counted at edge* a(F) + K\ :sub:`count` + 16 + i. A clear accepted at edge c removes every count made at or before edge c + K\ :sub:`clear` and none made after it. A write of the control bit accepted at edge c applies to counts made after edge c + K\ :sub:`clear`. A read of a counter accepted at edge c returns a value that holds every count made at or before edge c + K\ :sub:`read` and none made after it.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least the minimum reset length in Timing of sets and counters. A reset returns the control register to its reset value, so counting is enabled, and clears every other control register of the block: the word and frame counters, the engines, the register port, the three coefficient sets and the LMS counters. The SRAM banks are not cleared, and nothing that was in them before reset reaches the outputs.

While ``rst_n`` is sampled low, ``in_valid`` words are dropped and ``reg_req`` is ignored. At the first edge that samples ``rst_n`` low the outputs still change as in normal operation. From the second edge that samples ``rst_n`` low until the end of the reset, ``out_valid`` and ``reg_ack`` are low. The first edge that samples ``rst_n`` high is the first edge of normal operation: a word accepted at that edge holds symbols 0 to 24, and a request accepted at that edge is executed. A request still high at that edge is executed, also one whose ``reg_ack`` was seen before the reset, so a requester that has seen ``reg_ack`` must have ``reg_req`` low at that edge. Words and frames that were in progress when the reset began are lost.

Timing of sets and counters
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Meaning
   * - K\ :sub:`commit`
     - 5
     - last edge at which a commit still applies to frame F, counted from a(F)
   * - K\ :sub:`count`
     - 14
     - edge of the count of the first decided symbol of a frame, counted from a(F)
   * - K\ :sub:`clear`
     - 4
     - delay from a clear or control write to the counters
   * - K\ :sub:`read`
     - 3
     - last edge whose counts a counter read holds, counted from its accepting edge
   * - K\ :sub:`status`
     - 4
     - first accepting edge of a status read that counts frame F, counted from a(F)
   * - K\ :sub:`out`
     - 96
     - earliest edge at which a word ending in frame F is sent, counted from a(F)
   * - acknowledgment
     - 6
     - clocks from the accepting edge of a request to the edge that raises ``reg_ack``
   * - minimum reset length
     - 3
     - consecutive edges that must sample ``rst_n`` low

The derivations are given in the chapter Collector.

Scan
----

In mode ``shift`` ``scan_en`` is held at 1 and the clock runs at 10 ns. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Each passes through exactly one chain of one tile and a share of the top's own registers. In mode ``func`` ``scan_en`` is 0 and ``scan_out`` carries no defined value.
