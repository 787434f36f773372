Verification
============

The block is verified at the top level by the self-checking testbench ``dfe_tb`` in tb/dfe_tb.sv, which compares ``dfe_top`` with the reference model in model/dfe_model.sv. Both are written from the Specification (sections Number formats and Blocks and frames) and from Interface, and neither depends on how the RTL is built. The testbench reaches the design only through its ports, reads and writes no files and uses no DPI. It is built with Verilator (``--binary --timing``), and each run is one entry of the bench's plusargs in design.json. Sign-off runs the list on the RTL and on the netlists with ``signoff run signoff/dfe_top.toml --only design,bench`` and the gate-level checks. The coverage check (90% of lines and branches) runs in CI at both levels, and the top's last sign-off run read 99.6% of lines and 99.1% of branches.

A run passes when its last line is ``BENCH PASS``. Every mismatch prints a line that starts with ``BENCH FAIL`` and gives the edge, and for a decision also the word, lane, symbol, frame, block and position with the expected and received Gray codes. A run stops after ten such lines.

Reference model
---------------

The package ``dfe_model_pkg`` holds the class ``dfe_model``. The testbench steps it at every rising edge with the word and the register request that the block accepts at that edge, or resets it at an edge that samples ``rst_n`` low. From these it predicts every output word with the edge at which it must be sent, and the value of every register read.

The model follows the definitions directly. A frame is decided once edge a(F) + K\ :sub:`commit` has passed, with the pending set as it stood at that edge. Every block starts from zero history, samples before symbol 0 are zero, and P and y are clamped and nothing else. The error is formed without saturation, and the four engines of a tile add their contributions to a counter at the edge given by K\ :sub:`count`, after which the sum is clamped to 24 bits. Clears and control writes take effect after K\ :sub:`clear`, a counter read returns the value after edge c + K\ :sub:`read`, and a status read follows the rule of Interface, section Coefficient sets, with K\ :sub:`status`.

The timing figures are localparams at the top of the package and must equal those of Interface, section Timing of sets and counters. The acknowledgment delay and the minimum reset length are kept there too. The function ``self_check`` holds five symbols with their expected results written out as constants, covering the clamp of P, a sum s beyond 9 bits, a threshold of -256 met only through the clamp of y, thresholds out of order and the Gray code. Every run calls it first and fails if the model disagrees.

Testbench
---------

The clock period comes from ``+period_ns``. The bench changes its inputs at the falling edge and samples the outputs at the falling edge, so neither side races the rising edge. The model takes its inputs from the bench's own drives, never from the design. Every run begins with ``rst_n`` low, and no output is judged before the first reset has acted, because gate-level runs start from a random state.

.. list-table:: Checks made in every run
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - output words
     - Every word equals the model's and is sent at exactly edge o(k). A word that is late, early or not expected fails.
   * - end of stream
     - After the input stops, every expected word arrives and no other word follows in 300 clocks.
   * - register reads
     - Every read returns exactly the model's value, counters and status included.
   * - handshake
     - ``reg_ack`` rises only for an accepted request and always the acknowledgment delay after it. ``reg_rdata`` holds while ``reg_ack`` is high. ``reg_ack`` falls only after ``reg_req`` has been sampled low, and within the acknowledgment delay.
   * - ``reg_rdata``
     - It is 0 while ``reg_ack`` is low and during the acknowledgment of a write.
   * - reset
     - ``out_valid`` and ``reg_ack`` are low from the second edge that samples ``rst_n`` low to the end of the reset. Outputs of the first low edge are not judged.
   * - watchdog
     - Each run fails after a fixed number of clocks, well above its normal length.

