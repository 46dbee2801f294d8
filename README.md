# rugby-lphy

rugby-lphy is the logical PHY and flit-to-lane interleaver of a CXL x16 port, in ASAP7 at 1.0 GHz.
Each of its sixteen lanes is captured on the PHY's forwarded clock, descrambled, stripped of SKP ordered sets and moved into core_clk through an elastic buffer, then deskewed in a 64x64 SRAM, mapped from physical to logical lanes and handed to the link layer 1024 bits at a time.
Transmit runs the other way on core_clk and leaves every lane with a forwarded clock.
Eight hardened lane-pair partitions (`lphy_lane_pair`) sit along the PHY edge of a 9:1 strip, with the top (`rugby_lphy`) above them.

![Routed top level](doc/images/rugby_lphy_final.png)

The picture is the routed top of run 13 at commit 9953ed5, drawn by `make doc-picture`, which also draws the routed partition.
The partitions are the light blocks along the south edge, and the lane map's wires fill the crossing band above the SRAMs.

## Status

The design is **not signed off**.
The partition `lphy_lane_pair` has passed the sign-off command in full (`SIGNOFF PASS`, run 09, and again on the same build in run 13).
The top has had its first full sign-off run (run 13): every check ran to its end, and it fails only setup and hold on the scan ports of the partitions' chains, which are on the open list. Its verdict was SIGNOFF FAIL, but ten of the failing checks failed only on rows of the pending list left from run 10 for checks that now pass; those rows are removed, and the levels check, open in that run because the partition's report predated the change to rugby_lphy.sv, passed once the partition was run again.
Flat timing of both levels still fails by 2.6 to 133 ps, on scan paths in func mode, one transmit output at FF and the functional D pins of receive scan flops in shift mode (run 13).
The RTL is frozen at commit 325c583, with one later change for the shift-mode clock across the levels (specification, introduction and Clocks and modes), and the outline is fixed at 1,589.76 x 164.16 um with partitions of 190.08 x 27.54 um (specification, section Frozen outline).
The figures below come from commit 9953ed5 (own checks with the core_clk check of e871f62, partition sign-off rerun at 7d4f332) and the runs named beside them; runs/ has their records and `signoff/pending` the open items.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 26 checks, setup +38.0 ps, hold +4.9 ps | 09, 13 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 18 checks passed, 10 failed only on stale pending rows (drc, lvs, routing, ir, clocks, sdc, gatesim among them), slack open on scan ports, levels open and since passed alone | 13 |
| Setup and hold at SS and FF, top (sign-off, Liberty view of the partition) | met | setup -9.7 ps (scan_in into a core chain), -50.9 ps (receive chains' scan_out); hold -14.8 ps (core-chain scan_in, FF) | 13 |
| Flat timing of both levels | met | func setup -133.4 ps (scan_in), -4.8 ps (phy_tx_start_9, FF); shift hold -2.6 ps (SS), -105.6 ps (FF), on receive D pins | 13 |
| Static IR drop | 2% per rail, 1% per level | partition 0.38% (run 08); top 0.92% on VDD, 0.93% on VSS | 08, 13 |
| Receive throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | bench, test=workload |
| Transmit throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | bench, test=workload |
| Transmit latency, flit pin to lane pin | at most 8 cycles | 5 (x16), 6 (x8 second half), on the routed netlists | 13 |
| Transmit data against forwarded clock, partition edge | within 40 ps | data leads by 22.0 ps at SS, 18.3 ps at FF | 13 |
| rx_clk insertion, capture-clock spread | 350 ps, 80 ps | 172.2 ps from the top's pins to the capture registers (about 332 ps to the rest of the lane), 4.9 ps | 11, 13 |
| core_clk insertion | at most 595 ps | 582.6 ps at SS, flat | 13 |
| core_clk skew | 80 ps in a partition, 100 ps across levels | 24.4 ps; 61.2 ps across levels | 13 |
| Partition utilization | 58% | 56.5% with taps | 09, 13 |
| Channels between partitions | at most 10 um | 8.064 um | 13 |
| SLVT share | at most 32% of cells | partition 0.0% (4 cells), top 15.4% | 13 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 12 |
| Partition size | 24,000 cells planned | 9,115 synthesized, 15,421 routed (EB_DEPTH 24) | 09 |
| Top size | 17,000 cells planned | 39,752 synthesized, 85,065 routed | 13 |

Closed: the partition, signed off in full at its frozen outline; the specification, interface and review table; the RTL at freeze; the testbench (twelve runs, 100% line and branch coverage, mutant bars met); scan shift through all 35 chains, the four-state reset check and the transmit latency on the routed netlists; both levels routed and merged to GDS; the top's first full sign-off run, in which drc, lvs, routing, the drop, the clocks, the constraint audits, crossings, gate-level simulation and power pass.

Open, each in `signoff/pending` with its figure:
- Top setup and hold on the scan inputs of the partitions' core chains (`scan_in[16..23]`): the port's 500 ps budget and the partition's view leave about 265 ps at SS, which the hold buffers for FF fill; one port misses setup at SS and five others hold at FF. An ECO on the routed top that adds delay only on those five has not been tried, nor a wider window from the partition's side.
- Top setup on the 16 receive chains' `scan_out` in func mode (-50.9 ps), from the partition's shift-mode hold padding against the top's 500 ps budget; the fix is in the partition (end each receive chain on a flop of the capture branch, or budget the port against its pin).
- Flat timing across the levels: scan paths in func mode, `phy_tx_start_9` at FF, and in shift mode the functional D pins of receive scan flops, which scan_en deselects; these are timed against scan_clk's mean arrival, which the receive registers trail by about 140 ps at FF.
- Cell counts against the plan (partition far below, top above).
- Weaknesses known but not failing: three mutant survivors at the top and four at the partition that no test catches yet (runs 09, 12, 13); a read response that can wait long behind a receive backlog, which the specification allows, while the testbench gives up after 4,000 cycles; the top's rx_rst_n synchronizers into core_clk are not held by scan_mode; `EB_OVERFLOW` was seen on the leading lane after a far-end retrain with the lanes already beyond the deskew's capacity, unexplained; `make signoff` has not run end to end in one command, though each of its steps has.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and testbench checks on both levels, with mutants and coverage at the top, takes the partition through placement with the flow's own checks, proves that netlist equal to the RTL, runs the early sign-off checks on both levels and holds the placed partition to its floorplan and scan targets; it ends with a line `N passed, M failed`.
`make rugby_lphy-gds` takes both levels to GDS and `make views` writes the partition's abstract and timing views; the stages are listed at the top of the Makefile.
`make own-checks` runs the project's own checks of the targets that sign-off does not measure, with flat timing of both levels (see Own checks), and `make simulations SIM_STAGE=final` the scan shift, four-state and transmit latency simulations (see Simulations).
`make signoff` builds both levels to GDS, runs the sign-off command on the partition and then the top, and then the own checks and simulations; it has not yet run end to end as one command, since the top's sign-off run alone takes about 2 h 34 min here at 13 cores (run 13).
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
