Integration notes
=================

rugby-lphy is handed to the chip as one hard block, ``rugby_lphy``, of 1,589.76 x 164.16 um.
It sits in the strip between the PHY on its south long edge and the link layer on its north edge, with lane 0 at the west end.
Inside it, eight copies of the hardened partition ``lphy_lane_pair`` (190.08 x 27.54 um) sit along the south edge, and the top's logic and sixteen deskew SRAMs fill the rest.
What the block does at its ports is given in Interface, and its design in Specification.
These notes cover what the chip needs to place, time, test and power the block.

Views
-----

``make handoff`` writes every view below under ``build/handoff/``, from the routed databases of both levels, and ``make views`` still writes the partition's own views that the top's flow reads.
The views come from the layout as it stands in the build folder, so they are only as final as that layout (see Known weaknesses).

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/handoff/``
     - Contents
   * - GDS
     - ``LEVEL/LEVEL.gds``
     - The full layout, as the gds stage merged it. The top's GDS holds the partition's. The SRAM has no layout in the kit and stays an empty cell of its own name.
   * - Abstract
     - ``LEVEL/LEVEL.lef``
     - Pins, obstructions by layer (M1 to M7 at the top, M1 to M6 in the partition) and the supply pins, which are the grid's top straps
   * - Timing
     - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Func mode at each corner. Each is written in a session with that corner's libraries alone, from the func constraints without their driving cells, so no arc carries a port driver's delay. At the top the partition and the SRAM enter through their own views of that corner. Their delay arcs are nominal.
   * - Timing with variation, top
     - ``rugby_lphy/rugby_lphy_SS_early.lib`` and ``_late.lib``, the same for TT and FF
     - The top's view of each corner with the sign-off variation of 5% in its delay arcs, for hold and for setup. A chip-level run reads them with ``-min`` and ``-max`` and puts no derate on the cell (section PHY view).
   * - Netlist
     - ``LEVEL/LEVEL.v``
     - The routed netlist without fill and tap cells. The top instantiates ``lphy_lane_pair`` eight times as a module of its own.
   * - Parasitics
     - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - The final stage's extraction. ASAP7 has one set of extraction rules, so the three are the same file.
   * - Constraints
     - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - The constraints of each mode as the routed level reads them. The committed files in ``constraints/`` count their link-layer and scan budgets from the mean clock arrival at the port registers, through a procedure of the sign-off installation. The hand-off files name the register nearest that mean, found at SS, as the reference pin instead, so they stand alone.
   * - Pin order
     - ``LEVEL/LEVEL_pins.txt``
     - Every signal pin with its direction, edge, layer, centre and size, in edge order (section Pin order)
   * - PHY view
     - ``phy/``
     - Liberty and abstract of the PHY as a black box, and a wrapper that abuts it to the top (section PHY view)
   * - Per-lane figures
     - ``lanes/lane_report.rst``
     - Receive clocks, transmit window, core_clk and latency, lane by lane (section Per-lane figures)

``make pin-order``, ``make phy-view``, ``make phy-timing`` and ``make lane-report`` write the parts alone.
``ROUTED=DIR`` makes them read ``DIR/LEVEL/final.odb``, ``.v`` and ``.spef`` in place of the build folder's, which serves while a layout is being rebuilt.

Modes
-----

The block has two modes, and each has its own constraints.
In both, case analysis on the test controls selects the mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Other case analysis
   * - ``func``
     - 0
     - 0
     - core_clk, rx_clk_N and tx_fclk_N (N = 0 to 15)
     -
   * - ``shift``
     - 1
     - 1
     - scan_clk, and tx_fclk_N generated from it
     - ``rx_clk_N`` held at 0, since each partition's clock mux takes scan_clk instead

In shift mode every flop shifts on scan_clk, the resets are held inactive, and the SRAMs stay out of the chains.
The Liberty views are of func mode only, so the chip times shift mode on the netlists and SPEF.

