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

**Status: not signed off.** The design is placed at both levels with timing
met at the slow corner. Clock trees, routing, GDS and the whole sign-off run
are still open (see below).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps | partition placed WNS +14.7 ps, TNS 0; top placed WNS +21.7 ps, TNS 0 (partitions as black boxes) | runs/port_place.rst, runs/top_place_regions.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | not judged yet (no clock tree) | |
| Partition cells | about 27,000 (limit 54,000) | 31,659 after synthesis at 8 venues | runs/port_venues.rst |
| Top cells of its own | about 14,000 (limit 28,000, size check 42,000) | 37,715 after synthesis | runs/top_synth_blackbox.rst |
| Partition outline and starting utilization | 1.3:1, 52% | 152.064 x 197.1 um (1.30:1), 54% after synthesis, 58% placed | runs/port_place.rst |
| Top channels | at most 12 um | 12 um spine, 6 um row channels | runs/top_place_regions.rst |
| SLVT share per level | at most 32% | partition 4.4% placed; top about 3% | runs/port_place.rst, runs/top_place_regions.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |
| Insertion delay, skew, tap spread | 595 ps, 100 ps, 25 ps | first H-tree estimate: taps within 0.2 ps, top registers spread 140 ps and up to 636 ps (open) | runs/top_htree_first.rst |
| Hold buffers | under 10% of cell area | not built yet | |
| Static IR drop per rail | 3% (1% top, 2% partition) | not run yet | |
| Flat sign-off at both corners | SIGNOFF PASS | not run yet | |

Figures come from the runs named, made on the commit that carries this
README unless the run record says otherwise. Figures that rest on the SRAM's
typical-only timing view are estimates.

## Closed and open

Closed:

- the specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/plan.rst`), the review table (`doc/design_review.rst`) and
  the integration notes (`doc/integration.rst`);
- the RTL of both levels at full size, 8 venues per partition from trial
  synthesis, and the reference model and self-checking testbench (ten runs,
  all passing);
- synthesis with scan and clock gates, constraints by mode, floorplans, pins,
  power grids and global placement of both levels, with the partition's
  placed netlist proved equal to its RTL.

Open, each listed in `signoff/pending` where sign-off judges it:

- mutants at the top: 25 of 30 caught (bar 26);
- coverage, gate simulation and the whole sign-off run at both levels;
- the partition's clock tree, routing and GDS; the SRAM pin access after the
  R90 turn needs a derived view of the macro (`runs/port_channel_trial.rst`);
- the top's global route (overflow in the spine), its H-tree and its
  register trees within the clock targets;
- the project's own checks: flat timing per neighbour pair, insertion and
  tap spread, SLVT and hold-buffer shares, scan shift and four-state
  simulation.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff` for the design description, the testbench and the mutants
at both levels, the partition's flow through global placement with its
equivalence proof, floorplan check and early sign-off, and the top's early
sign-off on its synthesized netlist.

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