Requests are raised at the falling edge after ``reg_ack`` is seen low, so back-to-back requests are as close as the handshake allows. Between requests the address, data and direction lines carry random values. Words that are not valid carry random samples.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 17 43 22 18

   * - Run
     - Drives
     - Checks in particular
     - Findings
   * - ``test=workload``, seed 1
     - Continuous input for about 50 frames from a PAM4 source with postcursors and crosstalk that match a fixed set of nonzero coefficients. Status and counter reads every 150 clocks.
     - ``FIGURE lane_symbols_per_clock``, every block against the model
     - R1, R14
   * - ``test=gaps``, seeds 2 and 11
     - Random single-clock gaps, bursts, single-word pulses, a stop 37 words into a frame with two commits while idle, a stop at a frame end.
     - frames held until their last word, output timing after gaps
     - R3
   * - ``test=commits``, seed 3
     - Two commits back to back with the input idle. Commits at offsets -3 to +3, -40 and +25 from a(F) + K\ :sub:`commit`. Status reads at a(F) + K\ :sub:`status` and one edge before it. Two commits before one frame edge, and two on either side of it. A commit while a frame is stopped halfway.
     - the set of every frame, status, all 192 counters at rest
     - R3, R13
   * - ``test=lms``, seed 4
     - A clear with a random tile mask at every position from -6 to 86 of a frame, against the count of position 16 + i at a(F) + K\ :sub:`count` + 16 + i. Counting turned off and on again within a frame and across frame edges.
     - counters during traffic and at rest, with counting off
     - R4
   * - ``test=reset``, seeds 5 and 12
     - Resets of the minimum length from the power-up state, during a read, between a commit and the frame that loads it, just after the last word of a frame, and in every clock of a register transfer. A request and a word at the first edge after each reset.
     - the first block after each reset, counter and shadow reads at the first edge
     - R2, R4, R9
   * - ``test=registers``, seed 6
     - Every address of the map read at its reset value and after writes with junk in the upper bits. 32 unused addresses, writes to read-only registers, requests back to back and with gaps.
     - read values, handshake
     - R9
   * - ``test=limits``, seed 7
     - Extreme samples with twelve sets: thresholds of -256 and 255, the clamp of P with c1 d[n-1] taking y below -256, all thresholds at -256 or 255, s beyond 9 bits, five sets that hold s far from the slicer constants, and random extreme sets.
     - decisions, all counters at rest, tallies of each clamp and of each far compare
     - R6
   * - ``test=random``, seeds 8 to 10
     - Random sets, random gaps, commits, clears, control writes and reads, and one reset.
     - everything above
     - R1, R2, R13

The limits run prints how often each clamp was reached in decided symbols and fails if one never was. The lms run fails unless a clear has landed on each of the 93 positions.

Sets 5 to 9 of the limits run (counted from 0) hold lanes 1 and 2 where P and both neighbor terms have one sign and s lies 1024 or more from the slicer constant T + c1 d[n-1], so that the engine's compare of s with the constant is decided in the top bits of its width. In set 5 every decision is +3, with c1, c2 and both n1 at -64, samples from 0 to 31 and thresholds from -255 to -240, which gives s up to 637 against constants down to -447. Sets 6 to 8 place a threshold of -256 in each slot in turn, whose constant is the lowest of the compare, and thresholds of 40 and 90 in the other two slots, so that the previous decision of each lane takes the values -1, +1 and +3 with small positive sums. Set 9 mirrors set 5 with samples from -32 to -1, decisions of -3 and thresholds from 240 to 255. The run prints these cases for each lane, threshold slot and previous decision, and fails if a case that the definition can reach was never reached (a threshold of -256 never follows a decision of -3).

These sets answer a survivor of the mutation check, the initial propagate of bit 10 held at 1 in the carry prefix of one of the twelve compares of lane 1 (threshold slot 1, previous decision +1). That fault changes a decision only when s exceeds the constant by 1024 or more with P and both neighbor terms at or above zero, and no earlier run reached that case in the compare concerned. Set 6 exposes it within a few frames. The fault cannot show on the negative side, which set 9 still drives so that the compare is exercised near both ends of its range.

Each timing figure of Interface is pinned by the runs. A model with any one of K\ :sub:`commit`, K\ :sub:`count`, K\ :sub:`clear`, K\ :sub:`read`, K\ :sub:`status` or K\ :sub:`out` changed by one clock in either direction fails at least one run.

Throughput
----------

The workload run counts the words sent in a window of 2,048 clocks that starts 2,048 clocks after the first word, and prints ``FIGURE lane_symbols_per_clock`` as 25 times that count divided by 2,048. It fails below 25. The window starts late because the output reader's lag settles only after the first 25 frames (finding R14). This run also gives the switching activity for the power analysis.

Long run
--------

