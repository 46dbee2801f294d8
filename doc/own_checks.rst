Own checks
==========

Sign-off times each level on its own, with the partition as a timing view at the top, and it does not measure several targets of the statement of work: the receive capture clock of each lane, the transmit window at the partition edge, core_clk skew and insertion across the levels, utilization, the SLVT share, the channels between partitions, and timing across the hierarchy.
Short scripts in ``checks/`` measure these on the routed databases, one per target.
The router runs them, using the timer and the database commands that the layout scripts use.
Each script prints one line per item with its figure and limit, then a last line that starts with ``PASS`` or ``FAIL`` and names the worst item, and it ends with status 1 on any failure.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Reads
     - Measures
     - Limit
   * - ``own-check-rx-SS``, ``-FF``
     - ``rx_capture.tcl``
     - the partition
     - per lane, the spread of rx_clk arrivals over the capture registers, with their insertion from the partition's pin reported
     - 80 ps
   * - ``own-check-rx-clock-SS``, ``-FF``
     - ``rx_clock.tcl``
     - both levels, flat
     - per lane, rx_clk insertion from the top's ``rx_clk_N`` pin to every sink of the lane
     - 350 ps
   * - ``own-check-tx-SS``, ``-FF``
     - ``tx_window.tcl``
     - the partition
     - per lane, how far each ``phy_tx_*`` pin's data lies from the forwarded rising edge at ``tx_fclk_N``
     - 40 ps either way
   * - ``own-check-core-partition-SS``, ``-FF``
     - ``core_clock.tcl``
     - the partition
     - core_clk skew over the partition's registers
     - 80 ps at SS
   * - ``own-check-core-levels-SS``, ``-FF``
     - ``core_clock.tcl``
     - both levels, flat
     - core_clk skew in each copy of the partition, skew over all registers and SRAM clock pins, and insertion from the top's pin to every register
     - 80 ps, 100 ps, 595 ps at SS
   * - ``own-check-area-partition``
     - ``area.tcl``
     - the partition
     - utilization of the core and the SLVT share
     - 58%, 32%
   * - ``own-check-area-top``
     - ``area.tcl``
     - the top
     - the SLVT share of the top's own cells and each channel between neighbouring partitions
     - 32%, 10 um
   * - ``own-check-flat-MODE-CORNER``
     - ``flat_timing.tcl``
     - both levels, flat
     - worst setup and hold slack, over all paths and over those that cross a partition boundary, and in func mode rx_clk insertion from the top's pins
     - 0 ps, 350 ps
   * - ``own-check-shift-arcs-SS``, ``-FF``
     - ``shift_arcs.tcl``
     - both levels, flat
     - the endpoints that shift mode times with the Liberty's default checks and with its conditional checks alone, by cell and pin
     - only scan flops' D pins and clock gates' enables, with SE at 1, may drop
   * - ``own-check-scan-enable``
     - ``scan_enable.tcl``
     - both levels, flat
     - that every SE pin of a scan flop or clock gate follows the ``scan_en`` port through buffers and inverter pairs
     - no other pin

``make own-checks`` runs all nineteen targets, goes on after a failure and ends with the number that failed.
The limits are the specification's.
Each session reads one corner's libraries only, SS (0.63 V, 100 C) or FF, so that no figure mixes the corners.
Logs and reports are written to ``build/own_checks/``, and every session uses two threads.

Inputs
------

A level is read from ``build/LEVEL/final.odb`` with its extracted parasitics from ``final.spef`` and its functional constraints.
The clock tree is marked as built before the constraints are read, so that the port budgets count from the registers' mean arrival, and every clock is propagated.

The flat design is the top's ``final.v`` with the partition's ``final.v`` as its module, so the partition is timed from its own cells and wires and not from its timing view.
The top's parasitics are read first, then the partition's once for each copy under that copy's instance (``u_pair_0`` to ``u_pair_7``).
A net that crosses the boundary gets both its pieces, the top's wire up to the partition pin and the partition's wire from there on.
The SRAMs are timed by their typical view with the 10% derate that the constraints give them, so every figure through an SRAM is an estimate.

The flat checks add one group of exceptions to the top's constraints.
Every path from an rx_clk to core_clk lies inside a partition, where the elastic buffer's pointers, entries and status flags cross.
The partition's own constraints bound these paths to 800 ps without a hold check, and the top's constraints never see them, because at the top they lie inside the partition's timing view.
The flat checks bound them in the same way, and without that they would be timed as ordinary paths between two unrelated clocks.

