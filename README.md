# Bungalow-FRP

Bungalow-FRP is the replay engine of a market-data replay appliance ASIC. It
plays recorded exchange feeds out of eight 100G MAC client ports at a speed
that you choose. A capture DMA engine streams recorded packets into two
512-bit AXI4-Stream inputs; the top (`frp_top`) carries them down a central
spine to eight hardened partitions (`frp_port`, one per port), each with
eight 256 x 128 SRAM banks, a rescale unit, a tournament tree of venue heads
and a pacer in front of a 128-bit MAC client port. The block runs on one
clock, `clk`, at 1.0625 GHz (941 ps) in ASAP7.

<img src="doc/layout_top.png" alt="Placed top" width="200">

The picture is the placed top (eight partitions as macros, the top's own
cells in the spine and bands), drawn by `make picture-top`.

**Status: not signed off.** The partition is routed and has run the whole
sign-off: timing, clocks, DRC, LVS, routing and the function checks pass, and
its static IR drop does not. The top is placed with its scripted H-tree and
routes globally with no overflow, but its detailed route does not close yet,
so it has no GDS and no sign-off run. The figures below come from commit
2ae7bef (partition sign-off in `runs/port_signoff.rst`) and 30e704b (top);
the later commits change only the RTL of the origin registers, the CI and
the documents.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, no violation | partition +43.3 ps routed and extracted; top -53.2 ps at global route | runs/port_signoff.rst, runs/top_route.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition +21.8 ps SS, +4.4 ps FF; top not repaired yet | runs/port_signoff.rst |
| Flat sign-off at both corners | SIGNOFF PASS | partition SIGNOFF FAIL on IR drop, RTL reader, record; top not run | runs/port_signoff.rst |
| Partition cells | about 27,000 (limit 54,000) | 31,669 after synthesis at 8 venues | runs/port_venues.rst |
| Top cells of its own | about 14,000 (limit 28,000) | 37,715 after synthesis (open) | runs/top_synth_blackbox.rst |
| Partition outline, starting utilization | about 1.3:1, 52% | 152.064 x 197.1 um (1.30:1), 54% after synthesis (open), 60.2% routed | runs/port_venues.rst, runs/port_signoff.rst |
| Top channels | at most 12 um | row channels 6 um; spine 12.024 um, 24 nm over (open) | runs/own_checks.rst |
| SLVT share per level | at most 32% | partition 6.2%; top 4.3% placed | runs/port_signoff.rst, runs/own_checks.rst |
| Partition insertion (plan's share) | 210 ps | mean arrival 205 ps at SS, latest branch 229 ps | runs/port_clock.rst |
| Insertion, pin to any flop | at most 595 ps | top on placement estimates: 612 ps at SS (open) | runs/top_htree_scripted.rst |
| Skew | at most 100 ps | partition 26.7 ps; top registers 38 ps on estimates | runs/port_signoff.rst, runs/top_htree_scripted.rst |
| Tap arrival spread, SS and FF | at most 25 ps | 0.1 ps on placement estimates | runs/top_htree_scripted.rst |
| Hold buffers | under 10% of cell area | partition 5.1% | runs/port_signoff.rst |
| Static IR drop per rail | 1% top, 2% partition | partition 8.3% VDD, 8.6% VSS (open); top not run | runs/port_signoff.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |

The SRAM has a typical-only timing view (timed with a 10% derate), so every
figure on paths through it is an estimate.

## Closed and open

Closed:

- the specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/plan.rst`), the review table (`doc/design_review.rst`) and
  the integration notes (`doc/integration.rst`);
- the RTL of both levels at full size, 8 venues per partition from trial
  synthesis, with an elaboration check of the venue count;
- the reference model and the self-checking testbench: twelve runs, all
  passing; mutants 26 of 30 and 18 of 20 at the top, 28 of 30 and 20 of 20
  in the partition; lines and branches at 100% and 99.75%;
- synthesis with scan and clock gates, constraints by mode, floorplans, pins,
  power grids and placement of both levels, with the partition's placed
  netlist proved equal to its RTL;
- the partition through clock tree, routing, ECO, GDS, its LEF and a timing
  view per corner.

Open, each listed in `signoff/pending` where sign-off judges it:

- the partition's IR drop (the grid leaves the SRAM pin channels fed over
  M1 and M2 rails) and its starting utilization of 54% against 52%;
- the partition's `rtl` check, which could not read the RTL of that layout;
  the origin registers were since rewritten so the reader maps them, and the
  layout must be rebuilt on that RTL;
- the top's detailed route (violations where the north band meets the
  spine), its ECO, GDS and sign-off run, its insertion delay, its own scan
  chains, its cell count and the spine width;
- the project's own checks (`make signoff-own`), which have only run on
  placed databases so far (`runs/own_checks.rst`);
- RTL freeze.

## Use

The test command, which CI runs, is

    make ci

It runs the elaboration check of the venue count, `signoff` for the design
description, the testbench and the mutants at both levels, the partition's
flow through global placement with its equivalence proof, floorplan check and
early sign-off, and the top's early sign-off on its synthesized netlist. It
takes about 12 minutes.

`make signoff` builds every level to GDS and runs the whole sign-off of both
levels and the project's own checks (`make signoff-own`). It runs outside
CI and takes hours.

The project needs the `signoff` command (the sign-off of record), the
OpenROAD flow's ASAP7 platform (`$FLOW_HOME/platforms/asap7`), Verilator,
OpenROAD and the team's synthesis, layout, simulation and equivalence tools,
which `tools/README.rst` names with their versions and steps.

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the SRAM macro (plain write) and the clock gate |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement and clock scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `runs/` | the run table and a record of each deciding run |
| `doc/` | specification, plan, review and integration notes |
| `tools/` | everything that names the team's tools |
