Top placement after pipelining the deskew control
=================================================

Run 03 missed by 283.8 ps, mostly on the deskew's one-cycle round trip across the die.
The RTL now makes every die-crossing hop of the deskew control a register-to-register wire, with each lane reporting ahead how many words it holds and where its next marker lies, so that the centre still steps all lanes in lockstep at one word per cycle.
The reset and configuration fan-outs were replicated and pipelined as well.
The placement stage also counts each forwarded clock's partition arc and port buffer as source latency, as the partition's own run does.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 03
     - This run
   * - WNS / TNS
     - -283.8 / -97,057 ps
     - -10.8 / -10.8 ps (one endpoint)
   * - tx_fclk_N worst
     - -82.2 ps
     - met
   * - Synthesized cells
     - 38,520
     - 40,289
   * - Crossing band, busiest cut (M4 / M6)
     - 51% / 50%
     - 49.8% / 47.9%
   * - Global-route edges over capacity in the band
     - 91
     - 37 (by 39 tracks)

Placed setup is within 5% of the period (no worse than -50 ps), as the trial asks.
The drop estimate at placement rose to 1.08% per rail against the top's 1%; its worst point is the core clock mux, which drives the whole unbuffered clock net before the tree exists, so the figure is not yet meaningful and is listed as open until the tree is built.
The partitions' own current is still missing from it.
