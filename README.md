# rugby-lphy

rugby-lphy is the logical PHY and flit-to-lane interleaver of a CXL x16 port, in ASAP7 at 1.0 GHz.
Each of its sixteen lanes is captured on the PHY's forwarded clock, descrambled, stripped of SKP ordered sets and moved into core_clk through an elastic buffer, then deskewed in a 64x64 SRAM, mapped from physical to logical lanes and handed to the link layer 1024 bits at a time.
Transmit runs the other way on core_clk and leaves every lane with a forwarded clock.
Eight hardened lane-pair partitions (`lphy_lane_pair`) sit along the PHY edge of a 9:1 strip, with the top (`rugby_lphy`) above them.

![Routed top level](doc/images/rugby_lphy_final.png)

The picture is the routed top of run 10 at commit c2f1694, drawn by `make doc-picture`, which also draws the routed partition.
The partitions are the light blocks along the south edge, and the lane map's wires fill the crossing band above the SRAMs.

## Status

The design is **not signed off**.
The partition `lphy_lane_pair` has passed the sign-off command in full (`SIGNOFF PASS`, run 09).
The top reaches GDS with routing clean, but its only full sign-off run was stopped before it finished, and it fails setup, hold and the drop limit (run 10); flat timing of both levels fails in shift mode (run 11).
The RTL is frozen at commit 325c583, and the outline is fixed at 1,589.76 x 164.16 um with partitions of 190.08 x 27.54 um (specification, section Frozen outline).
The figures below come from commit c2f1694 and the runs named beside them; runs/ has their records and `signoff/pending` the open items.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 26 checks, setup +38.0 ps, hold +4.9 ps | 09 |
| Sign-off, top | SIGNOFF PASS | not finished; slack, ir and crossings failed before the stop | 10 |
| Setup and hold at SS and FF, top (flow's reports, SPEF) | met | setup -48.7 ps (scan_out and phy_tx through the partition's view), hold +8.4 ps | 10 |
| Flat timing of both levels | met | func setup -120.9 ps (scan_in), phy_tx -24.3 ps; shift hold -566.4 ps | 11 |
| Receive throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | bench, test=workload |
| Transmit throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | bench, test=workload |
| Transmit latency, flit pin to lane pin | at most 8 cycles | 5 (x16), 6 (x8 second half), on the routed netlists | 11 |
| Transmit data against forwarded clock, partition edge | within 40 ps | data leads by 22.0 ps at SS, 18.3 ps at FF | 11 |
| rx_clk insertion, capture-clock spread | 350 ps, 80 ps | 146.2 ps to the capture registers (about 332 ps to the rest of the lane), 4.9 ps | 11 |
| core_clk insertion | at most 595 ps | 564.2 ps at SS, flat | 11 |
| core_clk skew | 80 ps in a partition, 100 ps across levels | 24.4 ps; late arrivals across levels within 60.0 ps | 10, 11 |
| Partition utilization | 58% | 56.5% with taps | 09 |
| Channels between partitions | at most 10 um | 8.064 um | 10 |
| SLVT share | at most 32% of cells | partition 2.4%, top 16.1% | 09, 10 |
| Static IR drop | 2% per rail, 1% per level | partition 0.38% (run 08); top 3.0% | 08, 10 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 12 |
| Partition size | 24,000 cells planned | 9,115 synthesized, 15,421 routed (EB_DEPTH 24) | 09 |
| Top size | 17,000 cells planned | 39,680 synthesized, 84,761 routed | 10 |

Closed: the partition, signed off in full at its frozen outline; the specification, interface and review table; the RTL at freeze; the testbench (twelve runs, 100% line and branch coverage, mutant bars met); scan shift through all 35 chains, the four-state reset check and the transmit latency on the routed netlists; both levels routed with no router violations and merged to GDS.

Open, each in `signoff/pending` with its figure:
- The top's full sign-off run, which takes more than two hours here; the constraint audit times each of its 4,400 ports on its own.
- Top setup on the receive chains' `scan_out` in func mode and on the transmit outputs, hold on `scan_in[20]` at FF, and one `ll_tx_cfg_ready` path repaired since but not signed off.
- Top drop of 3.0% against 1%, mostly in the top's grid at the middle of the crossing band.
- Shift-mode hold across the levels, which only flat timing shows: the partitions' receive trees take scan_clk from a net that repair buffered as data. A scan_clk tree balanced to the core_clk trunk is needed.
- Cell counts against the plan (partition far below, top above).
- Weaknesses known but not failing: three mutant survivors at the top and four at the partition that no test catches yet (runs 09, 12); a read response that can wait long behind a receive backlog, which the specification allows, while the testbench gives up after 4,000 cycles; the top's rx_rst_n synchronizers into core_clk are not held by scan_mode; `EB_OVERFLOW` was seen on the leading lane after a far-end retrain with the lanes already beyond the deskew's capacity, unexplained; the top's floorplan check still flags the one link-layer pin moved to the centre on purpose.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and testbench checks on both levels, with mutants and coverage at the top, takes the partition through placement with the flow's own checks, proves that netlist equal to the RTL, runs the early sign-off checks on both levels and holds the placed partition to its floorplan and scan targets; it ends with a line `N passed, M failed`.
`make rugby_lphy-gds` takes both levels to GDS and `make views` writes the partition's abstract and timing views; the stages are listed at the top of the Makefile.
`make own-checks` runs the project's own checks of the targets that sign-off does not measure, with flat timing of both levels (see Own checks), and `make simulations SIM_STAGE=final` the scan shift, four-state and transmit latency simulations (see Simulations).
`make signoff` builds both levels to GDS, runs the sign-off command on the partition and then the top, and then the own checks and simulations; it has not yet run end to end, since the top's sign-off run alone takes more than two hours here.
Every stage is redone only when the content of its inputs changes.
`build/` may be a link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, Verilator and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.
The synthesis, layout, simulation and equivalence tools, their versions and the steps they run are listed in `tools/README.rst`.

## Contents

| Path | What |
|---|---|
| `doc/specification.rst` | The specification: units, pipeline, clocking, floorplan and the derivations of the main sizes |
| `doc/interface.rst` | Ports, lane words, registers, resets and the outcome where requests meet |
| `doc/design_review.rst` | The review table of the plan |
| `doc/integration.rst` | Notes for chip integration |
| `doc/own_checks.rst`, `doc/simulations.rst` | The project's own checks and simulations |
| `rtl/` | The RTL: `pair/` for the partition, `top/`, `common/` for wrappers of clock muxes, clock gates and synchronizers |
| `model/` | The reference model used by the testbench, and the deskew SRAM's simulation model |
| `tb/` | The self-checking top-level testbench, and the scan shift, four-state and transmit latency benches |
| `constraints/` | SDC for the func and shift modes of both levels |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and final scripts by level, and the GDS merge |
| `checks/` | The project's own checks of targets that sign-off does not measure, and flat timing |
| `tools/` | Tool-specific scripts and notes |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `runs/` | The run table and records |