Until the routed databases exist, ``CHECK_STAGE=place`` runs every check on ``place.odb`` and ``place.v`` instead.
Each level's parasitics are then estimated from the placement (``own-check-placed-parasitics`` writes them for the flat checks).
The flat timing uses ideal clocks in that case, and rx_clk from the top's pins is not measured.
Those estimates leave the clock nets out, so the clock figures of placed levels are only a test of the scripts.

Definitions
-----------

An arrival is the time at which a clock's rising edge reaches a pin, with the constraints' 5% derates, and a register's clock pin is judged by its late arrival.
A spread is the latest late arrival less the earliest one in the group, and an insertion is the latest late arrival less the late arrival at the clock's own pin.

The capture registers of a lane are the registers whose data inputs the lane's ``phy_rx_*_N`` ports reach through combinational cells.
In the partition each lane has 66 of them (64 data bits, valid and start).
In the flat design the same walk goes from the top's ports through the buffers at the top and into the partition.

For the transmit window, the data leaves on core_clk's rising edge and the forwarded rising edge of ``tx_fclk_N`` comes from core_clk's falling edge, half a period later.
The edge's arrival at its port is therefore taken less its place in the waveform (500 ps), and the data's arrival at each pin, for a rising or a falling transition, is compared with it on the same side: late data with the late edge, early data with the early edge.
The figure of a lane is the largest difference in size over its pins and both sides, and its line names that pin and says whether its data trails or leads the edge.
Each pin's figures are written to ``build/own_checks/reports/tx_window_CORNER.rpt``.

The core_clk skew counts every register on core_clk's rising edge, the registers behind the clock gates included.
The clock gates' own clock pins are reported beside it but not counted, since a gate sits above the subtree that it gates and leads its registers by that subtree's delay by design (about 160 ps in the routed partition), and sign-off times its enable with the gating check.
Across the levels the SRAMs' clock pins are counted as well.
A register that core_clk reaches only through a clock mux input that the mode does not select, and that another clock reaches instead, belongs to that clock and is counted there (``sinks/elsewhere``): since the partitions' ``scan_clk`` pins hang on the core_clk trunk, core_clk reaches every receive register through the partition's receive clock mux, whose func-mode input is rx_clk.
A register that no clock reaches is a missing sink and fails the check.
Insertion counts only registers, from the arrival at the top's ``core_clk`` pin.
At FF the core_clk figures are reported and not judged, since the targets hold at SS.

Utilization is the area of the partition's standard cells and taps over the area of its core, with fill and decap cells (the kit's spacers) left out.
The SLVT share is the number of standard cells of the SLVT flavour over all standard cells of the level, with taps, fill and decap left out.
It is judged at each level on its own, so the share over the whole block, which lies between the two, holds whenever both do.
A channel is the gap between the east edge of one partition instance and the west edge of the next, from their placed outlines at the top.

A flat check fails on any negative setup or hold slack, in either mode and at either corner.
It also reports the total negative slack, and writes the worst paths that cross a partition boundary to ``build/own_checks/reports/flat_MODE_CORNER_setup_boundary.rpt`` and ``_hold_boundary.rpt``.
In func mode it adds rx_clk per lane: the delay from the top's ``rx_clk_N`` pin to the first cells inside the partition, and from the same pin to the lane's capture registers. Both are reported, and the 350 ps limit is judged over every sink by ``rx_clock.tcl`` (section rx_clk insertion).

Shift mode
----------

In shift mode the flat timing uses the Liberty's conditional checks alone (``sta_cond_default_arcs_enabled`` set to 0 before the design is read).
The scan flops give each check on D once under a condition on SE and once with none, and with the default copy dropped a flop whose SE is held at 1 is checked on SI only, which is what the cell does.
The clock gates' enable checks are conditional on SE in the same way.
Func mode keeps the default checks, as before, since there SE is held at 0 and the checks on D apply.
The router's timer keeps an unconditional arc where it alone joins two pins (A1 to Y of ``AO21x1``, for example), so no combinational path is lost, which the small slack changes below bear out.

