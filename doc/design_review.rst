Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits and mode changes, and budgets. A second set of cases came later from a reading of the plan and the requirements, with nothing run. Each row gives the failing case, its severity, the fix now in the design or the reason for none, and the test or run that covers it. Test names are runs of the top-level testbench (see Verification); run names are entries of the run table in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 32 engines, engine 0 of frame 1 read its warm-up from its own frame's row 31 instead of row 31 of frame 0.
     - serious
     - During the warm-up the one bank that serves engine 0 reads the previous frame's parity.
     - ``test=workload``, every block of every frame compared with the model
   * - R2
     - The first frame after reset warmed up from banks that hold pre-reset data.
     - serious
     - A flag set by reset forces engine 0's warm-up samples to zero until the first frame starts.
     - ``test=reset``, from a random start state and in mid-traffic
   * - R3
     - A second commit waited for a frame to apply the first, so with input idle the register port deadlocked.
     - serious
     - A commit is acknowledged at once and replaces a pending set that no frame has loaded.
     - ``test=commits``, commits with input idle and two commits close together
   * - R4
     - Clock gates that open only in their activity window kept synchronous reset, clears and the pipeline tails from their registers.
     - serious
     - Each gate's enable is the OR of reset, register writes and clears, and the activity window widened by the pipeline depth.
     - ``test=lms`` (clear at every position, reads after reset), four-state simulation after reset
   * - R5
     - With 40 engines the start-delay bound and the write rotator's row offset were wrong.
     - serious
     - Both derived for the engine count in use (32) and stated for 40; the bank models flag a write to a word that has not been read.
     - every run, through the bank model assertions
   * - R6
     - A threshold of -256 was sliced differently from the definition when y saturated.
     - serious
     - A threshold of -256 is always met, and its constants take the lowest value of the comparison width.
     - ``test=limits``
   * - R7
     - The top's own logic was about twice the 18,000-cell estimate.
     - serious
     - The read rotator carries one symbol time per bank, the rotators are barrel structures, and macro hold is met by early clock taps.
     - trial synthesis of both levels
   * - R8
     - The first die did not hold the macros with their pin channels.
     - serious
     - The input logic moved to the north band and the die was enlarged.
     - trial floorplan and placement of the top
   * - R9
     - A request held until its acknowledgment was seen twice through the registered ends.
     - minor
     - Four-phase handshake.
     - ``test=registers``
   * - R10
     - A registered ``scan_en`` would toggle during shifting.
     - minor
     - ``scan_en`` is not registered and is timed at 10 ns.
     - scan shift simulation (later round)
   * - R11
     - Port registers on three edges must share one clock arrival.
     - minor
     - The clock plan balances all port registers as one group.
     - sign-off clock check (later round)
   * - R12
     - The drop along the tile's M5 straps was counted at neither level.
     - minor
     - M8 crosses each tile at 20 um or less and the tile's analysis is fed at those crossings.
     - sign-off drop check (later round)
   * - R13
     - The error sign of the last positions of a frame could use the next frame's c1 and target level.
     - minor
     - The pipeline after the loop carries c1 d[n-1] and the target level with the data.
     - ``test=commits``, commits in the gap between frames, with the LMS counters compared
   * - R14
     - An early throughput window read 24.99 symbols per lane per clock.
     - minor
     - The window starts after the output has run for 2,048 clocks.
     - ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top's drop analysis had no load for the eight tiles, so both levels could pass while the real drop exceeded 2%.
     - serious
     - The top's analysis carries each tile's power from the workload run at its via stacks, and fails on a tile with no current.
     - sign-off drop check (later round)
   * - S2
     - The plan both accepted and dropped a word sampled at the first edge after reset, which moves every block boundary.
     - serious
     - A word sampled at the first edge with ``rst_n`` high is symbol 0 to 24, and the reset release travels ahead of the data.
     - ``test=reset``, input word in the first clock after reset
   * - S3
     - The planned rotators took the top over its 36,000-cell ceiling.
     - serious
     - The read rotator carries one symbol time per bank and the rotators are barrel structures.
     - trial synthesis of the top
   * - S4
     - The LMS error sign was undefined for the target level and for zero error.
     - serious
     - The error is y - A d[n] without saturation, and the sign of 0 is 0.
     - ``test=lms``

Change after review
-------------------

