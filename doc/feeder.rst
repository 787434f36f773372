Input side
==========

The input side of ``dfe_top`` turns the sample stream into blocks. It registers ``in_valid`` and ``in_data`` at the west edge, writes every input word into the 32 input banks as two-symbol words, and reads the banks back so that every engine receives the 80 samples of its block at one position per clock. All of it is in ``dfe_feeder`` and its units.

.. list-table:: Units
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``dfe_feeder``
     - the input side, wiring of the units and the 32 banks
   * - ``dfe_write_aligner``
     - port registers of ``in_valid`` and ``in_data``, frame position counters, pairing of symbols and placement of the words of a row crossing
   * - ``dfe_write_rotator``
     - rotation of the two-symbol words onto the banks, in two register stages
   * - ``dfe_ram_in``
     - wrapper of one ``fakeregfile_64x64`` macro
   * - ``dfe_frame_sequencer``
     - start delay, position counter, bank read addresses, rotator controls, ``tile_start`` and ``frame_start``
   * - ``dfe_read_rotator``
     - selection of one symbol time per bank and rotation onto the engines, in two register stages
   * - ``dfe_rotate_stage``
     - one four-way stage of a rotator

.. list-table:: Ports of ``dfe_feeder``
   :header-rows: 1
   :widths: 18 6 12 64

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
     - output of the port register of ``rst_n`` in the reset tree
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``in_valid``, ``in_data``
     - in
     - 1, 600
     - top-level ports, registered here
   * - ``tile_start``
     - out
     - 8
     - one copy per tile, high for one clock when the tiles see position 0
   * - ``tile_sample``
     - out
     - 8 x 96
     - samples of the four engines of each tile, engine e and lane l at bits 24e + 6l to 24e + 6l + 5
   * - ``frame_start``
     - out
     - 1
     - one-clock pulse in the clock in which ``tile_start`` is high

Bank mapping
------------

A frame is a matrix of 32 rows and 32 columns of two-symbol words. Row r holds the 64 decided symbols of block r, and column c holds its symbols 2c and 2c + 1. Frame word w (w = 0 to 1,023) lies in row w div 32 and column w mod 32. It is stored in bank (r + c) mod 32 at address 32p + c, where p is the frame parity (frame F has parity F mod 2). The banks therefore hold exactly two frames.

A bank word carries two symbol times of all four lanes. Symbol time 0 (the older symbol) is in bits 23 to 0 and symbol time 1 in bits 47 to 24, with lane l at bits 6l to 6l + 5 of each. Bits 63 to 48 are masked off on every write and never used.

Block r of a frame is decided by engine r. At position p all engines read the same column. Engine e reads column (p - 16) div 2 of row e for the decided positions 16 to 79, and column 24 + p div 2 of row e - 1 for the warm-up positions 0 to 15, so it finds its samples in bank e + k with

* k = 23 + p div 2 during the warm-up,
* k = p div 2 - 8 from position 16 on.

The warm-up of engine 0 is the end of row 31 of the previous frame. During the warm-up the bank that serves engine 0, 23 + p div 2, is therefore read at the other parity, while every other bank reads the current one. The banks are not cleared by reset, so in the first frame after reset engine 0 receives zero samples for its warm-up. A flag set by reset and cleared after the first warm-up selects this.

Write aligner
-------------

The port registers sample ``in_valid`` and ``in_data`` at every edge and carry no reset. A word is accepted when the ``in_valid`` register and the port reset register are both high, so a word presented at the first edge that samples ``rst_n`` high is accepted as symbols 0 to 24.

Symbols are counted from the first word accepted after reset, across any gaps. Four registers hold the position of the next word: the column and row of its first two-symbol word, the frame parity, and whether the count is odd. When the count is odd, the last symbol of the previous word is held and the new word completes it, so the word yields 13 two-symbol words. When it is even, the word yields 12 and its last symbol is held. A bank number and a rotation amount are kept as registers beside the position, so that the rotator controls come straight from flip-flops.