``shift_arcs.tcl`` shows what this changes.
It reads both levels flat with the shift constraints, takes the slack of every timing check and output port first with the default checks and then with the conditional ones alone, and counts the timed endpoints by cell and pin.
It fails if an endpoint of any other kind loses or gains a check, or if a scan flop or clock gate loses one while its SE is not held at 1.
The table comes from run 21 and is the same at SS and FF (``build/own_checks/reports/shift_arcs_CORNER.tsv`` has every pin).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, default
     - Setup, conditional
     - Hold, default
     - Hold, conditional
   * - Scan flop (SDFH), D
     - 48,521
     - 16
     - 48,505
     - 0
   * - Scan flop (SDFH), SI
     - 48,553
     - 48,553
     - 48,553
     - 48,553
   * - Clock gate (ICG), ENA
     - 416
     - 0
     - 416
     - 0
   * - Flop with set and reset (DFFASRHQN), D and RESETN
     - 75
     - 75
     - 25
     - 25
   * - SRAM inputs, 16 SRAMs
     - 1,248
     - 1,248
     - 1,248
     - 1,248
   * - Output ports
     - 2,180
     - 2,180
     - 2,180
     - 2,180
   * - All
     - 100,993
     - 52,072
     - 100,927
     - 52,006

The 16 D pins that keep a setup figure are the first stages of the top's ``rx_rst_n`` synchronizers, whose only bound is the resets' 1000 ps maximum delay, which the constraints set without a check.
On the endpoints that keep their checks the largest change in slack is 0.9 ps at FF and 1.4 ps at SS, on SI pins, from the combinational cells' conditional delay arcs.
The timer also counts a cell's unloaded output as an endpoint (full adders' carry outputs, 2,408 of them in run 20), with the slack of the paths that run through it, and these are left out of the count.

``scan_enable.tcl`` traces the SE pin of each of the 48,553 scan flops and 416 clock gates back through both levels.
Every cell on the way must be a buffer or an inverter and the only start must be the ``scan_en`` port, and with ``scan_en`` set to 0 and then to 1 every SE pin must take that value, so the inverters come in pairs.
The resizer buffers ``scan_en`` with inverter pairs as well as buffers, which is why those may stand.

rx_clk insertion
----------------

The 350 ps limit holds for a lane's whole rx_clk tree, from the top's ``rx_clk_N`` pin to the last clock pin that the clock reaches, and the capture registers sit on its shortest branch.
``rx_clock.tcl`` therefore reads both levels flat, as the flat timing does, and judges each of the 16 lanes at SS and at FF, one corner per session.

The sinks of lane N are the clock pins that rx_clk_N reaches from its port in func mode.
The script walks forward from the port through both levels and keeps every clock pin that it meets, then adds every register that the timer clocks from rx_clk_N, so a sink found either way is counted.
In the routed partition a lane has 1,884 sinks: the capture registers, the ordered-set detection, descrambler and lane state, the elastic buffer's entries and their 24 write clock gates, its write pointers and overflow flag, the synchronizers that bring its read pointer and grant into rx_clk, and the lane's reset synchronizer.
The figure of a lane is the latest late arrival over its sinks less the late arrival at the port, and its line names the sink that gives it and counts the sinks by kind.

A lane fails when its port carries no clock, when its clock reaches no sink, or when the walk reaches a sink at which the timer gives the clock no arrival (a lane's clock tied off at the partition's pin, for example).
A session fails when its corner is not named SS or FF, when the SRAM's library for that corner is not given, on placed levels, which have no clock tree, and on any input that it cannot read.

On the routed top of run 13, with the partition of run 09, every lane passes at both corners, with 21 ps to spare at SS.
Local lane 1 of each partition is later than local lane 0 by less than a picosecond at SS and by 1.3 ps at FF.
Lanes 1 and 13 tie for the worst figure at SS and every odd lane ties at FF, and the check names lane 1 at both.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion, even lanes (local lane 0)
     - 328.4 to 328.5 ps
     - 182.4 ps
     - 350 ps
   * - Insertion, odd lanes (local lane 1)
     - 328.8 to 329.0 ps
     - 183.7 ps
     - 350 ps
   * - Worst lane as named, and its latest sink
     - lane 1, ``u_pair_0/u_buffer_1.g_entry[21].word[38]``
     - lane 1, ``u_pair_0/u_buffer_1.write_gray[5]``
     -
   * - Sinks per lane
     - 1,884 (1,860 registers, 24 clock gates)
     - 1,884
     -

The capture registers see the clock at about half the figure, and the rest of the lane sets it, as the arrivals of lane 1 at SS show.
The deeper part comes within 3 ps of the 332 ps that run 11 read from the flow's reports.