The output banks were moved from the plan's mapping, bank (e + q div 5) mod 32 for decision q of engine e, to bank (13e + q div 5) mod 32. Word n of a frame then lies in bank n mod 32, so the output reader always reads up to six consecutive banks and needs one small rotator rather than two windows (about 2,000 cells less). The change was reviewed in the same way as the plan, by working cases through it. The cases that held are listed with the fault that was found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Case worked
     - Severity
     - Result or fix
     - Covered by
   * - C1
     - All 32 engines write distinct banks for every q and both parities, word 12 (four decisions) included, and each bank, address and slot is written once per frame.
     - none
     - Holds, because 13 is odd. A bank holds 13 words of each parity.
     - every run, through the bank model assertions
   * - C2
     - The reader's banks of one clock are distinct, across frame boundaries too, and no bank address is read and written at one edge.
     - none
     - Holds. Word 415 lies in bank 31 and word 0 of the next frame in bank 0.
     - every run, through the macro model's same-word check
   * - C3
     - Frame F is read out before frame F+2 overwrites it, with continuous input.
     - none
     - Holds with exactly 20 clocks of margin (row 31, word 0 of frame 1). A reader stalled for 20 clocks is flagged by the bank check.
     - every run, through ``dfe_ram_out``'s slot check
   * - C4
     - The reader's own assertion was described as a guard of that margin.
     - minor
     - It fires only 62 clocks after the overwrite and guards the written-frame count. Only the bank check guards the margin, and Collector says so.
     - ``dfe_ram_out``'s slot check

Changes after layout
--------------------

Setup misses in the routed top led to two changes of the register block and two of the reset tree.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In the routed top of run P10, setup at SS missed by 115.6 ps at ``reg_rdata[3]``. The path started at the count register of the register block, clocked 84 ps late behind its gate, and entered the OR of all read values deep in the synthesized tree (six gates and long wires, 924 ps of data path).
     - serious
     - Every read value except the counter is registered one clock before the acknowledgment, status from the next values of its registers. The port register takes that word OR the counter under a registered read mark, so the counter passes an AND and an OR. The acknowledgment latency and the port timing are unchanged.
     - ``test=registers`` (every address read), ``test=lms`` (counter reads), ``test=commits`` (status reads at a(F) + K\ :sub:`status` and one edge before), and the top's timing. In run P11 the path from the count register to ``reg_rdata`` held +292 ps at the clock stage, and the read register's own path from the address decode became the worst endpoint with global routes (-188.3 ps), which row L2 takes up.
   * - L2
     - In run P11 of the top with global routes, setup missed by 188.3 ps at ``read_value[5]`` of the register block. The path started at the port register ``address[15]``, passed the address decode (coefficient region, coefficient and level hits, the single hits) and then the read OR across the east field. The enables of the shadow set's clock gates, whose clones stand up to 175 um apart, missed by up to 121.5 ps on the same decode.
     - serious
     - The address decode is registered. Every hit is loaded in every clock from the address port register and trails it by one clock, as the request register trails the request port register. The requester holds the address from the rise of ``reg_req`` until ``reg_ack`` rises, so every use from the start of a request to the capture of the read data sees the hits of that address, also for a request raised while the block is still in reset. The counter's tile index and select are still taken from the address. The acknowledgment latency and the port timing are unchanged.
     - ``test=registers`` (every address written and read), ``test=commits`` (commits and status reads at a(F) + K\ :sub:`status` and one edge before), ``test=lms`` (clears, control writes and counter reads), ``test=reset`` (a request in the first clock after each reset), and the top's timing, which awaits the next run of the top.
   * - L3
     - In trial N2 of the gated top, setup at SS missed by 122.6 ps after global route at the enables of the register block's clock gates. The path started at ``collector_rst_n_reg``, the one flop into which synthesis had merged the reset tree's ten second-stage registers, which stood near the tiles, 385 um from the register block, whose gate clocks arrive early at the top of their branches.
     - serious
     - The reset tree writes one register per destination and synthesis keeps the ten apart, so that each can be placed near its own destination. The reset timing of Interface is unchanged.
     - ``test=reset`` and every bench run, equivalence, and the top's timing in the next build (run N3 and the release run).
   * - L4
     - In run M3 of the gated top, setup at SS missed by 71.3 ps after global route at the enables of the feeder write rotator's clock gates. The path started at ``port_rst_n_reg``, which resets the feeder and stands at the reset port on the south edge, and crossed the die to gates in the north band whose clocks arrive about 224 ps before the flops'.
     - serious
     - The feeder takes a port register of its own, ``feeder_rst_n``, loaded from ``rst_n`` at the same edge as ``port_rst_n`` and kept apart by synthesis, so that it can stand near the feeder. The feeder's reset timing, and with it the reset timing of Interface, is unchanged.
     - ``test=reset`` and every bench run (CI on commit 63a0a8a), equivalence, and the top's timing: in run M3 the feeder's gate enables left the worst paths at the clock stage, while the placer put ``feeder_rst_n_reg`` beside the port register and the register block's enables became the worst (-100.7 ps) at the clock stage, which the global route stage's repair closed (+28.7 ps).

