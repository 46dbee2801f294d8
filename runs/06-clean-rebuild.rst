Clean rebuild of both levels through placement
==============================================

Both levels were rebuilt from an empty build folder at commit 7de6ddb, after the receive-reset fixes and the bench's update, with `make rugby_lphy-place doc-picture` and the floorplan checks of both levels, at three threads.
These are the figures that the README gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS / TNS at SS
     - +26.8 / 0 ps
     - +15.8 / 0 ps
   * - Synthesized cells
     - 9,156
     - 42,942
   * - Placed cells (no taps or macros)
     - 10,314
     - 76,433
   * - SLVT share of placed cells
     - 2.7%
     - 14.8%
   * - Area, utilization
     - 2,252 um2, 60%
     - 48,258 um2 with macros, 19% of the core
   * - Crossing band, busiest cut (M4 / M6)
     -
     - 61.9% / 59.6% of usable tracks
   * - Global-route edges over capacity in the band
     -
     - 17, by 16 tracks
   * - Static drop estimate
     -
     - 1.08% (VDD), 1.07% (VSS), at the core clock mux
   * - Floorplan and scan checks
     - passed
     - 43 of 43 passed

The top's cells grew by about 2,700 from run 05 with the receive-reset fixes and the receive map's change, and setup improved from -10.8 to +15.8 ps.
Busier cuts in the crossing band (from 50% to 62% on M4) follow from the same change, with fewer edges over capacity than before.
About 35,000 of the top's placed cells are repeaters on the cross-die wires.
Not run here: clock trees, routing, hold, and the sign-off command's layout checks.