A chip-level shift-mode analysis of this block must honour the Liberty's conditional checks.
The scan flops (SDFH) give their D pin's setup and hold checks under a condition on SE and again with no condition, and the clock gates (ICG) do the same for their enable.
A timer that keeps the unconditional copies times every functional D pin against scan_clk in shift mode, although the flop does not load D while SE is 1, and it then reports hold misses on the receive flops of about 100 ps at FF that no shift cycle can cause.
The block's own flat shift timing sets the timer variable ``sta_cond_default_arcs_enabled`` to 0, so that each cell's conditional arcs and checks are used and the unconditional default beside them is dropped.
The layout tool's timer keeps an unconditional arc where it alone joins two pins, as from A1 and A2 to Y in ``AO21x1``.
OpenSTA 3.1.0 drops those too, and with that setting it found no path through an ``AO21x1`` between two flops, so a chip-level run in such a timer must keep the lone arcs, for example by dropping only the default D checks of the scan flops whose SE is held at 1.
The conditions come from SE's value, which case analysis sets from ``scan_en``, so a flop whose SE does not follow ``scan_en`` keeps its D checks.
Every SE pin of the routed netlists follows ``scan_en`` through buffers and inverter pairs (``make own-check-scan-enable``).
With the conditional checks, shift timing of both levels flat has hold +34.8 ps at SS and +8.4 ps at FF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters or leaves
     - Inside the block
   * - ``core_clk``
     - 1.000 ns, from the chip PLL
     - Enters at the middle of the north edge (x = 794.892 um)
     - Through the test clock mux to a trunk along the strip, which feeds every partition's core_clk pin and the top's own trees. Insertion is 562.3 ps at SS to the latest register of both levels, against the specification's 595 ps, and skew across the levels is 65.7 ps.
   * - ``rx_clk_N``
     - 0.9997 ns, 1 GHz +300 ppm from the PHY
     - Enters on the south edge among lane N's receive pins (lane 0 at x = 30.300 um)
     - Straight up into its partition and its own scan mux. It reaches the capture registers in 172.2 ps at SS and every register of the lane in 329.0 ps.
   * - ``tx_fclk_N``
     - 1.000 ns, generated from core_clk and inverted
     - Leaves on the south edge among lane N's transmit pins (lane 0 at x = 77.100 um)
     - Driven in the partition from the leaf that clocks the lane's launch flops, with a matched delay, and given the same port buffer as the data pins
   * - ``scan_clk``
     - 10 ns, shift mode only
     - Enters at the middle of the north edge beside core_clk
     - Selected by the core_clk mux into the same trunk, and by each partition's receive muxes

Every clock is timed with 30 ps of setup and 10 ps of hold uncertainty and 5% of on-chip variation on cells and wires.
Each rx_clk_N is asynchronous to core_clk and to every other lane, and its crossings are bounded at 800 ps inside the partition.

The chip must provide these.

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 1.0 GHz, running during ``core_rst_n``
   * - ``rx_clk_N``
     - From the PHY, 1.0 GHz within 300 ppm, one per lane. It may stop while ``rx_rst_n_N`` is low.
   * - ``scan_clk``
     - 100 MHz, in shift mode only
   * - ``scan_mode``
     - Static, 0 in func and 1 in shift mode

Port budgets
------------

