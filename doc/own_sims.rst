Own simulations
===============

Five simulations of the project's own and a set of directed cases cover what the sign-off command does not. A four-state simulation of the RTL starts with every register unknown and shows that a reset of the minimum length leaves no control output unknown. The gate check runs the testbench with a checker inside every tile that holds each engine's clock gate enable to its window, which no port shows, and the bank gate check holds each bank clock pin to its accesses. The long run of the testbench drives the LMS counters into both limits, which is too long for the list of runs. A shift simulation of the final netlist passes a pattern through every scan chain, since the sign-off command does not trace chains. Each is run by make, exits non-zero on a miss, and has a self-test that must fail on a broken input. The outputs go to ``build/sims/``.

=================================  ====================================================  ==========================================
target                             runs                                                  output
=================================  ====================================================  ==========================================
``make fourstate``                 ``tb/fourstate/fourstate_sim.sh``, top and tile       ``build/sims/fourstate/BLOCK/run.log``
``make fourstate-selftest``        the same on RTL with one reset removed, both          ``build/sims/fourstate_selftest/BLOCK/``
``make gate-check``                ``tb/gate_check/gate_check.sh``, every bench run      ``build/sims/gate_check/runs/``
``make gate-check-selftest``       the same on RTL with ``engine_enable`` stuck at 1     ``build/sims/gate_check_selftest/``
``make bank-gate-check``           ``tb/bank_gate/bank_gate_check.sh``, every bench run  ``build/sims/bank_gate_check/runs/``
``make bank-gate-check-selftest``  the same with one gate open and one shut             ``build/sims/bank_gate_selftest/``
``make collision-cases``           ``tests/cases/bank_collision.sh``, four cases         ``build/sims/collision_cases/``
``make saturation``                ``tb/long/saturation.sh``, ``test=saturation``        ``build/sims/saturation/run.log``
``make saturation-selftest``       the same on RTL whose counters wrap                   ``build/sims/saturation_selftest/``
``make scan-sim BLOCK=...``        ``tb/scan/scan_sim.sh`` on the final netlist          ``build/sims/scan/BLOCK/scan.log``
``make scan-sim-selftest``         the same on a netlist with two chains crossed         ``build/sims/scan_selftest/BLOCK/``
=================================  ====================================================  ==========================================

The scan targets read ``build/BLOCK/final/BLOCK.v``, and the top also reads the tile's final netlist for its eight instances. ``SCAN_NETLIST`` and ``TILE_NETLIST`` name other netlists. The targets do not build the netlists, and a missing netlist fails the check. Verilator builds with ``SIM_THREADS`` jobs (3).

Four-state simulation
---------------------

Icarus Verilog (``-g2012``) simulates the RTL of ``dfe_top`` with the bank models in ``models/`` and the kit's model of ``ICGx1_ASAP7_75t_R`` behind ``dfe_clock_gate``. The RTL has no initial values, so every register and every bank word starts unknown. The testbench drives every input to a known value from the start, holds ``rst_n`` low for exactly the minimum reset length of Interface (three edges), and then runs 330 words of continuous input, which complete four frames, and drains for 300 clocks. A read of the identification register and a word are accepted at the first edge of normal operation. The register traffic goes on with writes, a commit, status reads, an LMS clear, control writes, a read of an unused address, and a counter read of every tile while the frames run, 28 transfers in all.

Outputs are read at the falling edge, where they hold what the next rising edge samples. The checks start at the second edge that samples ``rst_n`` low, from which Interface requires ``out_valid`` and ``reg_ack`` to be low.

.. list-table:: Outputs of ``dfe_top``
   :header-rows: 1
   :widths: 18 20 62

   * - Output
     - Kind
     - Rule
   * - ``out_valid``
     - control (valid)
     - never unknown or high impedance
   * - ``reg_ack``
     - control (acknowledge)
     - never unknown or high impedance
   * - ``reg_rdata``
     - data
     - never unknown, because Interface defines it as 0 while ``reg_ack`` is low
   * - ``out_data``
     - data
     - no unknown bit while ``out_valid`` is high
   * - ``scan_out``
     - test
     - not checked, because it carries no defined value in mode ``func``

