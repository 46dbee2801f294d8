# rugby-lphy

rugby-lphy is the logical PHY and flit-to-lane interleaver of a CXL x16 port, in ASAP7 at 1.0 GHz.
Each of its sixteen lanes is captured on the PHY's forwarded clock, descrambled, stripped of SKP ordered sets and moved into core_clk through an elastic buffer, then deskewed in a 64x64 SRAM, mapped from physical to logical lanes and handed to the link layer 1024 bits at a time.
Transmit runs the other way on core_clk and leaves every lane with a forwarded clock.
Eight hardened lane-pair partitions (`lphy_lane_pair`) sit along the PHY edge of a 9:1 strip, with the top (`rugby_lphy`) above them.

![Routed top level](doc/images/rugby_lphy_final.png)

The picture is the routed top of run 21, the clean `make signoff` run of release 1.2 at commit e7fcf0f, drawn by `make doc-picture`, which also draws the routed partition; the per-lane report (doc/lane_report.rst) is generated on the same run.
The partitions are the light blocks along the south edge, and the lane map's wires fill the crossing band above the SRAMs.

## Status

Release 1.2 is commit e7fcf0f, and the design is **signed off** at it.
Run 21 is one clean `make signoff` at that commit: both levels rebuilt from an empty build folder to GDS, the sign-off command on each against the release bars, the own checks, the simulations, the known-fault cases of both and the hand-off.
Both levels give `SIGNOFF PASS` against the release bars, the partition `lphy_lane_pair` with 27 checks and the top `rugby_lphy` with 29, `signoff/pending` holds nothing, and the run ended `7 passed, 0 failed`.
Release 1.2 mends two faults of the top's deskew: a lane that lost words at a post-SKP marker made the other lanes discard good words, and a `SKEW_N` read just before an alignment's first beat mixed two alignments (runs/21-deskew-realignment.rst).
The RTL is frozen at commit 325c583, with four later changes recorded in the specification (its introduction), and the outline is fixed at 1,589.76 x 164.16 um with partitions of 190.08 x 27.54 um.
Release 1.1 was commit c4ea0fc (run 20), and release 1.0, which was not signed off, commit 912c155 (run 17).
Every figure below comes from run 21 unless the table names another run; runs/ has the records.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS against the release bars, 27 checks, setup +38.0 ps, hold +4.9 ps | 21 |
| Sign-off, top | SIGNOFF PASS | PASS against the release bars, 29 checks (slack, drc, lvs, routing, ir, levels, goals, record, gatesim, mutants, coverage and power 218.5 mW among them) | 21 |
| Setup and hold at SS, TT and FF, both modes, top (sign-off, Liberty view of the partition) | met | setup +4.8 ps, hold +7.5 ps | 21 |
| Flat timing of both levels, func | met | setup +17.5 ps (SS), +20.6 ps (FF); hold +8.4 ps | 21 |
| Flat timing of both levels, shift, with the scan cells' conditional checks | met | hold +34.8 ps (SS), +8.4 ps (FF); setup +376.9 ps (SS) | 21 |
| Static IR drop | 2% per rail, 1% per level | partition 0.32%; top 0.73% on VDD, 0.75% on VSS | 21 |
| Receive throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | 21, bench test=workload |
| Transmit throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | 21, bench test=workload |
| Transmit latency, flit pin to lane pin | at most 8 cycles | 5 (x16 and x16 reversed), 5 and 6 (x8 halves, normal and reversed), on the routed netlists | 21 |
| Transmit data against forwarded clock, partition edge | within 40 ps | data leads by 22.0 ps at SS, 18.3 ps at FF | 21 |
| Transmit budget at the PHY's pins, top with the PHY's view | 400 ps setup, -100 ps hold to tx_fclk | routed netlist setup +1.9 ps at SS, +10.6 ps at FF; the top's early and late views +0.7 and +9.5 ps | 21 |
| rx_clk insertion, every sink of a lane, from the top's pins | at most 350 ps | 329.0 ps at SS, 183.7 ps at FF | 21 |
| Capture-clock arrival spread | within 80 ps | 5.2 ps at SS, 5.5 ps at FF | 21 |
| core_clk insertion | at most 595 ps | 562.3 ps at SS, flat | 21 |
| core_clk skew | 80 ps in a partition, 100 ps across levels | 24.4 ps; 65.7 ps across levels | 21 |
| Partition utilization | 58% | 56.5% with taps | 21 |
| Channels between partitions | at most 10 um | 8.064 um | 21 |
| SLVT share | at most 32% of cells | partition 0.0% (4 cells), top 14.8% | 21 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.8% and 99.7% | 21 |
| Partition size | 24,000 cells estimated | 9,115 synthesized, 15,421 routed (EB_DEPTH 24) | 21 |
| Top size | 17,000 cells estimated | 41,762 synthesized, 88,413 routed | 21 |

