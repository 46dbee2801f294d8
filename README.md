# rugby-lphy

rugby-lphy is the logical PHY and flit-to-lane interleaver of a CXL x16 port, in ASAP7 at 1.0 GHz.
Each of its sixteen lanes is captured on the PHY's forwarded clock, descrambled, stripped of SKP ordered sets and moved into core_clk through an elastic buffer, then deskewed in a 64x64 SRAM, mapped from physical to logical lanes and handed to the link layer 1024 bits at a time.
Transmit runs the other way on core_clk and leaves every lane with a forwarded clock.
Eight hardened lane-pair partitions (`lphy_lane_pair`) sit along the PHY edge of a 9:1 strip, with the top (`rugby_lphy`) above them.

![Routed top level](doc/images/rugby_lphy_final.png)

The picture is the routed top of run 19, the clean `make signoff` run at commit 55e5073, whose layout is that of runs 17 and 18 byte for byte, drawn by `make doc-picture`, which also draws the routed partition.
The partitions are the light blocks along the south edge, and the lane map's wires fill the crossing band above the SRAMs.

## Status

Run 19 is one clean `make signoff` run at commit 55e5073: both levels rebuilt from an empty build folder to GDS, the sign-off command on each, the own checks, the simulations, the known-fault cases of both and the hand-off.
Both levels give `SIGNOFF PASS` in it, the partition `lphy_lane_pair` against the release bars (27 checks) and the top `rugby_lphy` with its figures recorded (28 checks), and the hand-off passes with the top's early and late timing views.
The design is **not signed off**, since one of the project's own targets stays open in `signoff/pending` and the run ended with 6 steps passed and 1 failed.
Flat shift-mode hold on the functional D pins of the receive scan flops is -14.6 ps at SS and -103.4 ps at FF after three attempts (runs 13, 14 and 16). These paths matter only in a capture cycle on scan_clk, and flat timing is their only check.
Release 1.0 is still commit 912c155 (run 17), whose layout runs 18 and 19 rebuilt unchanged.
The RTL is frozen at commit 325c583, with three later changes recorded in the specification (its introduction), and the outline is fixed at 1,589.76 x 164.16 um with partitions of 190.08 x 27.54 um.
Commit 892fa39, after the run, adds the settling simulation with its known fault and the bench subtest `core_reset_sds_word_held`; sign-off's design, bench, coverage and mutant checks pass at both levels at commit ebac1ce, which holds it, and `make settling` and `make settling-case` were run alone, but no whole run covers it.
Every figure below comes from run 19 unless the table names another run; runs/ has the records and `signoff/pending` the open items.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS against the release bars, 27 checks, setup +38.0 ps, hold +4.9 ps | 19 |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks (slack, drc, lvs, routing, ir, levels, goals, gatesim, mutants, coverage and power 221.6 mW among them) | 19 |
| Setup and hold at SS, TT and FF, both modes, top (sign-off, Liberty view of the partition) | met | setup +13.2 ps, hold +10.2 ps | 19 |
| Flat timing of both levels, func | met | setup +16.0 ps (SS), +17.8 ps (FF); hold +6.6 ps | 19 |
| Flat timing of both levels, shift | met | hold -14.6 ps (SS), -103.4 ps (FF), on functional D pins of receive scan flops | 19 |
| Static IR drop | 2% per rail, 1% per level | partition 0.32%; top 0.88% on VDD, 0.89% on VSS | 19 |
| Receive throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | 19, bench test=workload |
| Transmit throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | 19, bench test=workload |
| Transmit latency, flit pin to lane pin | at most 8 cycles | 5 (x16 and x16 reversed), 5 and 6 (x8 halves, normal and reversed), on the routed netlists | 19 |
| Transmit data against forwarded clock, partition edge | within 40 ps | data leads by 22.0 ps at SS, 18.3 ps at FF | 19 |
| Transmit budget at the PHY's pins, top with the PHY's view | 400 ps setup, -100 ps hold to tx_fclk | routed netlist setup +1.2 ps at SS, +7.6 ps at FF; the top's early and late views +0.2 and +6.5 ps | 19 |
| rx_clk insertion, every sink of a lane, from the top's pins | at most 350 ps | 329.0 ps at SS, 183.7 ps at FF | 19 |
| Capture-clock arrival spread | within 80 ps | 5.2 ps at SS, 5.5 ps at FF | 19 |
| core_clk insertion | at most 595 ps | 586.6 ps at SS, flat | 19 |
| core_clk skew | 80 ps in a partition, 100 ps across levels | 24.4 ps; 77.6 ps across levels | 19 |
| Partition utilization | 58% | 56.5% with taps | 19 |
| Channels between partitions | at most 10 um | 8.064 um | 19 |
| SLVT share | at most 32% of cells | partition 0.0% (4 cells), top 16.2% | 19 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 19 |
| Partition size | 24,000 cells estimated | 9,115 synthesized, 15,421 routed (EB_DEPTH 24) | 19 |
| Top size | 17,000 cells estimated | 39,780 synthesized, 86,707 routed | 19 |