The run also counts the output words. 330 input words complete four frames of 2,048 symbols, whose 327 words must all be sent, so the check of ``out_data`` covers real traffic. Any assertion of the RTL or of a bank model fails the run as well.

The tile is also simulated alone, with the RTL files of ``designs/dfe_tile.json``. ``rst_n`` is low in clocks 0 to 2, and ``in_start`` comes in clocks 5, 86, 190 and 271, so that two frame starts are the closest allowed (81 clocks apart). Samples and coefficient sets are random and known, counting is enabled, and one LMS clear falls in the third frame. ``out_decision`` shows position q in clock t0 + q + 4 (Engine, section Ports), so it must be known in clocks t0 + 20 to t0 + 83 of every frame, 256 clocks in all. ``out_lms_count`` must be known from clock 3, because the counters are cleared at the second edge that samples ``rst_n`` low and read out at the third.

The self-test removes the reset of one register in a copy of an RTL file under ``build/sims/fourstate_selftest/`` (``tb/fourstate/drop_reset.py``) and must see the check fail with an unknown output. At the top it is ``busy`` of the register block, and in the tile the LMS counters.

Note that an RTL simulator takes an unknown ``if`` condition as false. A register whose unknown value reaches only such conditions is therefore not seen. With its reset removed, the tile's ``running`` passes the check, because ``if (running)`` leaves ``position`` at its reset value and the first ``in_start`` sets ``running``. The gate-level runs of the sign-off command from random start states cover such registers.

Bank clock gate check
---------------------

Each bank clock pin rises only in the clocks with an access of its kind (Architecture, section Bank clocks), and a gate that stays open changes no port. The module ``dfe_bank_gate_check`` (``tb/bank_gate/dfe_bank_gate_check.sv``) is bound into every ``dfe_ram_in`` and ``dfe_ram_out``. At each rising edge it takes the macro's ``ren_in`` and ``wen_in`` (or ``scan_en``), which is what the gate's latch holds, and it counts the edges of ``rclk`` and ``wclk`` from one falling edge to the next. A clock with its access high and no edge is a missing edge, and a clock with more edges than accesses an extra edge. Judging starts one clock after the first clock of reset. At the end of a run it prints the edges and idle clocks of each pin kind, and a run that compared no edge fails. ``tb/bank_gate/bank_gate_check.sh`` builds and runs the bench as the engine clock gate check does, and a run fails unless all four pin kinds (input read, input write, output read, output write) compared edges.

On the RTL all 12 runs pass. The workload run compares 67,840 input read, 54,687 input write, 22,044 output read and 108,544 output write edges, that is 37.5%, 30.2%, 12.2% and 60.0% of the 5,650 clocks of each of the 32 banks, fill and drain included. The self-test applies each of two patches to a copy of the RTL and passes only when every run fails on the changed pin: ``tb/bank_gate/read_gate_open.patch`` opens the read gate of output bank 5 in every clock (an extra edge), and ``tb/bank_gate/write_gate_shut.patch`` keeps the write gate of input bank 3 shut (a missing edge). Each failed all 12 runs, the shut gate at its first write (374 ns into the workload run). The bench never raises ``scan_en``, so the branch of mode ``shift`` runs only in the collision cases, and the check reads the RTL alone.

Bank collision cases
--------------------

A read and a write of one bank word in one clock race in the macro, so each bank wrapper asserts that they never meet. ``tests/cases/bank_collision_tb.sv`` drives one ``dfe_ram_in`` and one ``dfe_ram_out`` with the bank gate checker bound, through reset, four clocks in mode ``shift``, a read and a write in one clock and a read-back. ``tests/cases/bank_collision.sh`` runs it with Verilator four times. With one word for both accesses each wrapper must stop on its own assertion, and with two words each must run to its end with the data read back.