``+test=saturation`` sets every threshold to -256, so that every decision is +3, and target levels that make every error of lanes 0 and 1 positive and of lanes 2 and 3 negative. Every counter then moves by four in each decided position, and with continuous input the counters of lanes 0 and 1 reach +8,388,607 and those of lanes 2 and 3 reach -8,388,608 after about 2.7 million clocks. The run goes on for 65,540 frames so that the frame count of the status register wraps, reads the counters and the status at rest, and fails if a counter has not reached its limit. It takes about 5.4 million clocks, so it is not in the list of runs. ``make saturation`` builds the testbench and runs it with seed 13 (Own simulations, section Long run), and it is to be run after a change to the counters or the register block. On the RTL at commit 7b27976 it passed in 5,405,209 clocks, and the build and the run took about 70 minutes together.

Known gaps
----------

- Counter saturation and the wrap of the frame count are covered only by the long run (``make saturation``), which the sign-off command and CI do not run.
- Verilator simulates two states, so unknown values after reset are left to the four-state Icarus runs of Own simulations, which start from an all-unknown state once and cover no reset in mid-traffic. Icarus takes an unknown ``if`` condition as false, so a register whose reset is missing can still pass there when a later input sets it. The random start state in RTL runs is the state left by traffic, and the power-up state is random only in the gate-level runs.
- The bench holds ``scan_en`` and ``scan_in`` at 0 and does not check ``scan_out``. Shifting is simulated on the final netlists in Own simulations, in two states with copies of the kit's cell models that drive flop outputs in the nonblocking region.
- Only ``TILE_ENGINES`` = 4 is simulated.
- Resets are applied at the minimum length and longer. A shorter reset is outside the specification and is not tried.
- Interface does not say what ``reg_rdata`` carries while a write is acknowledged. The bench expects 0.
- The bank models' own checks for a write over a word that has not been read (finding R5) are part of the macro models, not of the testbench.
- Three mutants of the tile survive the mutation check, which passes with them. Each changes only the enable of the engines' clock gate (``engine_enable`` stuck at 1, ``in_start | presum_active`` stuck at 1, and the reset value of ``output_active`` inverted, which opens the gate one clock longer). The registers behind the gate load only under their own conditions, so no port changes and no test at the ports can see them. They show only in power.

  The module ``dfe_gate_check`` in tb/dfe_gate_check.sv checks these enables from inside the tile. It is bound into every ``dfe_tile`` and compares the enable of each engine's gate at every falling edge with the window of Engine, section Clock gates. The enable must be high in the clock in which ``in_start`` is high and in the 83 clocks after it, until position 79 has left the error stage, and low in every other clock. This includes the clocks of a reset, because the registers behind the gate have no reset. A reset ends the window at the edge at which it acts, and the check starts at the edge at which the first reset acts. Each of the three mutants, applied as a patch to a copy of the RTL, failed the check in the first clock checked (the second in three runs of an earlier build of the check), and a copy whose gate stays open one clock past the window fails it as well. Because the check reaches inside the design, which the sign-off bench must not do (item ``bench/inside`` of the design check), it is not one of the bench's files, and the mutation check still counts the three mutants as survivors. It is run by ``make gate-check`` and in CI, with the files of ``dfe_top`` and of the bench and the kit's model of ``ICGx1_ASAP7_75t_R``, and every run of the list passes with it. Its self-test is run by ``make gate-check-selftest`` (Own simulations, section Engine clock gate check).
- A bank clock gate that stays open, or opens in a clock without an access, changes no port, so neither the bench nor the mutation check can see it. The bank gate check (Own simulations, section Bank clock gate check) compares every bank clock pin with its access in every clock of every run, on the RTL only, and its self-test opens one gate and keeps another shut. A gate that stays shut while its access is high also breaks the bank's data and fails the bench.
- The read/write collision checks of the banks stand in the bank wrappers and so run in RTL simulations only. The directed cases of ``make collision-cases`` drive each wrapper into a collision.
- The top's static drop analysis must carry each tile's own power from the workload run at its M8-to-M5 via stacks, and an analysis with a tile at zero current is invalid (Specification, section Power). The top's drop was first measured in sign-off run S4 on run P10, at 9.20% on VSS and 8.99% on VDD, against the top's 1.5% (see runs/index.rst).