Budgets are given at the block's pins.
The link-layer and scan budgets count from the mean arrival of their clock at the block's port registers, which the Liberty views give as the clock pin's insertion.
The chip's clock tree must clock the link layer's and the test logic's registers at that arrival, or take the difference out of their share.
Each input is timed as driven by a BUFx4_ASAP7_75t_R and each output as loading 10 fF, so the chip's drivers must be at least that strong and its loads no larger.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget outside the block
   * - ``phy_rx_data_N``, ``phy_rx_hdr_N``, ``phy_rx_valid_N``, ``phy_rx_start_N``
     - func
     - ``rx_clk_N`` at the pin
     - Input delay 0.12 to 0.40 ns
   * - ``phy_tx_data_N``, ``phy_tx_hdr_N``, ``phy_tx_valid_N``, ``phy_tx_start_N``
     - func
     - ``tx_fclk_N`` at the pin
     - Output delay -0.10 to 0.40 ns
   * - ``ll_tx_data``, ``ll_tx_valid``, ``ll_tx_cfg``
     - func
     - core_clk
     - Input delay 0 to 0.50 ns
   * - ``ll_tx_ready``, ``ll_tx_cfg_ready``, ``ll_rx_data``, ``ll_rx_valid``, ``ll_rx_flit_start``, ``ll_rx_cfg``
     - func
     - core_clk
     - Output delay 0 to 0.50 ns
   * - ``scan_in[k]``, ``scan_out[k]``
     - func
     - ``rx_clk_k`` for k below 16, else core_clk
     - 0 to 0.25 ns each way. The scan ports carry no data in func mode, so the chip's test logic holds them to a quarter period.
   * - Every port but the clocks, resets and test controls
     - shift
     - scan_clk
     - 0 to 3 ns each way
   * - ``core_rst_n``, ``rx_rst_n_N``
     - both
     - none
     - Asynchronous. A bound of 1 ns from the pin keeps the wire short, and there is no hold check.

Every output is registered, except ``tx_fclk_N``.
Every ``ll_`` input goes straight to a register, apart from ``ll_tx_valid``, ``ll_tx_cfg`` and ``ll_tx_data[63]``, which also reach the register of ``ll_tx_cfg_ready`` in the same cycle and so enter at the middle of the north edge.

PHY view
--------

The PHY is a black box, and its view is ours.
``make phy-view`` writes it from the top's south-edge pins in ``build/handoff/phy/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lphy_phy_model_early.lib``, ``lphy_phy_model_late.lib``
     - Cell ``lphy_phy_model``, read for hold and for setup. Only the clock-to-output arcs differ between the two.
   * - ``lphy_phy_model.lef``
     - Abstract of 1,589.76 x 20 um with each pin straight below the top's, on the same layer and of the same size
   * - ``rugby_lphy_with_phy.v``
     - Wrapper with ``u_lphy`` and ``u_phy`` joined pin to pin, and the top's other ports as its own

Per lane N the model drives ``rx_clk_N``, ``rx_rst_n_N`` and the receive pins, and takes ``tx_fclk_N`` and the transmit pins.
It holds the PHY's side of the budgets above:

- ``rx_clk_N`` is a clock source at the PHY's pin, of the receive period.
- Each receive pin has a rising-edge arc from ``rx_clk_N`` of 120 ps in the early view and 400 ps in the late one, with a 20 ps transition. The arc is the PHY's guarantee at the pins, so it carries no on-chip variation and does not depend on the load.
- Each transmit pin has a setup check of 400 ps and a hold check of 100 ps against the rising edge of ``tx_fclk_N``, and loads 10 fF. ``tx_fclk_N`` is created on the PHY's pin, generated from core_clk and inverted.
- ``rx_rst_n_N`` is asynchronous and carries no arc.

The PHY abuts the top when it is placed at (0, -20 um) under the top at the origin, in R0.
Its 20 um height is only a placeholder, and the model has no supply pins, since the PHY's own abstract brings both.

``make phy-timing`` times the routed top, with the partitions and SRAMs by their views as sign-off times it, and the PHY connected through the wrapper, in func mode at SS and FF.
It writes ``phy/phy_timing_SS.rpt`` and ``_FF.rpt``, with each lane's worst setup and hold beside the port-budget slacks of the last sign-off run.
The worst over the sixteen lanes, in ps, on the layout of run 21, are these.
The last two columns come from ``make phy-view-timing``, which times the same wrapper with the top as its early and late Liberty views of the corner, as a chip-level run will time it, and writes ``phy/phy_view_timing_SS.rpt`` and ``_FF.rpt``.
It fails if any lane's figure moves more than 5 ps from the netlist run.

