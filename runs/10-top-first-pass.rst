Top to GDS and its first sign-off run
=====================================

The top was taken from placement through the clock tree, global and detailed routing, fill and GDS with `make rugby_lphy-gds` at eight threads, in about nine minutes.

The clock stage fixes the core clock mux under the core_clk pin and takes the SRAM and partition clock pins off the net before the tree builder runs.
The register tree is built of SLVT buffers with a 40 ps skew bound, and each SRAM then gets its own buffer from the net of the nearest register leaf.
The partitions get a trunk of their own along the crossing band, a binary tree with equal wire to every pin, a BUFx24 root and at most eight CKINVDCx20 stages 100 um apart.
Their insertion is read from the partitions' timing views, and the root is balanced in steps of about 22 ps, once on estimates and once on the extracted wires after the first route.
Hold is repaired fully only after the first route, where the estimates are no longer about 40 ps off.

The sign-off command was run in full on the first top GDS, built against the partition of run 08.
It was stopped after 2 h 10 min, before drc, routing, lvs, gatesim, mutants and the clock and constraint audits had finished; the audit of the constraints times each of the top's 4,400 ports on its own.

.. code-block:: text

   PASS  lock, size, design, structure, equiv, grid, rtl, coverage, placement, power, bench, parasitics, electrical, corners, macros
   FAIL  slack        38 of 42 items passed, 3809 s
           fail setup/func/SS: -0.020275 ns, u_transmit_map.beat_input[38]$_DFF_P_/QN to u_transmit_scheduler.ll_tx_cfg_ready$_DFF_P_/D
           fail output_setup/func/SS: -0.15037 ns, u_pair_2/scan_out[1] to scan_out[5]; 996 of 2180 endpoints miss
           fail hold/func/FF: -0.008925 ns, scan_in[20] to u_pair_4/scan_in[2]
           fail hold/shift/FF: -0.016711 ns, scan_in[20] to u_pair_4/scan_in[2]
   FAIL  ir           0 of 2 items passed, 5502 s
           fail drop/VDD: 3.0057 % (at most 1), 18.9 mV at u_pair_0 (101.376, 13.317)
   FAIL  crossings    6 of 7 items passed, 2806 s
           fail other/core_rst_n#2: rx_rst_n_*: matches no crossing that an earlier entry has not taken

The crossing entry for the shift mode now names only core_rst_n.
The ``ll_tx_cfg_ready`` path is repaired at global route with a 25 ps margin, which read +24.2 ps in a trial build.
The 16 receive chains' ``scan_out`` miss the top's 500 ps func budget because the partition pads those outputs for its own shift-mode hold, and the two needs meet on one port that carries nothing in func mode.
The transmit outputs miss at the top by 14.6 ps when the partition is timed by its Liberty view, which gives no credit for the clock path shared inside the partition; the flat timing of both levels is in run 11.
The drop of 3.0% comes mostly from the top's grid, 2.5% at the middle of the crossing band, where the M6 straps are thinned for the lane map's wires.

The top was then rebuilt on the signed-off partition of run 09 with the same scripts (figures from the flow's own reports, SPEF, four scenes):

.. list-table::
   :header-rows: 1

   * - Figure
     - First GDS (run 08 partition)
     - Rebuilt (run 09 partition)
   * - Setup WNS, func SS / FF
     - -151.3 / -34.3 ps
     - -48.7 / -11.9 ps
   * - Hold WNS, func SS / FF, shift SS / FF
     - +32.6 / +9.1 / +36.3 / +3.6 ps
     - +36.1 / +10.4 / +40.8 / +8.4 ps
   * - Cells (no taps, fill or macros), buffers
     - 84,701, 24,662
     - 84,761, 23,973
   * - SLVT share
     - 13.5%
     - 16.1%
   * - core_clk insertion at SS, spread of late arrivals across levels
     - 586.2 ps, 47.6 ps
     - 557.2 ps, 60.0 ps
   * - Crossing band, centre cut, M2 / M4 / M6 of usable tracks
     - M4 74.6%, M6 72.9%
     - 56.6% / 76.1% / 72.8%
   * - Global-route edges over the adjusted capacity in the band, overflow of full capacity
     - 99, 0
     - 107, 0
   * - Router violations
     - 0
     - 0
   * - Die
     - 1589.76 x 158.76 um
     - 1589.76 x 164.16 um

In the rebuilt top every setup miss starts in a partition and is timed by its Liberty view: the receive chains' ``scan_out`` (about -45 ps) and the transmit outputs (-23 to -40 ps).
The rebuilt top has no sign-off run yet.