Engine clock gate check
-----------------------

The registers behind an engine's clock gate load only under their own conditions, so a gate that opens too often changes no port and the mutation check cannot see it. The module ``dfe_gate_check`` (tb/dfe_gate_check.sv) is bound into every ``dfe_tile`` and compares the enable of each engine's gate at every falling edge with the window of Engine, section Clock gates. Its rule, and the clocks of a reset, are given in Verification, section Known gaps. Because the checker reaches inside the design, it cannot be one of the sign-off bench's files.

``tb/gate_check/gate_check.sh`` builds ``dfe_tb`` with Verilator (``--binary --timing``) from the RTL and bench files of design.json, the bank models, the kit's model of ``ICGx1_ASAP7_75t_R`` and the checker. It then runs every entry of the bench's plusargs with the clock period of design.json appended, as sign-off does. A run passes when the last line that the bench prints is ``BENCH PASS`` and no line holds ``%Error``, a failed assertion or ``BENCH FAIL``. Verilator's own closing lines, which start with ``-``, are not read. A run that exits with an error or takes longer than 300 s fails. The script prints one line for each run and a verdict, ``GATE CHECK PASS`` or ``GATE CHECK FAIL``. It exits with 1 when a run fails, and with 2 when the check cannot run (a missing tool or file, or a bench that does not build). The C++ is compiled at ``-O0``, because at ``-O1`` the build took 381 s instead of 138 s and the runs gained only 49 s.

All 12 runs pass on the RTL. With 3 jobs on a shared machine the build took 171 s and the runs 116 s together.

The self-test copies rtl/ to ``build/sims/gate_check_selftest/rtl/`` and sets ``engine_enable`` to 1 in the copy of ``dfe_tile.sv``, and it fails when that assignment is not found. The check must then fail every run with the checker's own message. A run that fails for another reason, or a bench that does not build, fails the self-test. In the last self-test all 12 runs failed on the checker's message from ``u_tile_0`` (enables 1111 where 0000 was expected), and the build took 164 s.

Long run
--------

``tb/long/saturation.sh`` builds ``dfe_tb`` with Verilator (``--binary --timing``) from the RTL and bench files of design.json, the bank models and the kit's model of ``ICGx1_ASAP7_75t_R``, without the gate checker. It runs ``+test=saturation +seed=13`` with the clock period of design.json, and judges the log as the gate check does. A run without a verdict within 10,800 s fails. The script prints ``SATURATION PASS`` with the clocks and seconds of the run, or ``SATURATION FAIL`` with the first failing line, and it exits with 1 when the run fails and with 2 when it cannot run. The C++ is compiled at ``-O2`` because the run is long. At ``-O0`` the workload run took 26.5 s instead of 3.3 s, while the build took 311 s instead of 654 s. The run itself is described in Verification, section Long run.

The self-test copies rtl/ to ``build/sims/saturation_selftest/rtl/`` and applies ``tb/long/counter_wrap.patch`` to the copy. The patch takes the clamp out of ``dfe_lms``, so the counters wrap at 24 bits, and the self-test fails when it does not apply. The long run must then fail on a counter read (a ``BENCH FAIL`` line for an address from 0x0200 to 0x02FF). A run that fails in any other way, or a bench that does not build, fails the self-test.

Both targets were run on the RTL at commit 7b27976, one after the other, with 2 build jobs on a shared machine whose load was about 15 on 15 cores.

.. list-table:: Runs of the long run and its self-test
   :header-rows: 1

   * - Target
     - Verdict
     - Build
     - Run
     - Wall time
   * - ``make saturation``
     - ``SATURATION PASS 5405209 clocks in 3559 s``
     - 616 s
     - 3,559 s
     - 4,175 s
   * - ``make saturation-selftest``
     - ``SELFTEST PASS the long run rejects LMS counters that wrap``
     - 503 s
     - 1,833 s
     - 2,336 s