.. list-table::
   :header-rows: 1

   * - Sinks of lane 1
     - Count
     - Arrival at SS
   * - Capture registers
     - 66
     - 167.8 to 172.2 ps
   * - Write clock gates of the elastic buffer
     - 24
     - 190.6 to 192.8 ps
   * - Ordered-set detection, descrambler and lane state
     - 165
     - 315.2 to 323.8 ps
   * - Elastic-buffer entries
     - 1,584
     - 318.7 to 329.0 ps
   * - Write pointers, synchronizers and overflow flag
     - 43
     - 324.1 to 325.6 ps
   * - Reset synchronizer
     - 2
     - 320.8 ps

With the known fault below, lane 11 reads 506.4 ps at SS, at a register of the slowed entry, and the other 15 lanes keep their figures.
Its capture registers still read 172.0 ps from the top's pin in the flat timing, so a check of the capture registers alone would pass it.
Each session takes a little over a minute, most of it in reading both levels.

Clock-pin slew
--------------

A check of the slew at every pin of the clock tree is asked for only where the constraints limit the slew on clock paths (``set_max_transition -clock_path``).
None of the four constraint files sets any ``set_max_transition``, so no such check is needed.
Sign-off's own clock check still holds the slew at every register's clock pin to 60 ps at the typical corner.

When a check cannot measure
---------------------------

A check never passes on what it could not read.
A missing database, netlist, parasitics or constraints file, a missing clock, a lane without capture registers, a port that its clock does not reach and, on routed levels, a loaded net without parasitics each give a failing item or a ``FAIL`` line with the reason.
A limit can be tightened for a trial through the environment (``LIMIT_RX_SPREAD_PS=20``, for example), but never relaxed.

Each check has a known fault in ``tests/cases/`` and a make target that must see the check fail with a line that only that fault gives.
``make own-check-cases`` runs all ten, and ``make signoff`` runs them after the own checks.

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - The check must fail with
   * - ``own-check-case-rx``
     - ``rx_capture_lane_without_registers.tcl`` asks for a lane 2, which the partition does not have
     - ``FAIL  lane_2``, no register captures ``phy_rx_*_2``
   * - ``own-check-case-tx``
     - ``tx_window_slow_data_pin.tcl`` gives the port buffer of ``phy_tx_valid_1`` a delay of 500 ps
     - ``FAIL  lane_1/window``, with ``phy_tx_valid_1`` as the worst pin
   * - ``own-check-case-core``
     - ``core_clock_without_clock.tcl`` deletes core_clk and the forwarded clocks made from it
     - ``FAIL  core_clk in the partition at SS: no clock core_clk``
   * - ``own-check-case-core-levels``
     - ``core_clock_register_unclocked.tcl`` stops lane 0's rx_clk at the first partition's pin, so that no clock reaches that lane's registers behind the clock mux
     - ``FAIL  core_clk across levels at SS``, which does not reach those sinks
   * - ``own-check-case-area``
     - ``area_all_slvt.tcl`` swaps every standard cell that may change to its SLVT twin
     - ``FAIL  slvt_share``
   * - ``own-check-case-flat``
     - ``flat_timing_slow_boundary_net.tcl`` puts 1500 ps on the top's wire into ``u_pair_3/tx_valid_0``
     - ``FAIL  setup/boundary``, on a path that ends in ``u_pair_3``
   * - ``own-check-case-rx-clock``
     - ``rx_clock_slow_entry_gate.tcl`` gives the write clock gate of elastic-buffer entry 7 on lane 11 a delay of 200 ps, which no capture register sees
     - ``FAIL  lane_11/insertion``, latest at a register of that entry in ``u_pair_5/u_buffer_1``
   * - ``own-check-case-scan-enable``
     - ``scan_enable_capture_moved.tcl`` moves the SE pin of one receive capture flop (``u_pair_4/u_rx_lane_0.capture_data[34]``) to that flop's D net
     - ``FAIL  scan_enable``, naming that flop
   * - ``own-check-case-flat-shift``
     - ``capture_enable_low.tcl`` ties the same flop's SE low, so that shift mode times its D pin, at FF
     - ``FAIL  hold``, on that flop's D pin (-87.8 ps from ``phy_rx_data_8[34]`` on run 21's layouts)
   * - ``own-check-case-shift-arcs``
     - ``capture_enable_low.tcl`` again, at SS, where that flop's SI check drops out
     - ``FAIL  checks_changed``, on one SDFH SI pin

Results
-------

