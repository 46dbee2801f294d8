# rugby-lphy

rugby-lphy is the logical PHY and flit-to-lane interleaver of a CXL x16 port, in ASAP7 at 1.0 GHz.
Each of its sixteen lanes is captured on the PHY's forwarded clock, descrambled, stripped of SKP ordered sets and moved into core_clk through an elastic buffer, then deskewed in a 64x64 SRAM, mapped from physical to logical lanes and handed to the link layer 1024 bits at a time.
Transmit runs the other way on core_clk and leaves every lane with a forwarded clock.
Eight hardened lane-pair partitions (`lphy_lane_pair`) sit along the PHY edge of a 9:1 strip, with the top (`rugby_lphy`) above them.

![Routed top level](doc/images/rugby_lphy_final.png)

The picture is the routed top of run 15 at commit 2f8413f, drawn by `make doc-picture`, which also draws the routed partition.
The partitions are the light blocks along the south edge, and the lane map's wires fill the crossing band above the SRAMs.

## Status

The design is **not signed off**.
The partition `lphy_lane_pair` passes the sign-off command in full (`SIGNOFF PASS`, 26 checks, run 14 at commit b39465f, on the layout of run 09, which the flow rebuilds byte for byte).
The top was rebuilt twice in runs 14 and 15 with the quarter-period scan budgets, the rx_rst_n change, delay on the scan inputs and the forwarded clocks, and one drive step on the long crossing paths.
Run 14's layout went through the whole sign-off command (see the table; its one slack miss, a crossing path at -29.5 ps, is what run 15 fixed), and run 15's layout, the flow as committed, passes sign-off's slack checks in both modes at all three corners (setup +14.1 ps, hold +4.9 ps) and every own check except flat shift-mode hold.
A clean `make signoff` of the committed flow, which the design needs before it is signed off, has not been run.
The RTL is frozen at commit 325c583, with two later changes recorded in the specification (its introduction), and the outline is fixed at 1,589.76 x 164.16 um with partitions of 190.08 x 27.54 um.
The figures below come from the runs named beside them: run 14 (commit b39465f) and run 15 (commit 2f8413f); runs/ has their records and `signoff/pending` the open items.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 26 checks, setup +38.0 ps, hold +4.9 ps | 14 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass (drc, lvs, routing, levels, goals, sdc, clocks, gatesim, mutants, power 217.7 mW among them); slack open on one crossing path (-29.5 ps, fixed in run 15); ir fails on VSS | 14 |
| Setup and hold at SS, TT and FF, both modes, top (sign-off, Liberty view of the partition) | met | setup +14.1 ps, hold +4.9 ps (run 14: setup -29.5 ps on a crossing path) | 15 |
| Flat timing of both levels, func | met | setup +16.3 ps (SS), +16.2 ps (FF); hold +2.5 ps | 15 |
| Flat timing of both levels, shift | met | hold -14.3 ps (SS), -102.0 ps (FF), on functional D pins of receive scan flops | 15 |
| Static IR drop | 2% per rail, 1% per level | partition 0.38% (run 08); top 1.22% on VSS, over the 1% share (a hot spot at lane 3's SRAM clock buffer), VDD within it | 08, 14 |
| Receive throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | bench, test=workload |
| Transmit throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | bench, test=workload |
| Transmit latency, flit pin to lane pin | at most 8 cycles | 5 (x16), 5 and 6 (x8 halves), on the routed netlists | 15 |
| Transmit data against forwarded clock, partition edge | within 40 ps | data leads by 22.0 ps at SS, 18.3 ps at FF | 15 |
| rx_clk insertion, every sink of a lane, from the top's pins | at most 350 ps | 329.0 ps at SS, 183.7 ps at FF | 15 |
| Capture-clock arrival spread | within 80 ps | 5.2 ps at SS, 5.5 ps at FF | 15 |
| core_clk insertion | at most 595 ps | 580.7 ps at SS, flat | 15 |
| core_clk skew | 80 ps in a partition, 100 ps across levels | 24.4 ps; 73.3 ps across levels | 15 |
| Partition utilization | 58% | 56.5% with taps | 15 |
| Channels between partitions | at most 10 um | 8.064 um | 15 |
| SLVT share | at most 32% of cells | partition 0.0% (4 cells), top 14.3% | 14 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 12, 14 |
| Partition size | 24,000 cells estimated | 9,115 synthesized, 15,421 routed (EB_DEPTH 24) | 01, 09 |
| Top size | 17,000 cells estimated | 39,752 synthesized, 85,006 routed | 01, 14 |

Closed: the partition, signed off in full at its frozen outline; the scan ports of the top in both modes; the transmit outputs in flat timing; flat func timing; the rx_clk insertion over every sink; the cell counts, corrected in the specification to the measured sizes; the read response's bound, now specified and checked by the testbench at exactly that bound; the outcome of a far-end retrain beyond the deskew's capacity, specified and checked.

Open, each in `signoff/pending` with its figure:
- Static IR drop of the top on VSS: 1.22% against its 1% share, at `gen_lane[3].u_deskew_ram.u_macro_clock_buffer` (run 14; 0.93% in run 13). The SRAM clock buffers sit in the channel beside the SRAMs, where the grid is thin; not yet diagnosed.
- Flat shift-mode hold on the functional D pins of receive scan flops (-14.3 ps at SS, -102.0 ps at FF). The launch is on the top's register tree and the capture behind the trunk and the partition's receive clock mux, and an earlier tap of the partitions' `scan_clk` would break the receive-to-core synchronizer paths (run 14). Flat timing is the only check of these paths in shift mode.
- A fault in the RTL that delivers wrong receive data without any status: with the lanes beyond the deskew's capacity and a far-end retrain just before the deskew's timeout (`+test=sds_align +seed=1 +retrain_wait=90`, also seed 3, a listed miss), the leading lane's elastic buffer drops words while the deskew aligns, and that lane is delivered shifted until the next SKP marker. The fix, not yet made, is to block and drop alignment while an active lane reports an overflow.

Weaknesses known but not failing:
- Sign-off's timer credits the trunk's whole gap between a late rising and an early falling edge as reconvergence pessimism on the transmit outputs (data on core_clk's rising edge, tx_fclk on its falling edge), about 50 ps more than variation explains. Its output slack there (+58.8 ps at SS) is optimistic; the flat own check, in the layout tool's timer, is the binding figure (+16.3 ps).
- The flow's extraction gives long wires up to 9% less capacitance than sign-off's, so the flow keeps a 40 ps setup margin on long crossing paths (run 14).
- Two mutant survivors at the top (an entry clock gate's clock inverted, and a lost reset on a receive lane's `typed_valid`) and four in the partition. Four are argued equivalent in run 14's record; two partition survivors (an overflow report held as a level, and an underflow reported while held) still want tests.
- The receive side ignores `phy_rx_hdr_N`, so at 32 GT/s a block with an invalid sync header, or one that disagrees with its first word, passes without any status (specification, section Receive lane).
- The change that holds the top's rx_rst_n copies in scan mode is not yet shown by the four-state and scan shift simulations.
- `make signoff` has not run end to end as one command, though each of its steps has.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and testbench checks on both levels, with mutants and coverage at the top, takes the partition through placement with the flow's own checks, proves that netlist equal to the RTL, runs the early sign-off checks on both levels and holds the placed partition to its floorplan and scan targets; it ends with a line `N passed, M failed`.
`make rugby_lphy-gds` takes both levels to GDS and `make views` writes the partition's abstract and timing views; the stages are listed at the top of the Makefile.
`make handoff` writes the hand-off views of both levels, the PHY's timing view, the pin order and the per-lane report under `build/handoff/` (see doc/integration.rst).
`make own-checks` runs the project's own checks of the targets that sign-off does not measure, with flat timing of both levels (see Own checks), and `make simulations SIM_STAGE=final` the scan shift, four-state and transmit latency simulations (see Simulations).
`make signoff` builds both levels to GDS, runs the sign-off command on the partition and then the top, and then the own checks and simulations; it has not yet run end to end as one command, since the top's sign-off run alone takes 2.5 to 3 hours here (runs 13 and 14). `SIGNOFF_JOBS` sets the sign-off command's parallel jobs, and `THREADS` (8) must stay as it is, since the layout depends on it.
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
