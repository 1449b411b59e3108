# Bungalow-FRP

Bungalow-FRP is the replay engine of a market-data replay appliance ASIC. It
plays recorded exchange feeds out of eight 100G MAC client ports at a speed
that you choose. A capture DMA engine streams recorded packets into two
512-bit AXI4-Stream inputs; the top (`frp_top`) carries them down a central
spine to eight hardened partitions (`frp_port`, one per port), each with
eight 256 x 128 SRAM banks, a rescale unit, a tournament tree of venue heads
and a pacer in front of a 128-bit MAC client port. The block runs on one
clock, `clk`, at 1.0625 GHz (941 ps) in ASAP7.

<img src="doc/layout_port.png" alt="Routed partition" width="200">

The picture is the routed partition of run `closure_1`: the eight SRAM
banks upright in four columns, the two bank channels, the street between
the north and south banks, the logic strip on the spine side (east) and the
0.408 um M5 supply straps, drawn by `make picture-port`. The routed top of
the same run is in `doc/layout_top.png` (`make picture-top`).

**Status: not signed off.** The figures below come from run `closure_1`
(`runs/closure_1.rst`), which rebuilt both levels with the scripts of
commit 4600f8e and ran the whole sign-off of each level and the project's
own checks. It was built in a copy of the build of run `make_signoff_2`,
not by `make signoff` from a clean checkout. The partition passes its whole
sign-off (SIGNOFF PASS), and its DRC also passes on two more drawn windows.
The top's run ended SIGNOFF FAIL on DRC (8,914 markers of M4.S.2 and
M4.W.3 at the partitions' new via pads), one slew, its `--record` row and a
pending row that LVS no longer needed. Its setup, hold, static drop, LVS
shorts and routing now pass. What stays open is listed below and in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, no violation | partition +57.6 ps; top +3.8 ps; flat over both levels +17.7 ps | runs/closure_1.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition +25.2 ps SS, +10.2 ps FF; top +14.8 ps SS, +3.2 ps FF; flat: every neighbour pair met, -2.8 ps FF on 60 ends from outside inputs (open) | runs/closure_1.rst |
| Flat sign-off at both corners | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL (open) | runs/closure_1.rst |
| Partition cells | about 27,000 (limit 54,000) | 33,002 after synthesis at 8 venues | runs/closure_1.rst |
| Top cells of its own | about 37,000 (limit 74,000) | 37,002 (300,983 over both levels) after synthesis | runs/closure_1.rst |
| Partition outline, starting utilization | about 1.3:1, 52%, at most 33,400 um2 | 159.84 x 208.17 um (1.30:1), 33,274 um2 | runs/port_rebuild.rst |
| Top die and channels | at most 313,800 um2, channels at most 12 um | 343.71 x 910.71 um (313,020 um2), spine 11.928 um, row channels 5.958 to 6.006 um | runs/make_signoff_2.rst |
| SLVT share per level | at most 32% | partition 7.05%; top 9.91% | runs/closure_1.rst |
| Insertion, pin to any flop | at most 595 ps | 635.1 ps SS (open), 426.8 ps FF with the flow's extraction | runs/closure_1.rst |
| Skew | at most 100 ps | 79.9 ps SS, 47.8 ps FF over the flat design, flow's extraction | runs/closure_1.rst |
| Tap arrival spread, SS and FF | at most 25 ps | 13.4 ps SS, 11.9 ps FF, flow's extraction | runs/closure_1.rst |
| Hold buffers | under 10% of cell area | partition 7.04%; top 5.11% | runs/closure_1.rst |
| Static IR drop per rail | 1.5% top, 1.5% partition, 3% in all | partition 0.379% VDD, 0.364% VSS; top 1.36% VDD and 1.37% VSS at the partitions' nodes, 1.25% and 1.43% at its own cells; 1.74% VDD and 1.80% VSS over both levels | runs/closure_1.rst |
| Slew | the library's limit at each pin (320 ps, 302 ps at the partition pins) | partition no pin over; top one pin over, 399.5 ps SS at `g_row[2].u_east_stage.out_data[170]` (open) | runs/closure_1.rst |
| Scan chains | 18, every flop on a chain | 18 chains shift 94,523 flops in the routed netlists | runs/closure_1.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |

The SRAM has a typical-only timing view (timed with a 10% derate), so every
figure on paths through it is an estimate. Insertion, skew and tap spread
are read with the flow's extraction, because sign-off's takes the clock
trunk's wide wires at the default width (`signoff/pending`, row
`top_insertion`). With sign-off's extraction the insertion reads 729.7 ps
at SS and 534.7 ps at FF.

## Closed and open

Closed:

- the specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/plan.rst`), the review table (`doc/design_review.rst`,
  rows R1 to R35) and the integration notes (`doc/integration.rst`);
- the RTL of both levels at full size, 8 venues per partition; the one
  change after the freeze puts each bank channel's lane and read selection
  in a module of its own (`frp_bank_select`), which the upright floorplan
  needs (review rows R22 and R25), and the placed netlist is proved equal
  to it;
- the reference model and the self-checking testbench; mutants 29 of 30
  (one more proved equivalent) and 19 of 20 at the top, 30 of 30 and 20 of
  20 in the partition, and the second draw's survivors explained (run
  `tb_survivors`); lines and branches at 100% and 99.5% at both levels, in
  CI; the empty-venue run keeps 750 beats per 1,000 cycles (run
  `tb_empty_venues`);
- the partition from RTL to GDS with its banks upright and the kit's
  abstract as it is, 0.408 um M5 supply straps, 0 router violations, and
  its whole sign-off (SIGNOFF PASS), DRC on the default windows and on
  `--seed 2` and `--seed 3` (run `closure_1`);
- the floorplan check in CI, which refuses a bank turned by 90 degrees and
  an edited SRAM view (`make check-floorplan-port-bad`);
- the top's static drop under its 1.5% share per rail and under 3% over
  both levels, on 0.408 um partition pins with five-column stacks (runs
  `top_ir_pins` and `closure_1`);
- the top's hold at SS and FF in sign-off's extraction, with margins that
  the ECO derives from the two extractions (run `top_hold_extraction`);
- the top's GDS with the SRAM as an empty reference cell and the
  partition's via cells kept apart from the top's, and its LVS (runs
  `top_gds_sram` and `closure_1`);
- the top floorplan, power grid, scripted trunk and H-tree, scan chains,
  routing and ECO, and the flat GDS, built on the upright partition;
- `make handoff` and `make budgets` for the hand-off views and the budgets
  per partition (runs `handoff` and `top_htree_rebuild`), and `make
  integration-tables`, which writes every measured table of the integration
  notes from a build, so far from that of run `closure_1` (run
  `integration_tables`).

Open, each listed in `signoff/pending` with its figure:

- the insertion delay, 635.1 ps at SS with the flow's extraction: the
  partition's own tree takes 304.4 ps to its latest register against its
  210 ps share, and no tree tried brought it near 245 ps with a layout
  that routes (runs `port_clock_latency` and `port_clock_scripted`);
- one slew at the top, 399.5 ps at SS on a 254 um hop net that the ECO's
  reroutes left with a detour after its split rounds had judged it;
- the flat hold at FF, -2.8 ps on 60 ends from the outside ingest inputs,
  which the ECO repairs against the top's own clock reference;
- the top's DRC, 68 `M4.S.2` and 8,846 `M4.W.3` markers on a fifth of the
  windows: the partition's rail vias on its 0.408 um straps have M4 pads
  0.408 x 0.096 um, four times the least width, which the top's deck
  judges and the partition's own run does not list, and one such pad
  stands 24 nm from an SRAM pin's access wire;
- the partition's starting utilization, 52.3% against 52.0%, which the own
  metrics check has read since run `make_signoff_2`;
- the top's `--record` row in `runs/signoff.csv`, which waits for a pass;
- a `make signoff` from a clean checkout with these scripts;
- the integration notes' tables, which come from run `closure_1` and are
  regenerated from the closing run with `make integration-tables`.

Listed as a fault of the sign-off command, with the project's own check
standing in: sign-off's extraction takes the clock trunk's 0.16 um wires at
the rules file's one width (2,195.5 against 583.6 ohm for
`clk_trunk_0_net`, run `top_trunk_extraction`); the flow's extraction
stands in (`make OWN_VIEWS=flow own-clock`).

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
CI and took 157 minutes with `SIGNOFF_CORES=6`. The layout steps run
at six threads, the Makefile's default, at which every run repeats exactly.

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