.. list-table::
   :header-rows: 1

   * - Path
     - SS, netlist
     - SS, sign-off
     - SS, top's view
     - FF, netlist
     - FF, sign-off
     - FF, top's view
   * - Receive setup
     - +540.6
     - +545.3
     - +540.5
     - +559.5
     - +564.3
     - +559.5
   * - Receive hold
     - +42.1
     - +36.1
     - +42.1
     - +66.4
     - +60.6
     - +66.3
   * - Transmit setup
     - +1.9
     - +59.3
     - +0.7
     - +10.6
     - +64.8
     - +9.5
   * - Transmit hold
     - +178.2
     - +236.6
     - +176.9
     - +253.2
     - +308.8
     - +252.3

Receive agrees within 6 ps in all three runs.
The model's receive pins switch in 20 ps and its rx_clk source has no transition of its own, while sign-off drives the ports through a BUFx4, which accounts for the difference.

Transmit differs by 54 to 58 ps between the netlist run and sign-off, setup worse and hold better by the same amount, and the cause is in the timer.
Data leaves on core_clk's rising edge and tx_fclk_N comes from its falling edge, and both pass the top's trunk before they split in the partition.
Sign-off removes the whole gap between the late rising and the early falling arrival at the partition's core_clk pin as common-path pessimism, while the layout tool's timer removes only the part that variation causes and keeps the difference between the trunk's rise and fall delays, which is real.
So the PHY should expect the netlist figures: transmit data meets the PHY's 400 ps setup with 1.9 ps to spare at SS on the worst lane (lane 3, ``phy_tx_start_3``).

The top's views need care on transmit.
Data and tx_fclk_N share the core_clk trunk inside the top, but a Liberty view holds them as two separate arcs from ``core_clk``, so a timer that derates the nominal view as a whole counts the trunk late in one arc and early in the other, with no common path to credit.
On the nominal views that made transmit 31 to 33 ps worse than the netlist at SS and 26 to 28 ps worse at FF, in setup and hold alike, and transmit setup failed at both corners (runs 17 and 18).
The early and late views therefore carry the variation themselves.
Every delay table is scaled by 0.95 or 1.05, except that on lane N's transmit outputs and ``tx_fclk_N`` the part that both share stays nominal.
That part is sized from the reconvergence credit that the timer gives the lane's own transmit checks on the routed top, 285 to 294 ps at SS and 243 to 249 ps at FF, and ``build/handoff/reports/view_SS_transmit_credit.txt`` lists it by lane.
With these views every lane reads within 1.3 ps of the netlist run, a little below it.
For any other check on these outputs, such as one against core_clk elsewhere on the chip, the views would understate the trunk's variation, so they are only good for the PHY's own pins, which are the outputs' only load.

Pin order
---------

``LEVEL_pins.txt`` lists the south and north edges from west to east, then the west and east edges from south to north.
``make pin-order`` writes it and holds the routed top to these rules, failing where one is broken.

- South edge: lanes in the PHY's bump order, lane 0 at the west. Each lane has 139 pins side by side, in its half of ``u_pair_p`` (p = N / 2, rounded down), local lane 0 to the west. Lane 0 spans x = 8.652 to 99.036 um and lane 15 x = 1,490.700 to 1,581.084 um.
- Within a lane: the 64 receive data bits with ``rx_clk_N`` among them, then the header, valid and start bits and ``rx_rst_n_N``, then the transmit data bits with ``tx_fclk_N`` among them, then the transmit header, valid and start.
- North edge: bits 64 N to 64 N + 63 of ``ll_tx_data`` and ``ll_rx_data`` over lane N's column, interleaved and in bit order from the west, with bits 2 N and 2 N + 1 of ``ll_rx_flit_start`` beside their halves. ``ll_tx_data[63]`` is the exception and sits at the middle.
- North edge, over each partition ``u_pair_p`` between its two lanes: ``scan_in`` and ``scan_out`` of chains 2p, 2p + 1, 16 + p and 24 + p.
- North edge, middle: ``core_clk``, with ``core_rst_n``, ``ll_tx_valid``, ``ll_tx_cfg``, ``ll_tx_ready``, ``ll_tx_cfg_ready``, ``ll_rx_valid``, ``ll_rx_cfg``, ``scan_clk``, ``scan_mode``, ``scan_en`` and ``ll_tx_data[63]`` beside it.

