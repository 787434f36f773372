Release notes
=============

Release 1.0
-----------

Release 1.0 of Tutuila-DFE is the commit that records run R4, the release bars on the recovered top, which
ran from commit ca0f1f6 (commit 0234c80, tagged ``release-1.0``); the release commit changes only documents, run records and the pending list
against it. Its design, flow and figures are those of commit 0875e44: the frozen RTL with the register
block's two later changes (design review, rows L1 and L2), the tile of run T8 and its Vt recovery V1, the
top of run P13 with the two-stage ECO of run E4 and its Vt recovery V4, and the hand-off views of run H2.
The run records (Runs, section Records) give every figure below with its run. Later commits on the main
line may change the flow (see the README); they do not change the release's databases or figures.

``signoff run --release`` passed on the recovered configuration of each level: the tile's (run R1) and the
top's (run R4, after the top's sign-off run R2 had written the record that the release bars compare with;
an earlier attempt, R3, was stopped for time with no verdict).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - Level
     - Database
     - Configuration
     - Verdict (run)
   * - ``dfe_tile``, closed
     - run T8
     - ``signoff/dfe_tile.toml``
     - SIGNOFF PASS, 27 checks (S6)
   * - ``dfe_tile``, recovered
     - run V1 on T8
     - ``signoff/dfe_tile_rvt.toml``
     - SIGNOFF PASS, 28 checks with ``--record`` (S7); SIGNOFF PASS, 29 checks with ``--release`` (R1)
   * - ``dfe_top``, closed
     - run E4 on P13
     - ``signoff/dfe_top.toml``
     - SIGNOFF PASS, 29 checks, with ``--record`` (S9)
   * - ``dfe_top``, recovered
     - run V4 on E4
     - ``signoff/dfe_top_rvt.toml``
     - SIGNOFF PASS, 30 checks, with ``--record`` (R2); SIGNOFF PASS, 31 checks, with ``--release`` (R4)

Vt mix of each partition after recovery (the project's Vt check, bound 35% RVT and 25% SLVT):

.. list-table::
   :header-rows: 1

   * - Partition
     - RVT
     - SLVT
     - LVT
     - Run
   * - each of the eight ``dfe_tile`` instances (one hardened tile)
     - 36.0%
     - 2.3%
     - 61.7%
     - V1, S7, R1
   * - the top's own logic
     - 36.0% (16,672 of 46,310 cells)
     - 0.6%
     - 63.4%
     - V4, H2

Hand-off views
--------------

``make handoff`` builds the 13 views of run H2 from the recovered databases (see Integration notes,
section Views): the block's GDS with the tiles merged, its LEF, Liberty at SS, TT and FF, the netlists of
the top and the tile, the SPEF of each level, the SDC of modes ``func`` and ``shift``, the Vt reports of
both partitions and a manifest with the SHA-256 of every view and source. The views are build outputs and
are not committed.

Open items
----------

Each item is listed in the README with its figure and in the run records with its run.

- ``make signoff`` has not been run end to end from a clean checkout on an empty build folder. Its steps
  were run one by one: the closed levels from the saved databases of runs T8 and P13 with the ECO of run E4,
  the recoveries V1 and V4, the sign-off runs S6, S7, S9, R1 and R2, flat timing, the level reports, the Vt
  check and the scan shift simulation.
- The top's own logic is 46,382 cells routed (4,172 clock buffers and 4,932 hold buffers) against the 36,000
  planned for it; the synthesized netlist has 33,806 cells and passes sign-off's size check. The block is
  about 357,000 cells against the customer's estimate of about 186,000.
- The banks' clocks run in every cycle. Gating them was not done; the drop on VDD is 1.435% against 1.5%.
- The SRAM banks are the platform's register-file stand-ins, with empty GDS cells and a typical timing view
  only, so every timing figure through a bank is an estimate.
- Sign-off reads its DRC deck on the windows that it draws: 36 of the tile's 100 and 292 of the die's
  1,457. In the tile, 64 of its 11,189 RTL compare points rest on 20,000 random cycles rather than a proof.
- The LMS counters' saturation is tested only by a run of 5.4 million clocks outside the bench list.
- Three mutants of the tile survive sign-off's mutation check; each changes only a clock gate's enable, and
  the engine clock gate check (``make gate-check``) catches them.
- The scan shift simulation runs two-state, with copies of the kit's cell models.

After the release
-----------------

This note describes release 1.0 as released; the items above are those of that commit. Since then, run M1
ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1702ab9 on a build folder of its
own, its stages built by make over several sessions at the pinned thread counts: SIGNOFF PASS on the closed
and recovered tile (S12, S13) and on the closed and recovered top (S14, S15), with all 27 own steps passing.
M1's top is a new layout (setup +11.4 ps, hold +5.2 ps, 45,396 own standard cells, recovered to 36.0% RVT
and 0.9% SLVT); it has not been through ``signoff run --release`` or ``make handoff`` and is not a release.
The README gives its figures and what stays open.
