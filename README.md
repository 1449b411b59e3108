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

The picture is the routed partition of run `closure_2`: the eight SRAM
banks upright in four columns, the two bank channels, the street between
the north and south banks, the logic strip on the spine side (east) and the
0.408 um M5 supply straps, drawn by `make picture-port`. The routed top of
the same run is in `doc/layout_top.png` (`make picture-top`).

**Status: not signed off.** The figures below come from run `closure_2`
(`runs/closure_2.rst`), which rebuilt both levels with the scripts of
commit 20ee973 and ran the whole sign-off of each level and the project's
own checks. `make signoff` from a clean checkout of the same commit (run
`make_signoff_3`) built the same partition and the same top DEF, byte for
byte, and its partition sign-off and `signoff run --release` of the
partition ended SIGNOFF PASS. The partition passes its whole sign-off, and
its DRC also passes on two more drawn windows. The top's run ended SIGNOFF
FAIL on slack alone: 2 ingest paths miss setup at SS by up to 2.5 ps and 2
miss hold at FF by up to 18.9 ps. Its DRC, slew, LVS, static drop and
routing pass (the DRC and slew groups failed only on their pending rows,
now removed). The ECO of commit 79f65e8 takes the ingest paths to +34.1 ps
of setup and -4.4 ps of hold at FF in a trial (run `closure_3`). What stays
open is listed below and in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, no violation | partition +58.1 ps; top -2.5 ps on 2 ingest paths (open); flat: every neighbour pair met, -2.6 ps on the same 2 ends | runs/closure_2.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition +26.7 ps SS, +9.6 ps FF; top +24.3 ps SS, -18.9 ps FF on 2 ingest paths (open); flat: every neighbour pair met, -18.8 ps FF on 67 ends from the ingest inputs and into the MAC outputs of `u_port6` | runs/closure_2.rst |
| Flat sign-off at both corners | SIGNOFF PASS | partition SIGNOFF PASS (also `--release`); top SIGNOFF FAIL on slack (open) | runs/closure_2.rst, runs/make_signoff_3.rst |
| Partition cells | about 27,000 (limit 54,000) | 33,002 after synthesis at 8 venues | runs/closure_1.rst |
| Top cells of its own | about 37,000 (limit 74,000) | 37,002 (300,983 over both levels) after synthesis | runs/closure_1.rst |
| Partition outline, starting utilization | about 1.3:1, 52%, at most 33,400 um2 | 159.84 x 208.17 um (1.30:1), 33,274 um2; 51.83% of synthesized cells and banks (52.28% with the well taps) | runs/closure_2.rst |
| Top die and channels | at most 313,800 um2, channels at most 12 um | 343.71 x 910.71 um (313,020 um2), spine 11.928 um, row channels 5.958 to 6.006 um | runs/make_signoff_2.rst |
| SLVT share per level | at most 32% | partition 7.16%; top 8.29% | runs/closure_2.rst |
| Insertion, pin to any flop | at most 595 ps | 560.5 ps SS, 395.8 ps FF with the flow's extraction; 675.2 ps SS with sign-off's (listed, `tool:`) | runs/closure_2.rst |
| Skew | at most 100 ps | 57.1 ps SS, 51.8 ps FF over the flat design, flow's extraction | runs/closure_2.rst |
| Tap arrival spread, SS and FF | at most 25 ps | 17.1 ps SS, 14.8 ps FF, flow's extraction | runs/closure_2.rst |
| Hold buffers | under 10% of cell area | partition 8.05%; top 9.10% | runs/closure_2.rst |
| Static IR drop per rail | 1.5% top, 1.5% partition, 3% in all | partition 0.40% VDD, 0.49% VSS; top 1.36% VDD, 1.41% VSS; 1.76% VDD and 1.91% VSS over both levels | runs/closure_2.rst |
| Slew | the library's limit at each pin (320 ps, 302 ps at the partition pins) | no pin over at either level; top's least slack 31.8 ps (288.2 ps at SS) | runs/closure_2.rst |
| DRC | no marker beyond a stock block's | partition 0 on three draws; top 0 on the default windows | runs/closure_2.rst |
| Scan chains | 18, every flop on a chain | 18 chains shift 94,523 flops in the routed netlists | runs/closure_2.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |

The SRAM has a typical-only timing view (timed with a 10% derate), so every
figure on paths through it is an estimate. Insertion, skew and tap spread
are read with the flow's extraction, because sign-off's takes the clock
trunk's wide wires at the default width (`signoff/pending`, row
`top_insertion`). The partition's tree reached its latest register at
242.0 ps in this run, against 304.4 ps in run `closure_1`: the tree builder
gave a shorter tree on the new placement, with the same scripts.

## Closed and open

Closed:

- the specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/plan.rst`), the review table (`doc/design_review.rst`,
  rows R1 to R38) and the integration notes (`doc/integration.rst`);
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
  abstract as it is, 0.408 um M5 supply straps, via pads onto the bank
  stripes that stay clean without the banks' metal, and its whole sign-off
  (SIGNOFF PASS) from a clean checkout, `--release` included, with DRC on
  `--seed 2` and `--seed 3` (runs `closure_2` and `make_signoff_3`);
- the floorplan check in CI, which refuses a bank turned by 90 degrees and
  an edited SRAM view (`make check-floorplan-port-bad`);
- the top's DRC on the default windows, its slew, LVS, routing and static
  drop, under its 1.5% share per rail and under 3% over both levels (run
  `closure_2`);
- the insertion delay on the flow's extraction, 560.5 ps at SS (run
  `closure_2`);
- the top floorplan, power grid, scripted trunk and H-tree, scan chains,
  routing and ECO, and the flat GDS with the SRAM as an empty reference
  cell, built on the upright partition;
- `make handoff` and `make budgets` for the hand-off views and the budgets
  per partition (runs `handoff` and `top_htree_rebuild`), and `make
  integration-tables`, which writes every measured table of the integration
  notes from a build, now from that of run `closure_2` (runs
  `integration_tables` and `closure_2`).

Open, each listed in `signoff/pending` with its figure:

- the top's slack on the ingest inputs, -2.5 ps of setup at SS and
  -18.9 ps of hold at FF on 2 paths each; the ECO of commit 79f65e8
  derives their margins from the two extractions, and its trial on the
  same top (run `closure_3`, slack and electrical groups only) passes setup
  (+34.1 ps) and electrical but misses hold at FF by 4.4 ps on 126 ingest
  paths, since the derivation takes midway clock arrivals;
- the flat timing's all-paths figures on the same ingest paths, and -5.0 ps
  of hold at FF into the MAC outputs of `u_port6`, which sign-off reads at
  +32.1 ps (the two timers take the outside reference register's late and
  early arrival for an output's hold);
- the insertion delay on sign-off's extraction, 675.2 ps, a fault of the
  command listed with its `tool:` reason;
- the top's `--record` row in `runs/signoff.csv`, which waits for a pass;
- the top's DRC on two more `--seed` draws, which were not run;
- a `make signoff` and `--release` of the top that pass, from a clean
  checkout;
- the integration notes' tables and the hand-off views from the closing
  layout; today's come from run `closure_2`, whose top does not pass.

Listed as a fault of the sign-off command, with the project's own check
standing in: sign-off's extraction takes the clock trunk's 0.16 um wires at
the rules file's one width (2,198.4 against 584.3 ohm for
`clk_trunk_0_net`, runs `top_trunk_extraction` and `closure_2`); the flow's
extraction stands in (`make CHECKS=build/checks_flow OWN_VIEWS=flow
own-clock`).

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
CI. It took 157 minutes with `SIGNOFF_CORES=6` in run `make_signoff_2`;
in run `make_signoff_3`, beside other runs and with the top's ECO now
taking eleven split rounds, it reached the top's sign-off after 2 h 38 min. The layout steps run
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