The latest figures are those of run 21, the clean ``make signoff`` run of release 1.2, where all 19 targets pass.
Flat shift timing, now with the conditional checks, has hold +34.8 ps at SS and +8.4 ps at FF, on SI pins of elastic-buffer entries, and setup +376.9 ps at SS.
With the default checks it failed in runs 13 to 19 on the functional D pins of receive scan flops, -14.6 ps at SS and -103.4 ps at FF in run 19, after three attempts at the clocks (runs 13, 14 and 16) that are recorded there.
Flat func timing passes (setup +17.5 ps at SS and +20.6 ps at FF, hold +8.4 ps at FF), rx_clk insertion over every sink is 329.0 ps at SS, core_clk insertion across the levels 562.3 ps with 65.7 ps of skew and 24.4 ps in a partition, utilization is 56.5% and the channels 8.064 um.
The rest of this section records the first routed databases, the run that the checks were first seen on.

The first routed databases of both levels were checked together: 14 targets ran and 6 failed.
The partition holds every receive and transmit target at both corners, and its core_clk skew at SS.
It misses utilization, because its standard cells grew from 10,310 at placement to 15,583 through the clock tree and repair, so the cells and taps fill 72.3% of the core against 58%.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Limit
   * - rx_clk capture spread, lane 0 and lane 1
     - 5.2 and 5.0 ps
     - 5.5 and 5.2 ps
     - 80 ps
   * - rx_clk insertion from the partition's pin, lane 0 and lane 1
     - 122.8 and 153.9 ps
     - 69.8 and 83.0 ps
     - 350 ps
   * - rx_clk insertion from the top's pins, 16 lanes
     - 148.6 to 179.8 ps
     - 85.0 to 98.2 ps
     - 350 ps
   * - rx_clk from the top's pin to the partition's pin
     - 29.5 ps
     - 16.9 ps
     -
   * - Transmit window, lane 0 and lane 1 (data leads the edge)
     - 25.5 and 25.2 ps
     - 11.8 and 10.1 ps
     - 40 ps
   * - core_clk skew in the partition, alone and in each copy
     - 45.8 ps
     - 28.8 ps, reported
     - 80 ps at SS
   * - core_clk skew across the levels (18,575 registers, 32 SRAM clock pins)
     - 91.9 ps
     - 127.7 ps, reported
     - 100 ps at SS
   * - core_clk insertion from the top's pin
     - **641.0 ps**
     - 495.2 ps, reported
     - 595 ps at SS
   * - core_clk insertion in the partition, reported
     - 209.5 ps
     - 122.8 ps
     -
   * - Flat func, worst setup and hold slack
     - **-145.9** and 33.3 ps
     - **-11.7** and 2.3 ps
     - 0 ps
   * - Flat shift, worst setup and hold slack
     - 260.0 and **-672.0** ps
     - 599.2 and **-275.8** ps
     - 0 ps
   * - Partition utilization
     - **72.3%**
     -
     - 58%
   * - SLVT share, partition and top
     - 4.2% (650 of 15,583) and 13.1% (11,168 of 84,946)
     -
     - 32%
   * - Channels between partitions
     - 8.064 um, all seven
     -
     - 10 um

The failures that only the flat design shows are these.

* core_clk insertion. The top's tree does allow for the partition's own tree: it reaches the partitions' pins at 405 to 433 ps and the top's registers at 549 to 619 ps at SS, and the partitions' registers follow at 564 to 641 ps. The skew across the levels therefore holds, but the top's trunk alone takes the top's registers past 595 ps.
* Flat func setup. The paths from the scan inputs of the receive chains (``scan_in[0]`` to ``scan_in[15]``) to the first flop of each chain in the partition miss setup by 120 to 146 ps at SS, through hold buffers added at both levels. The transmit outputs miss their output delays to ``tx_fclk_N`` at the top's pins by 10 to 21 ps at SS and by up to 11.7 ps at FF. The top's own ``scan_out[24]`` misses by 38 ps, on a path that stays in the top.
* Flat shift hold. In shift mode scan_clk reaches the partitions' receive registers through the top's ``scan_clk`` net, which was buffered as data, and then the partition's clock mux and rx tree, about 830 ps after it reaches the top's registers at SS. Every path from a top register into a partition's receive side, such as ``rx_scramble`` into ``u_rx_lane_0.word_data``, then fails hold, by up to 672 ps at SS.

Each of the five known faults fails its check as it must on the same databases.
Each partition session takes a few seconds.
A flat session reads about 155,000 cells and takes a little over a minute, most of it in reading the constraints, whose port budgets look up the mean clock arrival of every register, and all 14 targets take 5 minutes.
