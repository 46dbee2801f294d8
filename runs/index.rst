Runs
====

One row per run that decided something, newest last.
Timing is setup at SS with 5% OCV and 30 ps uncertainty, as each stage's own report gives it; hold is not judged before the clock tree.
Overflow is the count of global-route edges over capacity.
The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`01-first-synthesis`
     - partition
     - 3ac193d
     - synthesis
     - +5
     - 0
     -
     -
     -
     - 9,132
     - 1,813
   * - :doc:`01-first-synthesis`
     - top
     - c1c87c2
     - synthesis
     - +23
     - 0
     -
     -
     -
     - 38,813
     -
   * - :doc:`02-partition-trial-placement`
     - partition
     - 0c86c3a
     - placement
     - -60.9
     - -6,232
     -
     -
     -
     - 10,338
     - 2,247
   * - :doc:`03-top-trial-placement`
     - top
     - c1c87c2
     - global route
     - -283.8
     - -97,057
     -
     - 350
     -
     - 68,940
     -
   * - :doc:`04-partition-placement`
     - partition
     - 73d5991
     - placement
     - +26.8
     - 0
     -
     -
     -
     - 10,338
     - 2,252
   * - :doc:`05-top-placement`
     - top
     - 30953e4
     - global route
     - -10.8
     - -10.8
     -
     - 37 in the band
     -
     - 40,289 synthesized
     - 47,977
   * - :doc:`06-clean-rebuild`
     - partition
     - 7de6ddb
     - placement
     - +26.8
     - 0
     -
     -
     -
     - 10,314
     - 2,252
   * - :doc:`06-clean-rebuild`
     - top
     - 7de6ddb
     - global route
     - +15.8
     - 0
     -
     - 17 in the band
     -
     - 76,433
     - 48,258
   * - :doc:`07-first-mutants`
     - top
     - 7de6ddb
     - mutants
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`08-partition-first-pass`
     - partition
     - 389e6f1
     - sign-off
     - -109.7
     - -17,510
     - -38.4
     - 0
     - 0
     - 15,638
     - 2,704
   * - :doc:`09-partition-signoff`
     - partition
     - dc25042
     - SIGNOFF PASS
     - +38.0
     - 0
     - +4.9
     - 0
     - 0
     - 15,421
     - 2,681
   * - :doc:`10-top-first-pass`
     - top
     - c2f1694
     - GDS, sign-off stopped
     - -48.7
     - -25,823
     - +8.4
     - 0 (107 in the band over the adjusted capacity)
     - 0
     - 84,761
     -
   * - :doc:`11-own-checks-and-flat-timing`
     - both
     - c2f1694
     - own checks, flat timing
     - -120.9 flat
     -
     - -566.4 flat, shift
     -
     -
     -
     -
   * - :doc:`12-coverage-and-mutants`
     - both
     - eff4e7f
     - coverage, mutants
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`13-top-rebuild-and-signoff`
     - top
     - 9953ed5
     - GDS, full sign-off run
     - -51.6 (sign-off -50.9)
     - -28,251
     - +6.2 (sign-off -14.8)
     - 0 (114 in the band over the adjusted capacity)
     - 0
     - 85,065
     - 11,519
   * - :doc:`14-closure-by-class`
     - partition
     - b39465f
     - full sign-off run on run 09's layout
     - +38.0 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 15,421
     -
   * - :doc:`14-closure-by-class`
     - top
     - b39465f
     - GDS, full sign-off run
     - +0.2 (sign-off -29.5)
     - 0
     - +9.9 (sign-off +4.9)
     - 0 (157 in the band over the adjusted capacity)
     - 0
     - 85,006
     - 57,568 (design area, partitions and SRAMs included)
   * - :doc:`15-crossing-paths`
     - top
     - 2f8413f
     - GDS, sign-off slack checks
     - +0.2 (sign-off +14.1)
     - 0
     - +9.9 (sign-off +4.9)
     - 0 (157 in the band over the adjusted capacity)
     - 0
     - 85,006
     - 57,568
   * - :doc:`16-deskew-overflow-and-supply`
     - top
     - ac7746f
     - GDS, sign-off slack and drop checks
     - +1.2 (sign-off slack passes)
     - 0
     - +10.1
     - 0 (148 in the band over the adjusted capacity)
     - 0
     - 86,707
     - 57,858
   * - :doc:`17-clean-signoff-release`
     - both
     - 912c155
     - clean make signoff: GDS, both sign-off runs, own checks, simulations, hand-off
     - +1.2 (sign-off +13.2)
     - 0
     - +10.1 (sign-off +10.2)
     - 0 (148 in the band over the adjusted capacity)
     - 0
     - 86,707
     - 57,858
   * - :doc:`18-clean-signoff-both-pass`
     - both
     - a5f126c
     - clean make signoff: GDS, both sign-off runs pass, own checks, simulations, known-fault cases, hand-off
     - +1.2 (sign-off +13.2)
     - 0
     - +10.1 (sign-off +10.2)
     - 0 (148 in the band over the adjusted capacity)
     - 0
     - 86,707
     - 57,858
   * - :doc:`19-clean-signoff-top-views`
     - both
     - 55e5073
     - clean make signoff: GDS, both sign-off runs pass, own checks, simulations, known-fault cases, hand-off with the top's early and late views
     - +1.2 (sign-off +13.2)
     - 0
     - +10.1 (sign-off +10.2)
     - 0 (148 in the band over the adjusted capacity)
     - 0
     - 86,707
     - 57,858
   * - :doc:`20-release-1.1`
     - both
     - c4ea0fc
     - clean make signoff of release 1.1: GDS, both sign-off runs pass against the release bars, own checks with flat shift timing under the conditional checks, simulations, known-fault cases, hand-off
     - +1.2 (sign-off +13.2)
     - 0
     - +10.1 (sign-off +10.2)
     - 0 (148 in the band over the adjusted capacity)
     - 0
     - 86,707
     - 57,858
   * - :doc:`21-deskew-realignment`
     - both
     - e7fcf0f
     - clean make signoff of release 1.2 after the deskew's realignment and SKEW_N read were mended: GDS, both sign-off runs pass against the release bars, own checks, simulations, known-fault cases, hand-off
     - +1.6 (sign-off +4.8)
     - 0
     - +9.3 (sign-off +7.5)
     - 0 (90 in the band over the adjusted capacity)
     - 0
     - 88,413
     - 57,933