Every pin is on M5, 0.024 um wide and 0.192 um deep.
On the routed top all 35 rules hold.
The ``ll`` bits therefore sit over the lanes that carry them in x16 without reversal, and the link layer should place its own registers the same way.

Scan chains
-----------

There are 32 chains, each within one clock root, so none needs a lockup latch.
The scan flops drive QN only and every flop inverts, so a chain of odd length, counting the inverters of its port buffers, delivers its input inverted.
The lengths are those that the scan shift simulation traces in the routed netlists.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Contents
     - Flops each
     - ``scan_out`` gives
   * - 0 to 15
     - Receive side of lane N, on rx_clk_N in func mode
     - 1,858
     - the input as shifted in
   * - 16 to 23
     - Core side of partition ``u_pair_p`` (chain 16 + p)
     - 592
     - the input as shifted in
   * - 24 to 30
     - The top's own flops, one chain over each partition
     - 1,728
     - the input as shifted in
   * - 31
     - The top's own flops over ``u_pair_7``
     - 1,725
     - the input inverted

``scan_out`` is defined only in shift mode, and in func mode it carries each chain's last flop.
The SRAMs and the reset synchronizers are in no chain.

Capture pulse
-------------

After each load a stuck-at pattern applies one pulse of scan_clk with ``scan_mode`` at 1 and ``scan_en`` at 0, so every scan flop takes its functional D input.
This is not one of the two modes and no target holds it, so ``make capture-pulse`` reports it at SS and FF without judging it.
It times both levels flat with the shift constraints and ``scan_en`` held at 0, and each scan flop keeps only the checks that its Liberty gives for that value of SE, on D and not on SI.
The worst path into each endpoint is classed by where it starts and ends, and ``build/own_checks/reports/capture_pulse_CORNER.tsv`` gives each class's endpoints, failing endpoints and worst slack, with every failing endpoint in ``capture_pulse_CORNER_endpoints.tsv``.
The report fails only when it cannot read the design or its constraints, finds no path, or finds a failing endpoint in no class.

The PHY and link-layer inputs keep their shift input delays, 0 ps early against scan_clk's mean arrival at the top's registers.
A tester normally sets its inputs before the pulse and holds them until after it, and then their hold paths do not matter, so the report also gives the worst hold over paths from registers alone.

Setup has at least 6,387 ps over register paths at SS.
Hold fails on the D pins of four groups of receive registers, which take scan_clk through the partition's ``scan_clk`` pin, the lane's clock mux and the receive tree, later than the top's registers that launch into them and the inputs' reference.
On the layouts of run 21:

.. list-table::
   :header-rows: 1

   * - From
     - Receive registers that fail at FF (``u_pair_p/u_rx_lane_L.``)
     - Endpoints at FF
     - Worst at FF
     - Worst at SS
   * - ``rx_seed`` in the top's lane settings (``gen_lane[N].u_lane_settings``)
     - ``scrambler_state[22:0]``, every lane
     - 368
     - -104.3 ps
     - -13.8 ps (14 endpoints, lanes 3, 9, 11, 13 and 15)
   * - ``rx_scramble`` in the lane settings
     - ``word_data[63:0]``, every bit on 13 lanes and 32 to 55 bits on lanes 1, 5 and 7
     - 963
     - -87.1 ps
     - +7.4 ps
   * - ``rx_enable`` in the lane settings
     - ``u_enable_sync.stage_first``, every lane but 2
     - 15
     - -59.8 ps
     - +65.5 ps
   * - ``phy_rx_data_N``, ``phy_rx_valid_N``, ``phy_rx_start_N``
     - ``capture_data[63:0]``, ``capture_valid`` and ``capture_start``, every lane
     - 1,056
     - -89.2 ps
     - -18.9 ps (563 endpoints, every lane)

