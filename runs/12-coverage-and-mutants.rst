Coverage and mutants after the bench's update
=============================================

The sign-off command's coverage check was run on the sources at both levels (`--only coverage`), and its mutant check at the top, also with the draw seeds 2, 3 and 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Lines covered
     - 100% (199 of 199)
     - 100% (851 of 851)
   * - Branches covered
     - 100% (77 of 77)
     - 100% (319 of 319)
   * - Mutants caught, default draw
     - 2 of 2 items passed (run 09)
     - 28 of 30, and 19 of 20 in control logic

Seeds 2 and 3 left 9 and 6 survivors on the earlier bench, and seed 2 failed the bar of 26 of 30.
The new tests (an exact deskew limit, settings across a core reset, seed writes in traffic, the scan clock mux in func mode, full elastic buffers, realignment beyond capacity, data between EIEOS and SDS) catch 7 and 4 of them when the mutated netlists are replayed, and all 104 survivors of seed 4.
The sign-off command itself was not rerun at seeds 2 and 3 after the change.

The default draw still leaves three survivors at the top (an elastic-buffer entry's clock gate with its clock inverted, ``!rx_ready`` stuck at 1 in the lane settings, and a lost reset on an rx lane's ``typed_valid``), and four at the partition (listed in run 09).
No test that the specification allows has been found to catch the top's three, and each is listed as open in the README.
