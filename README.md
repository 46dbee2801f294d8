# rugby-lphy

rugby-lphy is the logical PHY and flit-to-lane interleaver of a CXL x16 port, in ASAP7 at 1.0 GHz.
Each of its sixteen lanes is captured on the PHY's forwarded clock, descrambled, stripped of SKP ordered sets and moved into core_clk through an elastic buffer, then deskewed in a 64x64 SRAM, mapped from physical to logical lanes and handed to the link layer 1024 bits at a time.
Transmit runs the other way on core_clk and leaves every lane with a forwarded clock.
Eight hardened lane-pair partitions (`lphy_lane_pair`) sit along the PHY edge of a 9:1 strip, with the top (`rugby_lphy`) above them.

![Placed top level](doc/images/rugby_lphy_place.png)

The picture is the placed top from run 06 at commit 7de6ddb, drawn by `make doc-picture`; the partitions are the light blocks along the south edge and the SRAMs stand above them.

## Status

The design is **not signed off**.
Both levels are synthesized and placed at full size at 1.0 GHz; clock trees, routing, GDS and the full sign-off run come next.
The figures below come from commit 7de6ddb and the runs named beside them; runs/ has their records.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, partition, placed | within 5% of the period | WNS +26.8 ps | 06 |
| Setup at SS, top, placed | within 5% of the period | WNS +15.8 ps | 06 |
| Hold at SS and FF | met | not measured (no clock tree yet) | |
| Receive throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | bench, test=workload |
| Transmit throughput, x16 64 GT/s | 2 cycles per 256-byte flit | 2.0 | bench, test=workload |
| Transmit latency | at most 8 cycles | 5 (x16), 7 or 8 (x8 second half at 32 GT/s) | bench, test=workload |
| Transmit data against forwarded clock, partition edge | within 40 ps | data 1.9 to 5.0 ps behind the forwarded edge at SS, estimate with an ideal tree | 04 |
| rx_clk insertion, capture-clock spread | 350 ps, 80 ps | not measured (no clock tree yet) | |
| core_clk insertion, skew | 595 ps; 80 ps in a partition, 100 ps across levels | not measured (no clock tree yet) | |
| Partition utilization | 58% | 60% after placement | 06 |
| Channels between partitions | at most 10 um | 8.06 um | 06 |
| SLVT share | at most 32% of cells | partition 2.7%, top 14.8% after placement | 06 |
| Static IR drop | 2% per rail, 1% per level | top 1.08% estimate at placement, at the unbuffered clock mux, without the partitions' current | 06 |
| Partition size | 24,000 cells planned | 9,156 synthesized (EB_DEPTH 24) | 01 |
| Top size | 17,000 cells planned | 42,942 synthesized | 06 |

Closed: the specification and interface, the review table, the whole RTL at full size, the testbench (all twelve runs pass in the sign-off command's bench check, with the throughput and latency figures above), the mutant check (passed, with five survivors that still want better tests), constraints for both modes and levels, and both levels placed within 5% of the period at SS.
Open: clock trees, routing, GDS and the full sign-off run; the cell counts against the plan, partition utilization and the drop estimate, as listed in `signoff/pending` with their figures.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and testbench checks on both levels, takes the partition through placement with the flow's own checks, proves that netlist equal to the RTL, runs the early sign-off checks on both levels and holds the placed partition to its floorplan and scan targets; it ends with a line `N passed, M failed`.
`make rugby_lphy-place` takes both levels through placement; the stages are listed at the top of the Makefile.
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
| `rtl/` | The RTL: `pair/` for the partition, `top/`, `common/` for wrappers of clock muxes, clock gates and synchronizers |
| `model/` | The reference model used by the testbench, and the deskew SRAM's simulation model |
| `tb/` | The self-checking top-level testbench |
| `constraints/` | SDC for the func and shift modes of both levels |
| `flow/` | Floorplan, power grid and placement scripts by level |
| `tools/` | Tool-specific scripts and notes |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `runs/` | The run table and records |
