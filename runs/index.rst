Runs
====

Every run that decided something is listed here, failed ones too. Timing is at the SS corner in mode ``func`` with 5% OCV and 28 ps setup uncertainty, and hold at the FF corner with 8 ps. Placed timing uses wire parasitics estimated from placement and an ideal clock. Cells count every placed instance except taps, end caps and fill. Figures that rest on the macros' typical-only view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 12 9 9 9 9 8 16

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells and area
   * - T1
     - dfe_tile
     - 8cbc2a9
     - detailed placement
     - +13.2
     - 0
     - not run
     - not run
     - not run
     - 37,637 cells, 4,930 um2, 61.7%
   * - T2
     - dfe_tile
     - d856064
     - clock tree
     - +9.9
     - 0
     - +10.0
     - not run
     - not run
     - 38,595 cells, 4,998 um2, 64.4%
   * - T3
     - dfe_tile
     - d856064
     - global route (failed)
     - 
     - 
     - 
     - see T3
     - not run
     - as T2
