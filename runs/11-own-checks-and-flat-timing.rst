Own checks, simulations and flat timing on the routed levels
============================================================

`make own-checks` and `make simulations SIM_STAGE=final` were run on the signed-off partition of run 09 and the rebuilt top of run 10, with the routed netlists and extracted SPEF of both levels.
Every check and simulation had been seen to fail on its bad input before (Own checks, section Bad inputs; Simulations).

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - SS
     - FF
     - Outcome
   * - rx_clk insertion to the capture registers, worst lane, from the partition pin
     - 350 ps
     - 146.2 ps
     - 78.6 ps
     - pass
   * - Capture-clock arrival spread, worst lane
     - 80 ps
     - 4.5 ps
     - 4.9 ps
     - pass
   * - Transmit data against the forwarded clock at the partition edge
     - 40 ps
     - data leads by 22.0 ps at most
     - 18.3 ps
     - pass
   * - core_clk skew in a partition
     - 80 ps
     - 24.4 ps
     - 15.9 ps
     - pass
   * - core_clk insertion from the top's pin, across levels
     - 595 ps
     - 564.2 ps
     - 439.7 ps
     - pass
   * - Flat timing, func, setup / hold
     - 0
     - -120.9 / pass
     - -1.9 / pass
     - fail
   * - Flat timing, shift, setup / hold
     - 0
     - pass / -566.4
     - pass / -223.1
     - fail

The area check (utilization 56.5%, SLVT 2.4% in the partition and 16.1% at the top, channels 8.064 um) is in the flow's reports of runs 09 and 10.
The scan shift passed through all 3 partition chains and all 32 top chains (48,285 flops, lengths as in the specification), the four-state reset check saw no unknown control output in 1,000 cycles, and the transmit latency on the routed netlists was 5 cycles in x16 and 6 for the second half of an x8 beat.

The flat misses in func mode are scan_in and scan_out paths, which carry nothing in func mode, and the transmit outputs by up to 24 ps at SS.
The shift-mode hold misses are real and large: the partitions' receive trees take scan_clk from the top's scan_clk net, which repair buffered as a data net, so it reaches the far partition about 830 ps after the top's own registers see scan_clk through the core clock mux.
Per-level sign-off cannot see this, because each partition takes its own scan_clk pin as ideal.
The fix is a scan_clk tree at the top balanced to the core_clk trunk at the partitions' pins, which is not built yet.
Not run: flat timing at TT, and the receive insertion to the deeper part of each lane (about 303 ps at SS in the partition plus 29 ps at the top, 332 ps, read from the flow's reports only).
