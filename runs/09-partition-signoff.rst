Partition sign-off at the frozen outline
========================================

After run 08, three changes went into the partition and it was rebuilt from an empty stage chain with `make lphy_lane_pair-gds views` at four threads, then signed off with `signoff run signoff/lphy_lane_pair.toml -j 4 --record`.

- The lane settings from the top (``rx_seed``, ``rx_scramble``, ``rx_enable``) into rx_clk are bounded at two periods instead of 800 ps, because they change only while their lane is stopped and the enable passes a synchronizer.
- The outline is fixed at 94 rows: the routed cell area of run 08 (2,704 um2) at 58% needs 92 rows, which gave 57.9% of cells and 58.2% with taps in a trial build, so the next pair of rows was taken. The die is 190.08 x 27.54 um.
- Each forwarded clock gets two delay buffers of the kind that the data pins get one of. With one on each side the data trailed the edge by 18 ps at SS and transmit setup had about 10 ps of slack; with two on the clock the data leads the edge by 10 to 22 ps and the slack is 36 ps.

The command passed every check it ran:

.. code-block:: text

   SIGNOFF PASS lphy_lane_pair: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=9115 die_area_um2=5234.8 core_area_um2=4769.4 cell_area_um2=2681 wire_length_um=73641 power_mw=6.1326 setup_slack_ns=0.038011 hold_slack_ns=0.004896

The whole list is in runs/excerpts/lphy_lane_pair_signoff.txt, and the recorded figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports, routed, SPEF)
     - Run 08
     - Run 09
   * - Cells (no taps or fill)
     - 15,638
     - 15,421
   * - Utilization, cells / with taps
     - 72.0% / 72.3%
     - 56.2% / 56.5%
   * - Setup WNS at SS, func
     - -109.7 ps (sign-off)
     - +38.0 ps (sign-off, all modes and corners)
   * - Hold WNS, worst mode and corner
     - -38.4 ps (sign-off, shift SS)
     - +4.9 ps (sign-off)
   * - rx_clk insertion to capture registers, lanes 0 / 1, SS late
     - 123.0 / 154.9 ps
     - 144.9 / 146.2 ps
   * - rx_clk insertion to the rest of the lane, SS late
     - 305.6 / 316.2 ps
     - 302.5 / 303.0 ps
   * - Capture arrival spread, SS
     - 4.9 / 4.4 ps
     - 4.5 / 3.7 ps
   * - Transmit data against the forwarded edge, SS (negative leads)
     - -8.7 to +15.9 ps
     - -21.7 to -10.5 ps
   * - Transmit data against the forwarded edge, FF
     - -2.8 to +9.4 ps
     - -17.5 to -9.5 ps
   * - core_clk insertion / skew in the partition, SS
     - 184.6 / 21.2 ps
     - 179.1 / 21.2 ps
   * - Router violations
     - 0
     - 0

The mutant check passed (its bars allow for survivors), but four of its draws survived, and each still wants a better test: the overflow event crossing's ``!acknowledge`` stuck at 1, an elastic buffer's ``hold`` stuck at 0 in the underflow flag, ``slot_eieos`` inverted in a transmit lane's scrambler enable, and ``running_at_read`` stuck at 0 in ``read_settled``.
The flow's own hold figure in shift mode at FF reads -4.4 ps, because it takes one reference pin for both corners, while sign-off takes one per corner and passes.