The two-symbol words of an input word go to consecutive banks up to column 31 of the row. Column 0 of the next row lies one bank further on (E - 31 banks with E engines), so the words after a row crossing are placed one slot later. The aligner builds a vector of 16 slots in which slot j goes to bank (b + j) mod 32, where b is the bank of the first word. Each half of a slot takes its symbol from one of four places in the input word, depending on the parity of the count and on the side of the crossing, through one four-way select. Each slot carries a valid bit, its address (the parity, flipped after a crossing out of row 31, and the column) and a bit that tells which bank of its pair it goes to.

The frame is complete when the word that holds column 31 of row 31 is accepted. This edge is a(F) in the interface specification, and the aligner reports it to the frame sequencer in the same clock.

Write rotator
-------------

At most 14 slots of the vector are used, so a rotation over 16 slots suffices if slot s feeds both bank s and bank s + 16. The slot's data and address go to both banks and only the write enable differs. The two banks of a pair should face the same pin channel.

The rotation is split in two stages, each a four-way AND-OR select with decoded controls. Steps of one slot are taken in the clock of the aligner and registered at the west end of the bank field. Steps of four slots are taken in the next clock across the field and registered at the banks. The output register holds the address and data per slot and one write enable per bank, and it drives the macro pins directly. The macro writes at the following edge.

With 40 engines the gap at a row crossing is 9 banks and the slot vector has 22 entries. The pairing then no longer fits, so the rotator uses 40 slots, one per bank, with a third stage of steps of 16 slots.

Frame sequencer
---------------

The sequencer starts frame F a fixed delay after a(F), so that ``tile_start`` is high in clock a(F) + ``FEEDER_START_LATENCY``. A delay line carries the frame-complete pulse to a position counter, which holds position p four clocks before the tiles see it. From the counter the sequencer derives, for every position, the bank read enable (even positions only), the column, the parity of each bank and the rotation k. These pass through a control pipeline that keeps them in step with the samples.

Only banks 23 to 30 can serve engine 0 during the warm-up. Each of them has its own parity register. The other 24 banks share one.

The sequencer's frame parity starts at 0 after reset and changes after position 79 of every frame. The warm-up flag of engine 0 is set by reset and cleared after position 15 of the first frame.

Read rotator
------------

Each bank is read once every two clocks, and the word read stays on the macro output for both of its positions. In the clock of the read, every bank word passes through one AND-OR select that chooses the symbol time and a step of 0 or 16 banks at once, and then through the steps of one bank. The result is registered (768 flip-flops). In the next clock the steps of four banks follow, and the output register takes the samples of every engine. The output register drives the tile pins directly. In the first frame after reset it loads zero for engine 0 during the warm-up. With 40 engines the first select has six ways, for steps of 0, 16 and 32 banks.

Pipeline
--------

.. list-table:: Write pipeline, for a word accepted at edge a
   :header-rows: 1
   :widths: 20 80

   * - Edge or clock
     - Step
   * - edge a
     - port registers load the word
   * - clock a
     - pairing, row crossing, steps of one slot
   * - edge a + 1
     - middle register of the write rotator
   * - clock a + 1
     - steps of four slots
   * - edge a + 2
     - output register at the banks
   * - edge a + 3
     - the macro writes

.. list-table:: Read pipeline, for position p of a frame whose tiles see position 0 in clock t0
   :header-rows: 1
   :widths: 20 80

   * - Edge or clock
     - Step
   * - clock t0 + p - 4
     - position counter holds p
   * - edge t0 + p - 3
     - read enable, column and parity registers
   * - edge t0 + p - 2
     - the macro reads (even p), or holds the word read at edge t0 + p - 3 (odd p)
   * - clock t0 + p - 2
     - symbol time, steps of 16 and of one bank
   * - edge t0 + p - 1
     - middle register of the read rotator
   * - clock t0 + p - 1
     - steps of four banks
   * - edge t0 + p
     - output register, seen by the tiles in clock t0 + p

The write depth W, from the acceptance edge to the macro write, is 3 clocks. The read depth R, from the macro read to the output register, is 2 clocks.

Start delay
-----------

The start delay D is the number of clocks from a(F) to the clock in which the tiles see position 0 of frame F. It is ``FEEDER_START_LATENCY`` and it is 7.

