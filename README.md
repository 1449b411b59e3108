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

The picture is the routed partition of run `make_signoff_2`: the eight SRAM
banks upright in four columns, the two bank channels, the street between the
north and south banks, and the logic strip on the spine side (east), drawn
by `make picture-port`.

**Status: not signed off.** `make signoff` was run in one go from a clean
checkout of commit 41bf4fa (run `make_signoff_2`, `runs/make_signoff_2.rst`).
The partition, now with its eight SRAM banks upright and the kit's own
abstract, passes its whole sign-off (SIGNOFF PASS), and its DRC also passes
on two more drawn windows. The top's run ended SIGNOFF FAIL on hold at FF,
one slew, the static drop, DRC and its `--record` row (see Open below). The top's rebuilt ECO (run `top_hold_extraction`) has since met hold at
SS and FF and every slew limit in sign-off's `slack` and `electrical` groups. DRC
no longer shows the turned banks' `M4.W.2` markers but finds 654 `M4.S.2` markers at the SRAM pin edges inside the partitions (open). The figures below come from run `make_signoff_2` unless the
table names another run. The testbench and the specification gained the
release-queue and MAC-output checks after that commit (run `tb_survivors`),
which CI runs.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, no violation | partition +70.2 ps; top +14.8 ps; flat over both levels +24.2 ps | runs/make_signoff_2.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition +22.7 ps SS, +8.0 ps FF (run make_signoff_2); top +19.5 ps SS, +3.3 ps FF; flat pairs met, -0.1 ps FF at the outside input `prefetch_tready` | runs/top_hold_extraction.rst |
| Flat sign-off at both corners | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL (open) | runs/make_signoff_2.rst |
| Partition cells | about 27,000 (limit 54,000) | 33,002 after synthesis at 8 venues | runs/make_signoff_2.rst |
| Top cells of its own | about 37,000 (limit 74,000) | 37,002 (300,983 over both levels) after synthesis | runs/make_signoff_2.rst |
| Partition outline, starting utilization | about 1.3:1, 52%, at most 33,400 um2 | 159.84 x 208.17 um (1.30:1), 33,274 um2 | runs/port_rebuild.rst |
| Top die and channels | at most 313,800 um2, channels at most 12 um | 343.71 x 910.71 um (313,020 um2), spine 11.928 um, row channels 5.958 to 6.006 um | runs/make_signoff_2.rst |
| SLVT share per level | at most 32% | partition 8.0%; top 9.4% | runs/make_signoff_2.rst |
| Insertion, pin to any flop | at most 595 ps | 621.5 ps SS (open), 433.0 ps FF with the flow's extraction | runs/port_clock_latency.rst |
| Skew | at most 100 ps | 58.5 ps SS, 54.6 ps FF over the flat design | runs/make_signoff_2.rst |
| Tap arrival spread, SS and FF | at most 25 ps | 7.8 ps SS, 8.4 ps FF | runs/make_signoff_2.rst |
| Hold buffers | under 10% of cell area | partition 6.4% (run make_signoff_2); top 5.79% | runs/top_hold_extraction.rst |
| Static IR drop per rail | 1.5% top, 1.5% partition, 3% in all | partition 0.57%; top 4.36% VDD, 4.35% VSS at the partitions' current nodes, 1.15% and 1.12% at its own cells (open) | runs/make_signoff_2.rst |
| Slew | 302 ps at SS, the library's limit | partition no pin over (run make_signoff_2); top no pin within 27.5 ps of its limit | runs/top_hold_extraction.rst |
| Scan chains | 18, every flop on a chain | 18 chains shift 94,523 flops in the routed netlists | runs/make_signoff_2.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |

The SRAM has a typical-only timing view (timed with a 10% derate), so every
figure on paths through it is an estimate. Skew and tap spread are read with
the flow's extraction, because sign-off's takes the clock trunk's wide wires
at the default width (`signoff/pending`, row `top_insertion`).

## Closed and open

Closed:

- the specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/plan.rst`), the review table (`doc/design_review.rst`,
  rows R1 to R31) and the integration notes (`doc/integration.rst`);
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
- the partition from RTL to GDS with its banks upright (MY, R0, MY, R0 from
  the outer edge) and the kit's abstract as it is, 0 router violations, and
  its whole sign-off (SIGNOFF PASS), DRC on the default windows and on
  `--seed 2` and `--seed 3` (runs `port_upright` and `make_signoff_2`);
- the floorplan check in CI, which refuses a bank turned by 90 degrees and
  an edited SRAM view (`make check-floorplan-port-bad`);
- the top floorplan, power grid, scripted trunk and H-tree, scan chains,
  routing and ECO, and the flat GDS, built on the upright partition;
- `make handoff` and `make budgets` for the hand-off views and the budgets
  per partition (runs `handoff` and `top_htree_rebuild`), so far on the
  previous layout.

Open, each listed in `signoff/pending` with its figure:

- the insertion delay, 621.5 ps at SS with the flow's extraction: the
  upright partition's tree takes about 281 ps to its latest register
  against its 210 ps share, and three tree trials did not bring it within
  the limit (run `port_clock_latency`);
- the top's static drop, 4.36% on VDD and 4.35% on VSS at the nodes where
  sign-off's analysis feeds each partition's current (about 96 mA) into one
  row of its M5 straps, and 1.15% and 1.12% at the top's own cells against
  their 1% share;
- the top's DRC, 654 `M4.S.2` markers (M4 spacing under 40 nm) in run
  `make_signoff_2`, each between an SRAM bank's own pin and its own supply
  stripe as the top's GDS drew them from the LEF; the GDS now keeps the bank
  an empty cell and the DRC of the rebuilt GDS has not finished (run
  `top_gds_sram`);
- the top's `--record` row in `runs/signoff.csv`, which waits for a pass;
- the hand-off's figures in `doc/integration.rst`, which still come from
  the previous layout (run `make_signoff`).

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