Closed in release 1.2: the deskew's realignment at a post-SKP marker, which now takes the larger group of lanes to be in step, so lanes that lost words wait and the others keep every word; `SKEW_N` reads that return one alignment's values; a bench test for each, which fails on the RTL before the change (runs/21-deskew-realignment.rst).
The commits after e7fcf0f hold the record of run 21, its figures in the documents, one sentence of the interface on realignment when half or more of the lanes slip, and the warnings table; none of them changes the design, the constraints or a check's verdict.
Closed in release 1.1: flat shift-mode timing with two own checks beside it; a whole clean run over the settling simulation; the capture pulse report; the table of warnings in the logs (tools/README.rst); proofs for two of the top's mutant survivors (doc/simulations.rst).
Closed before: both levels' sign-off in one clean run; the scan ports of the top; the transmit outputs in flat timing; flat func timing; the rx_clk insertion over every sink; the top's static IR drop (run 16); a fault that delivered one lane shifted after a far-end retrain beyond the deskew's capacity, fixed in the RTL with a recorded change (run 16); the cell counts; the read response's bound; the four-state demonstration of the scan-mode hold on the receive resets; tests for partition mutants 94 and 18; the top's timing view at the PHY (run 19).

Known weaknesses:
- Capture pulse. A stuck-at capture pulse (`scan_mode` 1, `scan_en` 0, one scan_clk pulse) is not one of the two modes, and no target holds it. In it the receive registers' D pins miss hold against the top's lane settings and the PHY inputs, which reach them before the later receive scan clock: 2,402 endpoints, worst -104.3 ps (`rx_seed` into the receive scrambler state) at FF, 577 endpoints, worst -18.9 ps (`phy_rx_data_10[34]` into its capture flop) at SS. Pattern generation must hold every lane's `rx_enable` and `enable_pick` at 1 by a cell constraint, so that no lane setting is written in a capture cycle, and keep the PHY inputs steady across the pulse; with both no path misses (worst +4.0 ps at FF). That rule rests on reading the lane settings' RTL and has not been tried in pattern generation. `make capture-pulse` reports it by class (doc/integration.rst, section Capture pulse).
- The receive side ignores `phy_rx_hdr_N`, so at 32 GT/s a block with an invalid sync header, or one that disagrees with its first word, passes without any status (specification, section Receive lane).
- View limits. The top's early and late timing views keep the core_clk path that a transmit lane shares with its tx_fclk_N nominal, so they understate its variation for any check of those outputs other than at the PHY's pins (doc/integration.rst, section PHY view). The SRAM has a typical view only, with 10% of variation each way.
- Sign-off's timer credits the trunk's whole gap between a late rising and an early falling edge as reconvergence pessimism on the transmit outputs, 54 to 58 ps more than the layout tool's timer. Sign-off's output slack there is optimistic; the PHY timing of the routed netlist, at +1.9 ps at SS, is the binding figure (doc/integration.rst, section PHY view).
- The flow's extraction gives long wires up to 9% less capacitance than sign-off's, so the route stage keeps a 40 ps setup margin on long crossing paths and the ECO stage removes hold buffers from paths within 20 ps of setup (runs 15 and 16).
- Mutant survivors: four at the top and two in the partition, which the release bars allow. Top mutants 0 and 97, in the deskew's realignment, are argued from the RTL, without a proof, to change nothing at the ports beyond one more whole beat of the old training when receive leaves alignment, which the interface allows (doc/simulations.rst, section Survivors in the deskew's realignment). Top mutant 104 (a lost reset on a receive lane's `typed_valid`) is proven equivalent at the receive lane's outputs with no depth limit, under the reset synchronizer's proven property that a lane reset lasts two edges (`make proofs`). Top mutant 16 (an entry clock gate on the inverted clock) is checked only to 105 steps, about 52 cycles, from a zero state with both clocks of one period (`make proof-entry-window`), which leaves out the clocks' slip. Partition mutant 100 differs from the design only in lane words with `phy_tx_valid_N` low, which the interface leaves undefined. Partition mutant 101 loads the elastic buffer's read pointer a cycle early; only a pointer bit that settles a cycle late shows it, so it is caught by `make settling-case` and survives in sign-off (doc/simulations.rst).
- A bounded model check of one elastic buffer with free-running clocks, in a harness that is not in the repository, found a possible fault that no simulation has shown: two single-cycle disables of a lane about seven rx_clk cycles apart, the second missed by the read side in a rare clock slip, after which the read side reads ahead of the write pointer (doc/integration.rst, section Known weaknesses).
- The settling simulation delays only the write-pointer synchronizers' bits, on the RTL, in the core reset test (doc/simulations.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and testbench checks on both levels, with mutants and coverage at the top, takes the partition through placement with the flow's own checks, proves that netlist equal to the RTL, runs the early sign-off checks on both levels and holds the placed partition to its floorplan and scan targets; it ends with a line `N passed, M failed`.
`make rugby_lphy-gds` takes both levels to GDS and `make views` writes the partition's abstract and timing views; the stages are listed at the top of the Makefile.
`make handoff` writes the hand-off views of both levels, the PHY's timing view, the pin order and the per-lane report under `build/handoff/` (see doc/integration.rst).
`make own-checks` runs the project's own checks of the targets that sign-off does not measure, with flat timing of both levels (see Own checks), and `make simulations SIM_STAGE=final` the scan shift, four-state, transmit latency and settling simulations (see Simulations).
`make capture-pulse` reports the timing of a stuck-at capture pulse by class, `make proofs` and `make proof-cases` run the proofs on the receive path (`make proof-entry-window`, about 45 minutes, the bounded one), and `make log-warnings` compares the warnings in a build's logs with the table in tools/README.rst.
`make signoff` builds both levels to GDS, runs the sign-off command on the partition and then the top, each against the release bars where `signoff/pending` holds nothing of its own and with `--record` otherwise, then the own checks, the simulations, the known-fault cases of both and the hand-off. Run 21 took 2 h 8 min, most of it in the top's sign-off run. `SIGNOFF_JOBS` sets the sign-off command's parallel jobs, and `THREADS` (8) must stay as it is, since the layout depends on it.
Every stage is redone only when the content of its inputs changes.
`build/` may be a link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, Verilator and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and SymbiYosys for the proofs.
The synthesis, layout, simulation and equivalence tools, their versions and the steps they run are listed in `tools/README.rst`.

## Contents

| Path | What |
|---|---|
| `doc/specification.rst` | The specification: units, pipeline, clocking, floorplan and the derivations of the main sizes |
| `doc/interface.rst` | Ports, lane words, registers, resets and the outcome where requests meet |
| `doc/design_review.rst` | The review table of the plan |
| `doc/integration.rst` | Notes for chip integration |
| `doc/lane_report.rst` | The per-lane figures of the routed databases of run 19, generated by `make lane-report` |
| `doc/own_checks.rst`, `doc/simulations.rst` | The project's own checks and simulations |
| `rtl/` | The RTL: `pair/` for the partition, `top/`, `common/` for wrappers of clock muxes, clock gates and synchronizers |
| `model/` | The reference model used by the testbench, and the deskew SRAM's simulation model |
| `tb/` | The self-checking top-level testbench, the scan shift, four-state and transmit latency benches, and the settling model of the elastic buffers' synchronizers |
| `constraints/` | SDC for the func and shift modes of both levels |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and final scripts by level, and the GDS merge |
| `checks/` | The project's own checks of targets that sign-off does not measure, flat timing and the capture pulse report |
| `formal/` | Proofs on the receive path for two of the top's mutants |
| `tools/` | Tool-specific scripts and notes |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `runs/` | The run table and records |
