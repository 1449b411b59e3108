# Bungalow-FRP

Bungalow-FRP is the replay engine of a market-data replay appliance ASIC. It
plays recorded exchange feeds out of eight 100G MAC client ports at a speed
that you choose. A capture DMA engine streams recorded packets into two
512-bit AXI4-Stream inputs; the top (`frp_top`) carries them down a central
spine to eight hardened partitions (`frp_port`, one per port), each with
eight 256 x 128 SRAM banks, a rescale unit, a tournament tree of venue heads
and a pacer in front of a 128-bit MAC client port. The block runs on one
clock, `clk`, at 1.0625 GHz (941 ps) in ASAP7.

<img src="doc/layout_top.png" alt="Routed top" width="200">

The picture is the routed top (eight partitions as macros, the top's own
cells in the spine and bands), drawn by `make picture-top` from the layout
of run `make_signoff`.

**Status: not signed off.** `make signoff` was run in one go from a clean
checkout of commit 676ebdc (run `make_signoff`). The partition passes its
whole sign-off (SIGNOFF PASS). The top's run ended SIGNOFF FAIL: it passes
every group but DRC and its `--record` row. In DRC the one rule that fails
(`M4.W.2`, on the SRAM pins inside the partitions) is listed as a fault of
the command, and the other failing item was the pending row for the markers
that the partition's new ECO step removed, a row that this commit drops.
The project's own checks pass except
the insertion delay, which is 0.6 ps over its 595 ps limit at SS with the
flow's extraction and about 95 ps over with sign-off's (see Open below).
The RTL is frozen at commit 904853e. The figures below come from run
`make_signoff` unless the table names another run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, no violation | partition +18.4 ps; top +18.4 ps; flat over both levels +16.7 ps | runs/make_signoff.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition +16.7 ps SS, +1.2 ps FF; top +3.7 ps FF; flat +21.2 ps SS, +3.8 ps FF | runs/make_signoff.rst |
| Flat timing per neighbor pair, SS and FF | no violation | every pair met at both corners in both modes | runs/make_signoff.rst |
| Flat sign-off at both corners | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL on `M4.W.2` (a fault of the command) and on a pending row that this commit drops, with its `--record` row open | runs/make_signoff.rst |
| Partition cells | about 27,000 (limit 54,000) | 31,669 after synthesis at 8 venues | runs/make_signoff.rst |
| Top cells of its own | about 14,000 (limit 28,000) | 37,002 after synthesis (open) | runs/make_signoff.rst |
| Partition outline, starting utilization | about 1.3:1, 52% | 159.84 x 208.17 um (1.30:1), 51.9% with scan flops and taps | runs/port_rebuild.rst |
| Top channels | at most 12 um | spine 11.928 um, row channels 5.958 to 6.006 um; die 343.71 x 910.71 um | runs/make_signoff.rst |
| SLVT share per level | at most 32% | partition 6.1%, top 9.1% | runs/make_signoff.rst |
| Insertion, pin to any flop | at most 595 ps | 595.6 ps SS (open), 408.8 ps FF with the flow's extraction; 690.1 ps SS with sign-off's | runs/make_signoff.rst |
| Skew | at most 100 ps | 52.5 ps SS, 46.9 ps FF over the flat design | runs/make_signoff.rst |
| Tap arrival spread, SS and FF | at most 25 ps | 14.2 ps SS, 13.3 ps FF | runs/make_signoff.rst |
| Hold buffers | under 10% of cell area | partition 5.4%, top 6.9% | runs/make_signoff.rst |
| Static IR drop per rail | 1% top, 2% partition, 3% in all | partition 0.29% VDD, 0.28% VSS; top 0.83% VDD, 0.77% VSS; both levels 1.12% and 1.05% | runs/make_signoff.rst |
| Slew | 320 ps, the library's limit | no pin over at any corner | runs/make_signoff.rst |
| Scan chains | 18, every flop on a chain | 18 chains shift 94,403 flops in the routed netlists | runs/make_signoff.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |

The SRAM has a typical-only timing view (timed with a 10% derate), so every
figure on paths through it is an estimate. Skew, tap spread and flat
timing are read with sign-off's extraction.

## Closed and open

Closed:

- the specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/plan.rst`), the review table with three rounds of review
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the RTL of both levels at full size, 8 venues per partition from trial
  synthesis, frozen at commit 904853e;
- the reference model and the self-checking testbench: twelve runs, all
  passing; mutants 28 of 30 (one more proved equivalent) and 19 of 20 at
  the top, 30 of 30 and 20 of 20 in the partition; lines and branches at
  100% and 99.5% at both levels, in CI;
- the partition from RTL to GDS with its LEF and a timing view for each
  corner, signed off (SIGNOFF PASS), with an ECO step that reroutes the
  router's M1 jumpers across pin arms (run `port_pin_arms`);
- the top floorplan, power grid, scripted trunk and H-tree, scan chains,
  routing with no violation, the ECO with its midway repeaters, and the
  flat GDS; the top passes every sign-off group but DRC;
- `make signoff` from a clean checkout, in 137 minutes; it stopped at the
  first failing own check, and the others were run after it in the same
  build folder by `make -k signoff-own`, which `make signoff` now calls;
- the project's own checks on the routed design: flat timing per neighbor
  pair, clock tree, metrics, IR drop of both levels, scan shift through all
  18 chains and the four-state reset case.

Open, each listed in `signoff/pending` with its figure:

- the insertion delay, 595.6 ps at SS with the flow's extraction against
  595 ps; the layout of commit ea209f1, from the same top scripts, read
  587.5 ps, and this one came out with the taps of `u_port1` and `u_port5`
  about 10 ps late after routing; an earlier aim for the top's clock roots
  breaks the ingest inputs' setup (run `top_root_aim`);
- the top's cell count, 37,002 against the plan's 28,000: 16,274 registers
  and 7,996 inverters behind the QN outputs of the kit's scan flops;
- the top's `--record` row in `runs/signoff.csv`, which waits for a pass.

Listed as faults of the sign-off command, with the project's own check
standing in (pending rows whose reason has `tool:`), and tried again this
round on the layouts of commits ea209f1 and 676ebdc with the same result:

- sign-off's extraction takes the clock trunk's 0.16 um wires at the
  layer's default width, which puts the tree about 95 ps late (690.1 ps at
  SS); the flow's extraction stands in (`make OWN_VIEWS=flow own-clock`);
- the top's DRC judges the partitions' via ends on the turned SRAM banks'
  M4 pins as drawn M4 (`M4.W.2`, 2,383 to 2,468 markers in 644 of 3,220
  windows), where the partition's own run takes the SRAM as a black box and
  passes with the same shapes; the partition's DRC stands in.

The RTL is frozen at commit 904853e. The one change after 6854f10 keeps
venue numbers of `VENUES` and up off the ingest pointer array, which
sign-off's register comparison called for (run `top_signoff`). A later RTL
change needs a reason from a report, a review or a failing test.

## Use

The test command, which CI runs, is

    make ci

It runs the elaboration check of the venue count, `signoff` for the design
description, the testbench and the mutants at both levels, the partition's
flow through global placement with its equivalence proof, floorplan check and
early sign-off, coverage of both levels, and the top's early sign-off on
its synthesized netlist. It takes about 16 minutes.

`make signoff` builds every level to GDS and runs the whole sign-off of both
levels and the project's own checks (`make signoff-own`). It runs outside
CI and took 137 minutes with `THREADS=8 SIGNOFF_CORES=6`.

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
