Partition to GDS and its first full sign-off
============================================

The partition was taken from placement through the clock trees, global and detailed routing, fill and GDS for the first time, and the sign-off command was run on it in full.
The flow from synthesis to the three timing views takes about three minutes at four threads and repeats exactly.

The clock stage moves each rx clock mux beside its rx_clk pin, gives each lane's capture registers their own BUFx24 straight off the mux, and hangs each lane's launch registers and the inverter of its forwarded clock on one BUFx12 leaf.
Setup and hold are then repaired in four scenes (func and shift, SS and FF), each corner with its own libraries only.
Global routing first overflowed 242 tracks and reached 0 after its iterations, and detailed routing ended with 0 violations.

The first sign-off runs failed on five things, which were mended in turn:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Cause and fix
   * - clocks, port skew
     - capture registers 81 to 154 ps from the mean arrival
     - The capture registers sit on their short branch by design, for hold against the 120 ps minimum input delay; listed under ``[[timing.offset]]``
   * - structure
     - ``phy_rx_hdr_*`` unread
     - The receive side types blocks by their first word (Interface, section Receive); listed under ``[[allow]]``
   * - electrical
     - ``scan_clk`` meets logic without a buffer
     - A clock buffer at the port
   * - slack, hold in shift mode
     - -98 ps on 192 endpoints
     - Shift mode is repaired in the flow as well
   * - parasitics
     - 264 nets without parasitics
     - Repair buffers had brackets in their names, which the extraction lost; the names are cleaned

The sign-off run that followed (06:33) passed 25 checks and failed ``slack`` and ``record`` only.

.. code-block:: text

   fail setup/func/SS: -0.10974 ns (at least 0), rx_enable_1 to u_rx_lane_1.u_enable_sync.stage_first$_DFF_P_/D; 176 of 8669 endpoints miss
   fail hold/shift/SS: -0.038366 ns (at least 0), rx_scramble_1 to u_rx_lane_1.word_data[55]$_DFF_P_/D; 150 of 8669 endpoints miss

Every slack miss came from ``rx_seed``, ``rx_scramble`` and ``rx_enable``.
Their 600 ps input delay counts from a reference pin that already carries about 180 ps of the core_clk tree, and the 800 ps bound of the crossing then left about 20 ps inside the partition.
The setup misses also kept hold repair off those paths in shift mode.
The settings change only while their lane is stopped, and the enable goes through a synchronizer, so their bound is now two periods (constraints, section Lane settings from the top into rx_clk).

The routed partition held 15,638 cells against 10,314 placed, 4,905 of them hold buffers, which put utilization at 72.6% in the outline that synthesis had sized at 58%.
About 2,000 of those buffers are for shift mode, where scan_clk reaches the receive trees about 120 ps after core_clk reaches the core side, and about 1,000 pad the paths from the capture registers into the rest of their lane, which is clocked about 150 ps later.
The outline was therefore set from the routed area (run 09).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Lane 0
     - Lane 1
   * - rx_clk insertion to the capture registers (late, with derate)
     - 123.0 ps
     - 154.9 ps
   * - rx_clk insertion to the rest of the lane
     - 305.6 ps
     - 316.2 ps
   * - Capture arrival spread
     - 4.9 ps
     - 4.4 ps
   * - Transmit data against the forwarded edge, SS
     - -1.7 to +10.6 ps
     - -8.7 to +15.9 ps
   * - Transmit data against the forwarded edge, FF
     - -2.0 to +7.1 ps
     - -2.8 to +9.4 ps

core_clk insertion in the partition was 184.6 ps at SS and its skew 21.2 ps, SLVT 3.6% of cells, static drop 0.38%, clock-pin slew 41 ps at most.
Not judged here: flat timing with the top, which the own checks run (run 10).