In the self-test the first counter read after the wrap failed. The bench stopped after ten such lines, at edge 2,901,822, so the self-test takes about half as long as the long run. Its first line was:

.. code-block:: text

   SATURATION FAIL (1833 s): BENCH FAIL edge 2701713: read of 0x024e accepted at edge 2701707 returned 0x007f3200, expected 0xff800000

Scan shift simulation
---------------------

``tb/scan/chains.py`` finds the chains in the netlist. It walks each chain back from ``scan_out[i]``, following buffers and inverters that the flow inserted, entering a scan flop at ``QN`` and leaving it at ``SI``. At the top, a tile instance is crossed through the chain of the tile's own netlist whose ``scan_out`` it meets. The walk fails when a chain meets a cell of another kind, an open ``SI`` or a net twice, when chain i does not begin at ``scan_in[i]``, and when a scan flop of the level lies on no chain. It reports each chain's length and whether it inverts. Every ``SDFH`` stage inverts, so a chain inverts when its flops and inverters together are odd in number.

Verilator (``--binary --timing``) simulates the netlist with the kit's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, the SDFH and ICG models among them, and the bank models. ``tb/scan/cells.sh`` copies the kit's RVT models into the build folder once for each flavour, since the kit has no others and the LVT and SLVT cells have the same function. In those copies the output of every flop and latch is driven from the nonblocking region. The kit's models drive it at once, so in a netlist without delays a flop behind a clock gate, whose clock arrives a few delta cycles later, took its neighbour's new value. Without that change the tile's chain 0 repeated its input after 1,716 edges instead of 1,725. The banks' access checks are left out (``--no-assert``), because shifting drives the macro pins from whatever the flops hold. At the top the tile is built once as a hierarchical block (``tb/scan/hierarchy.vlt``).

The testbench starts from a random state, holds ``scan_en`` at 1 and runs the clock at 10 ns. It feeds each chain its own pseudo-random sequence, so that crossed chains are told apart, and toggles every functional input at random. It shifts for twice the longest chain and 8 more edges. Every bit that a chain of length L gives out after edge L - 1 must equal the bit applied L edges earlier, inverted when the chain inverts. The bench also reports the delay at which each output repeats its input, which must be the traced length.

.. list-table:: Chains of the tile, final netlist
   :header-rows: 1

   * - Chain
     - Flops
     - Inverts
     - Repeats after
   * - 0
     - 1,725
     - yes
     - 1,725 edges
   * - 1
     - 1,726
     - no
     - 1,726 edges

All 3,451 scan flops of the tile are on the two chains. The build took 123 s and the run 2 s.

The figures below come from the final netlist of the top of run P10, with the tile's final netlist in the eight instances. Each top chain holds 376 or 377 of the top's 6,031 scan flops ahead of one tile chain. A netlist written from the placed database gave the same chains.

.. list-table:: Chains of the top, final netlist
   :header-rows: 1

   * - Chains
     - Tile chain
     - Flops
     - Inverts
   * - 0
     - ``u_tile_0`` chain 0
     - 2,101
     - yes
   * - 2, 4, 6, 8, 10, 12, 14
     - chain 0 of ``u_tile_1`` to ``u_tile_7``
     - 2,102
     - no
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - chain 1 of ``u_tile_0`` to ``u_tile_7``
     - 2,103
     - yes

Every chain repeated its input after exactly its traced length, 16 chains over 4,214 edges with no mismatch. The build took 255 s and the run 18 s.

The self-test writes a copy of the netlist in which the scan inputs of two flops are exchanged, the middle flops of the level's own share of chains 0 and 1. Both sit at the same distance from the scan input, so the chains keep their lengths and only their data cross. The trace of the copy must fail, and its simulation with the figures traced from the intact netlist must fail on the data.