Closed: both levels' sign-off in one clean run; the scan ports of the top; the transmit outputs in flat timing; flat func timing; the rx_clk insertion over every sink; the top's static IR drop, now that the SRAM clock buffers sit under the supply straps (run 16); a fault that delivered one lane shifted after a far-end retrain beyond the deskew's capacity, fixed in the RTL with a recorded change (run 16); the cell counts; the read response's bound; the four-state demonstration of the scan-mode hold on the receive resets; tests for partition mutants 94 and 18 (commit 086a731, in run 19); the top's timing view at the PHY, whose early and late copies keep each transmit lane's shared core_clk path nominal and read within 1.3 ps of the routed netlist (run 19); a settling simulation, with its known fault, for the elastic buffers' pointer handshake (commit 892fa39).

Open, each in `signoff/pending` with its figure:
- Flat shift-mode hold on the functional D pins of receive scan flops (-14.6 ps at SS, -103.4 ps at FF). The launch is on the top's register tree and the capture behind the partition trunk, the partition's clock mux and its receive tree. The receive side would need scan_clk about 105 ps earlier at FF, while the paths that it launches into the partitions' synchronizers have 78.8 ps of hold, so no clock change alone closes both (run 18, section Flat shift-mode hold by class).

Weaknesses known but not failing:
- Sign-off's timer credits the trunk's whole gap between a late rising and an early falling edge as reconvergence pessimism on the transmit outputs (data on core_clk's rising edge, tx_fclk on its falling edge), about 58 ps more than the layout tool's timer. Sign-off's output slack there is optimistic; the PHY timing of the routed netlist, at +1.2 ps at SS, is the binding figure (doc/integration.rst, section PHY view).
- The flow's extraction gives long wires up to 9% less capacitance than sign-off's, so the route stage keeps a 40 ps setup margin on long crossing paths and the ECO stage removes hold buffers from paths within 20 ps of setup (runs 15 and 16).
- Mutant survivors: two at the top (16, an entry clock gate's clock inverted; 100, a lost reset on a receive lane's `typed_valid`), argued equivalent in run 14's record but not proven, and two in the partition. Partition mutant 100 differs from the design only in lane words with `phy_tx_valid_N` low, which the interface leaves undefined. Partition mutant 101 loads the elastic buffer's read pointer a cycle early; only a pointer bit that settles a cycle late shows it, which the settling simulation models and sign-off's bench may not, so it is caught by `make settling-case` and survives in sign-off (run 19 record).
- The settling simulation delays only the write-pointer synchronizers' bits, on the RTL, in the core reset test (doc/simulations.rst).
- The top's early and late timing views keep the core_clk path that a transmit lane shares with its tx_fclk_N nominal, so they understate its variation for any check of those outputs other than at the PHY's pins (doc/integration.rst, section PHY view).
- The receive side ignores `phy_rx_hdr_N`, so at 32 GT/s a block with an invalid sync header, or one that disagrees with its first word, passes without any status (specification, section Receive lane).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and testbench checks on both levels, with mutants and coverage at the top, takes the partition through placement with the flow's own checks, proves that netlist equal to the RTL, runs the early sign-off checks on both levels and holds the placed partition to its floorplan and scan targets; it ends with a line `N passed, M failed`.
`make rugby_lphy-gds` takes both levels to GDS and `make views` writes the partition's abstract and timing views; the stages are listed at the top of the Makefile.
`make handoff` writes the hand-off views of both levels, the PHY's timing view, the pin order and the per-lane report under `build/handoff/` (see doc/integration.rst).
`make own-checks` runs the project's own checks of the targets that sign-off does not measure, with flat timing of both levels (see Own checks), and `make simulations SIM_STAGE=final` the scan shift, four-state, transmit latency and settling simulations (see Simulations).
`make signoff` builds both levels to GDS, runs the sign-off command on the partition and then the top, each against the release bars where `signoff/pending` holds nothing of its own and with `--record` otherwise, then the own checks, the simulations, the known-fault cases of both and the hand-off. Run 19 took 3 h 42 min, about three hours of it in the top's sign-off run. `SIGNOFF_JOBS` sets the sign-off command's parallel jobs, and `THREADS` (8) must stay as it is, since the layout depends on it.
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
| `doc/lane_report.rst` | The per-lane figures of the routed databases of run 19, generated by `make lane-report` |
| `doc/own_checks.rst`, `doc/simulations.rst` | The project's own checks and simulations |
| `rtl/` | The RTL: `pair/` for the partition, `top/`, `common/` for wrappers of clock muxes, clock gates and synchronizers |
| `model/` | The reference model used by the testbench, and the deskew SRAM's simulation model |
| `tb/` | The self-checking top-level testbench, the scan shift, four-state and transmit latency benches, and the settling model of the elastic buffers' synchronizers |
| `constraints/` | SDC for the func and shift modes of both levels |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and final scripts by level, and the GDS merge |
| `checks/` | The project's own checks of targets that sign-off does not measure, and flat timing |
| `tools/` | Tool-specific scripts and notes |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `runs/` | The run table and records |