Frame F must read every word of a column before frame F + 2 writes it. The tightest word is column 31 of row 0. Frame F reads column c at position 16 + 2c, at edge a(F) + D + 16 + 2c - R. Frame F + 2 writes row 0, column c when the word holding its symbol 2c + 1 has been accepted, W clocks later. That symbol lies 2 + 2c + 64E symbols after the last symbol of frame F. If the last symbol of frame F sits at position o (0 to 24) of its word, the word holding the later symbol is accepted at least floor((o + 64E + 2 + 2c) / 25) clocks after a(F), and exactly then when the input is continuous. Gaps in ``in_valid`` only delay the write. The read must come at an earlier edge than the write:

    D + 16 + 2c - R < W + floor((o + 64E + 2 + 2c) / 25)

The left side grows by two clocks per column and the right side by far less, so c = 31 gives the bound.

Word boundaries lie at multiples of 25 symbols from reset, so o depends only on the frame number. With 32 engines a frame is 2,048 symbols, o = (23F + 22) mod 25 takes every value, and for o of 12 or less the right side is W + 84. Hence D ≤ W + R + 5, which is 10 with this pipeline. With 40 engines a frame is 2,560 symbols and o = (10F + 9) mod 25 is one of 4, 9, 14, 19 and 24. The right side is then W + 105 for every frame, so D ≤ W + R + 26, which would be 31.

The first read of a frame must also follow the writes that it reads. At position 0 engine 31 reads row 30, column 24, which lies 78 symbols before the last symbol of the frame and so was accepted at least 3 clocks before a(F). This gives D ≥ W + R - 2, which is 3 for either engine count. The sequencer itself needs D ≥ 5, because the position counter runs four clocks ahead of the tile pins.

.. list-table:: Start delay
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 32 engines
     - 40 engines
   * - lower bound (W + R - 2)
     - 3
     - 3
   * - upper bound
     - 10 (W + R + 5)
     - 31 (W + R + 26)
   * - D = ``FEEDER_START_LATENCY``
     - 7
     - 7

The value 7 leaves 4 clocks below and 3 clocks above it with 32 engines, so either rotator can gain a register stage without a change of D.

Successive frames end at least 81 clocks apart, because 2,048 symbols span at least 81 word boundaries. With D fixed, ``tile_start`` comes at least 81 clocks apart, which the tiles need for 80 positions and the clock in which they load the coefficient set. With continuous input the spacing is 81 or 82 clocks (102 or 103 with 40 engines), and gaps in ``in_valid`` only lengthen it.

Reset
-----

``rst_n`` of the feeder is the port register of the reset tree, so it goes low at the first edge that samples the pin low. The position registers of the aligner, the write valid bits and write enables, the sequencer and the ``tile_start`` and ``frame_start`` registers are reset by it. A frame that was running stops, and ``tile_start`` is low from the second edge that samples ``rst_n`` low. Writes of words accepted before the reset still reach the banks at the first two edges of the reset, which is harmless because those words are never read. One clock of reset clears the input side, so it adds nothing to the minimum reset length of the interface specification.

The data registers of the rotators carry no reset. Their clock gates open only when a valid word or position is loaded, so reset has nothing to clear there.

Clock gates
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Register group
     - Enable
   * - write rotator, middle
     - a word accepted
   * - write rotator, output
     - any valid slot in the middle register
   * - read rotator, middle
     - a position in the first read stage
   * - read rotator, output
     - a position in the last read stage

The test enable of every gate is ``scan_en``.

Checks
------

The wrapper ``dfe_ram_in`` counts, for every word, the reads still due since its last write: two for columns 24 to 31, which are read by their own block and by the warm-up of the next one, and one for the rest. A write to a word with a read still due fails an assertion. The count is cleared by reset, so words left over from a reset never trip it. The macro model flags a read and a write of the same word at one edge.

Size
----

A trial synthesis of ``dfe_feeder`` with Yosys and ABC against the LVT SS libraries, with the macros as black boxes, gives 15,887 cells besides the 32 macros, of which 4,027 are flip-flops and 4 are clock gates.

.. list-table:: Cells by unit
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flip-flops
   * - write aligner
     - 2,457
     - 646
   * - write rotator
     - 6,411
     - 1,794
   * - frame sequencer
     - 170
     - 51
   * - read rotator
     - about 6,850
     - 1,536
