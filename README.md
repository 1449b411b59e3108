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
cells in the spine and bands), drawn by `make picture-top`.

**Status: not signed off.** The partition passes its whole sign-off
(SIGNOFF PASS). The top passes sign-off's timing, electrical, IR drop, LVS,
register comparison, equivalence, bench and mutant groups, and fails its
DRC group on markers inside the partitions. Sign-off's extraction of the
clock trunk and its DRC of the SRAM pins inside the partitions are listed
as faults of the command, with the project's own checks standing in (see
Open below). The RTL is frozen at commit 904853e. Both levels were rebuilt
from an empty build folder by their make rules: the partition from the
scripts at commit 724a156 (with the figures of run `port_rebuild`), and the top
from the scripts at commit ea209f1. The top's figures come from runs
`top_signoff_3` and `own_checks_final`. The whole sign-off of the layout
of commit ea209f1 had passed every group up to `sdc`, IR drop among them,
when these figures were committed, and its mutant and DRC groups were
still running, so the DRC figures are those of the run on the layout of
commit f0e7392, which differs from it only in the ECO stage.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, no violation | partition +18.4 ps; top +10.1 ps; flat over both levels +5.8 ps | runs/top_signoff_2.rst, runs/top_signoff_3.rst, runs/own_checks_final.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition +16.7 ps SS, +1.2 ps FF; top +2.9 ps at the worst corner; flat +21.2 ps SS, +2.8 ps FF | same |
| Flat timing per neighbor pair, SS and FF | no violation | every pair met at both corners in both modes, with sign-off's extraction and with the flow's | runs/own_checks_final.rst |
| Flat sign-off at both corners | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL on DRC inside the partitions (open) | runs/top_signoff_2.rst, runs/top_signoff_3.rst |
| Partition cells | about 27,000 (limit 54,000) | 31,669 after synthesis at 8 venues | runs/top_signoff_2.rst |
| Top cells of its own | about 14,000 (limit 28,000) | 37,002 after synthesis (open) | runs/top_signoff_2.rst |
| Partition outline, starting utilization | about 1.3:1, 52% | 159.84 x 208.17 um (1.30:1), 51.9% with scan flops and taps | runs/port_rebuild.rst |
| Top channels | at most 12 um | spine 11.928 um, row channels 5.958 to 6.006 um; die 343.71 x 910.71 um | runs/own_checks_final.rst |
| SLVT share per level | at most 32% | partition 6.1%, top 9.1% | runs/own_checks_final.rst |
| Insertion, pin to any flop | at most 595 ps | 587.5 ps SS, 397.6 ps FF with the flow's extraction; 689.1 ps SS with sign-off's (a fault of the command, open) | runs/own_checks_final.rst |
| Skew | at most 100 ps | 53.0 ps SS, 39.4 ps FF over the flat design (69.5 and 64.4 ps with sign-off's extraction) | runs/own_checks_final.rst |
| Tap arrival spread, SS and FF | at most 25 ps | 3.6 ps SS, 4.1 ps FF (10.9 and 9.7 ps with sign-off's extraction) | runs/own_checks_final.rst |
| Hold buffers | under 10% of cell area | partition 5.4%, top 7.2% | runs/own_checks_final.rst |
| Static IR drop per rail | 1% top, 2% partition, 3% in all | partition 0.29% VDD, 0.28% VSS; top 0.77% VDD, 0.76% VSS; both levels 1.05% and 1.04% | runs/top_signoff_3.rst |
| Slew | 320 ps, the library's limit | no pin over at any corner | runs/top_signoff_3.rst |
| Scan chains | 18, every flop on a chain | 18 chains shift 94,403 flops in the routed netlists | runs/own_checks_final.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |

The SRAM has a typical-only timing view (timed with a 10% derate), so every
figure on paths through it is an estimate.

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
  corner, signed off (SIGNOFF PASS), rebuilt from an empty build folder;
- the top floorplan, power grid, scripted trunk and H-tree, scan chains,
  routing with no violation, the ECO with its midway repeaters, and the
  flat GDS; the top passes sign-off's slack, electrical, clock, power, IR
  drop, LVS, register comparison, equivalence, gate-level bench and mutant
  groups;
- the project's own checks on the routed design: flat timing per neighbor
  pair, clock tree, metrics, IR drop of both levels, scan shift through all
  18 chains and the four-state reset case.

Open, each listed in `signoff/pending` with its figure:

- two or three DRC markers in each sampled run inside the partition
  (`V0.M1.AUX.3`), where its router entered two `OR2x2` pins twice and
  joined the two access points with an M1 jumper; the partition's own DRC,
  on a sample of its windows, did not cover the spot, and the fix is a
  partition rebuild;
- the top's cell count, 37,002 against the plan's 28,000;
- the top's `--record` row in `runs/signoff.csv`, which waits for a pass;
- the mutant and DRC groups of the whole sign-off of the layout of commit
  ea209f1, which were still running when these figures were committed;
- `make signoff` has not been run in one go from a clean checkout; each
  level was built by its make rules from an empty build folder.

Listed as faults of the sign-off command, with the project's own check
standing in (pending rows whose reason starts with `tool:`):

- sign-off's extraction takes the clock trunk's 0.16 um wires at the
  layer's default width, which puts the tree about 100 ps late; with the
  flow's extraction the insertion delay is 587.5 ps at SS against 595 ps
  (`make OWN_VIEWS=flow own-clock`);
- the top's DRC judges the partitions' via ends on the turned SRAM banks'
  M4 pins as drawn M4 (`M4.W.2`, about 2,450 markers in 644 of 3,220
  windows), where the partition's own run takes the SRAM as a black box and
  passes with the same shapes.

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