Bank clock gating
-----------------

After release 1.0 the banks' clock pins were gated by their accesses (Architecture, section Bank clocks), with S14's power and drop reports as the reason: the 128 bank clock pins took about 366 mW of the top's 588.0 mW at the workload, and the drop reached 1.435% of the top's 1.5% at output bank 7. The plan's section was reviewed against the released design and found four faults, B1 to B4, each fixed before the change was built. Row D1 is the change itself, worked through for one access.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Case worked or failing case
     - Severity
     - Fix or result
     - Covered by
   * - D1
     - A read of input bank b at position p: ``read_enable`` rises at edge t, the bank's ``read_gate`` latches it while ``clk`` is low and passes edge t+1 to ``rclk``, where ``ren_in`` is still high, so the macro reads once. With ``read_enable`` low at edge t+1 the pin stays low and ``rdata_out`` holds, as it did between reads. Reset clears every enable, so from the second edge of reset every gate is closed. The first edge of reset may still pass an access of the random start state, which writes a word that is never read, since every word is written before it is read after reset (row R2). In mode ``shift``, ``scan_en`` opens every gate.
     - none
     - Holds. The gates' enables are the registers that drive ``ren_in`` and ``wen_in``, so a gated pin rises in exactly the clocks with an access of its kind.
     - every run of the bench on the RTL (signoff bench, 15 items), coverage and mutants, and the bank gate check in every run (row B4). The gate-level runs, equivalence, the four-state and scan shift simulations of the gated top come with its sign-off run.
   * - B1
     - The macro models armed their read/write collision checks after two idle edges of their own clock pin, which a gated pin never gives, so the checks stayed disarmed.
     - serious
     - The checks stand in the bank wrappers, which see ``clk``, both enables and both addresses, and arm at the first reset. The models no longer hold a check.
     - ``make collision-cases``: each wrapper driven with a read and a write of one word in one clock stops on the assertion, and of two words runs through.
   * - B2
     - The top's clock stage detached every bank clock pin and hung a chain from the ungated tree on it, cloned every clock gate by its sinks, and allowed only buffers and inverters between a tap and a block pin. With gates in front of the pins it would stop, bypass the gates or fail its own check.
     - serious
     - The stage detaches the gates' clock pins and the bank pins, leaves the bank gates out of the cloning, hangs one chain a bank from the ungated tree to the clock pins of its two gates, and accepts exactly the bank's own gate between a tap and a bank pin.
     - run N2's clock stage (every bank pin traced to ``clk`` through its own gate, 128 of 128), then sign-off's equivalence, bench and power checks on the gated top's final database.
   * - B3
     - An ``ICGx1`` driving a bank pin gives about 228 ps of slew at TT and 371 ps at SS, and its delay grows 2.35 times from FF to SS against the tree's 1.6, so taps set for hold at FF would put the bank pins late at SS.
     - serious
     - A gate wrapper of its own (``dfe_bank_clock_gate``), whose gate the clock stage swaps to its LVT twin and follows with a ``BUFx6f`` at the pin. The tap targets come from the arrival measured at the pin at FF, through gate and buffer, and the input banks' read data is timed at SS.
     - run N2's clock stage: slew at all 128 bank pins 42.4 to 44.7 ps (SS and FF loaded), input bank read data +224.3 ps at SS; ``tools/bank_clocks.tcl`` at TT and SS; sign-off's clocks, electrical and slack checks on the gated top.
   * - B4
     - With a bank gate's enable tied to 1 the function is unchanged, so bench, gate-level runs, equivalence and mutants all pass and nothing shows that the gates save power.
     - serious
     - A bank gate check compares every gated pin with its access in every clock of every bench run, and the top's two sign-off configurations carry a goal of at most 420 mW on ``power_mw``.
     - ``make bank-gate-check`` (every run passes, with edges of all four pin kinds compared) and ``make bank-gate-check-selftest`` (with the read gate of output bank 5 always open, every run fails on an extra edge, and with the write gate of input bank 3 never open, on a missing edge); the power goal in the gated top's sign-off runs.