In all 2,402 endpoints fail at FF and 577 at SS.
With the inputs left out the worst hold is -104.3 ps at FF and -13.8 ps at SS.
Every other class passes at both corners, at FF with these margins: the top and the partitions' core sides +12.7 ps, within a lane's receive side +18.4 ps, from the core side into the receive side (the read pointer's synchronizers) +37.8 ps, from the receive side into the core side +78.8 ps, from the link-layer and scan inputs +4.0 ps, and into the outputs +32.3 ps.
The checks that the Liberty gives on D under SE at 0 are a little smaller than its default ones, so the capture registers' figures are better than with the default checks, by 0.8 ps at FF and 1.4 ps at SS in run 20.
Since each endpoint is classed by its worst path only, the report then cuts every path from the 400 ``rx_seed``, ``rx_scramble`` and ``rx_enable`` registers and the 1,088 ``phy_rx_*`` inputs and times hold again.
No endpoint fails then, and the worst hold is +4.0 ps at FF (from ``ll_tx_data[623]``) and +51.6 ps at SS, so the two rules below cover every miss.

Pattern generation must do the following about each class.

- Lane settings (``rx_seed``, ``rx_scramble``, ``rx_enable``). The paths fail only when the top's register changes at the pulse, so no lane setting may be written in a capture cycle. In scan mode ``rx_seed`` and ``rx_scramble`` load only while the lane's ``rx_enable`` and ``rx_ready`` are both 0, and ``rx_enable`` loads ``enable_pick``. A cell constraint of 1 on ``gen_lane[N].u_lane_settings.rx_enable`` and ``enable_pick`` for every lane (32 flops) therefore keeps all three steady. The faults that need a disabled receive lane or a seed load in the capture cycle are then not tested. Masking the captures of the 1,318 receive registers in these three rows instead would lose the observation of the descrambler.
- PHY inputs. The tester must hold every ``phy_rx_*`` input steady from before the pulse until after it, as stuck-at timing normally does. A timing set that changes them at the pulse would need the captures of the 1,056 capture registers masked.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own clock domain, and shift mode holds them inactive.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it alone does
     - How the block comes back
   * - ``core_rst_n``
     - 16 core_clk cycles, with core_clk running
     - Resets every core_clk flop at both levels: registers to their reset values, transmit, deskew, lane map, flit count and the read sides of the elastic buffers. From the first core_clk edge ``ll_tx_ready``, ``ll_tx_cfg_ready``, ``ll_rx_valid`` and every ``phy_tx_valid_N`` are low.
     - Every active lane sends EIEOS and SDS with the reset settings before its first data. Every receive lane goes down and comes up at the far end's next EIEOS and SDS.
   * - ``rx_rst_n_N``
     - 16 core_clk cycles, and 8 rising edges of rx_clk_N while it is low
     - Resets lane N's capture, descrambler, lane state and the write side of its elastic buffer, and drops its received words. ``LANE_STATUS.UP[N]`` clears within 4 core_clk cycles.
     - Transmit is unaffected. If lane N is active, receive stops within 24 cycles and restarts on the next SDS after the lane is up again.

rx_clk_N may be stopped during its reset, and its 8 edges may come after it restarts.
The two pointers of an elastic buffer are never reset separately, so no word from before a reset of either side is delivered after the reset ends.

What the link layer must do
---------------------------

- Present a data beat in every cycle in which ``ll_tx_ready`` is high. A beat presented while its ready is low is ignored and must be held, and a configuration beat held through a cycle with ``ll_tx_ready`` high leaves that cycle a missing beat. Both ready signals are registered, so the link layer knows a cycle ahead which kind of beat each cycle takes, and the two are never high together.
- Send its own idle flits at 64 GT/s when it has nothing else, because a cycle with ``ll_tx_ready`` high and no data beat goes out as zero data, at either rate, and is counted in ``MISSING``.
- Take each read response from the ``ll_rx`` beat that has ``ll_rx_cfg`` high, and not as receive data. Since ``ll_tx_cfg_ready`` stays low through the cycle in which the response is on ``ll_rx``, one read at most is outstanding and responses come in order. A read's response can wait behind receive data up to the bound given in Interface, section Configuration (about 5.6 ms at 64 GT/s x16), so a time-out must be longer than that.
- Ask the far end, through its own link layer, to write ``CTRL.RETRAIN`` whenever this block's receive lanes are down: after a core reset, after a receive reset of an active lane, and after any change to width, reversal, rate, seeds or scrambling.
- Read ``ll_rx_flit_start`` from the first valid beat on. Flits start at the first data word after SDS.

Power
-----

The block's static IR drop is signed off at 2% per rail in all, shared out as 1.0% in the partition's grid and 1.0% in the top's, because the drops of the two levels add.
Each SRAM counts at least 2 mW. Its Liberty gives about 2.7 mW with both clocks running at 1 GHz, which is the harder case, so the analysis takes that figure.
Run 21 measured 0.32% in the partition and 0.73% on VDD and 0.75% on VSS in the top, at SS (0.63 V).
The top's supply pins are its M7 straps, eighteen pairs over each partition.
The drop of the chip's grid above the block comes on top of these figures.

Per-lane figures
----------------

``make lane-report`` times both routed levels as one design at SS and FF and writes ``lanes/lane_report.rst``; run 21's is committed as ``doc/lane_report.rst``.
The worst lane at SS, against the specification's limits, gives these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Worst lane, SS
     - Limit
   * - Capture-clock arrival spread
     - 5.2 ps
     - 80 ps
   * - rx_clk insertion to the capture registers, and to every register of the lane
     - 172.2 ps, 329.0 ps
     - 350 ps
   * - Transmit data against tx_fclk at the partition edge
     - data leads by 22.0 ps
     - 40 ps
   * - The same at the top's pins
     - data leads by 85.7 ps
     -
   * - core_clk insertion, and skew, in a lane's partition
     - 562.3 ps, 24.4 ps
     - 595 ps, 80 ps
   * - Transmit latency, x16, x16 reversed, x8 and x8 reversed
     - 5 cycles, 6 for the second half of an x8 beat
     - 8 cycles

The partition-edge window is the partition's own check, the same for every copy.
The latency comes from the transmit latency simulation on the routed netlists, in x16, x8 and both reversed. At the top's pins the data leads the forwarded edge by more than at the partition edge, because the top puts two delay cells in each tx_fclk_N for the PHY's setup (section PHY view).

What rests on an estimate
-------------------------

The deskew SRAM has a typical view only, which stands for every corner with 10% of variation each way on its delays.
Every figure of a path that starts or ends at an SRAM pin, and the SRAM power in the drop figures, is therefore an estimate.
The PHY view holds the budgets, not a layout of the PHY, so the PHY timing above is only as good as the PHY's own view of its side.

Known weaknesses
----------------

The README lists every known weakness of the release.
These touch integration most:

- The views are those of the layout in the build folder when ``make handoff`` ran. The release run rebuilds both levels first.
- Transmit setup at the PHY's pins has 1.9 ps to spare at SS by the layout tool's timer, where sign-off reads 59.3 ps, and the top's early and late views read 0.7 ps (section PHY view). A chip-level run that derates the nominal view instead reads it about 31 ps short.
- A capture pulse of stuck-at patterns misses hold on receive flops by up to 104.3 ps at FF, and pattern generation must keep the lane settings and the PHY inputs steady across it (section Capture pulse).
- The hand-off constraints fix each mean-arrival budget to one register found at SS, where sign-off finds the mean again at every corner.
- A bounded model check of one elastic buffer with free-running clocks found a possible fault that no simulation has shown: two single-cycle disables of a lane, about seven rx_clk cycles apart while the read side is loading the write pointer, where the second one is missed by the read side because core_clk has no edge in that rx_clk cycle. The write pointer is then cleared while the read side keeps its grant, and the read side reads ahead of it. The case needs a disable of one cycle and the rare slip of two rx_clk edges between core_clk edges. Whether disables of 16 cycles or more, which the interface already asks for new settings to take effect, always avoid it has not been checked.
