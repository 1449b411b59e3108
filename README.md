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

The picture is the routed partition of runs `closure_2` and
`make_signoff_4` (the same DEF, byte for byte): the eight SRAM banks upright
in four columns, the two bank channels, the street between the north and
south banks, the logic strip on the spine side (east) and the 0.408 um M5
supply straps, drawn by `make picture-port`. The routed top of trial b of
run `closure_4`, which this commit builds, is in `doc/layout_top.png`
(`make picture-top`).

**Status: both levels have passed sign-off, not yet in one run from a clean
checkout.** `make signoff` from a clean checkout of commit 00bc105 (run
`make_signoff_4`) gave SIGNOFF PASS for the partition, and its top, finished
from its ECO's database with the scripts of commit 05f217c, gave the top's
first SIGNOFF PASS (setup +26.3 ps at SS, hold +1.4 ps at FF, DRC 0, IR
1.36% and 1.42%). That top (trial a of run `closure_4`) fails one own check
beside the listed fault of the command: its hold buffers are 11.86% of its
cell area, over 10%. This commit's ECO
(trial b, commit 5b80065) pads only the outside inputs' own paths: on the
same routed top it passes every sign-off group that judges the layout but
DRC, which was not run (setup +6.8 ps, hold +2.2 ps, IR 1.36% and 1.42%,
LVS), and every own check but the clock check on sign-off's extraction
(a fault of the command, listed): flat timing, hold buffers 9.79%.
The figures below name their runs; what stays open is listed below and in
`signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, no violation | partition +58.1 ps; top +26.3 ps (trial a, whole sign-off), +6.8 ps (trial b, slack group); flat: all paths met, +23.9 ps (a) and +6.8 ps (b) | runs/make_signoff_4.rst, runs/closure_4.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition +26.7 ps SS, +9.6 ps FF; top +26.3 ps SS, +1.4 ps FF (a), +29.8 ps SS, +2.2 ps FF (b); flat: all paths met, +1.4 ps (a) and +2.4 ps (b) at FF | runs/make_signoff_4.rst, runs/closure_4.rst |
| Flat sign-off at both corners | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF PASS (trial a); the top of this commit (trial b) passed 20 groups, DRC not run (open) | runs/make_signoff_4.rst, runs/closure_4.rst |
| Partition cells | about 27,000 (limit 54,000) | 33,002 after synthesis at 8 venues | runs/closure_1.rst |
| Top cells of its own | about 37,000 (limit 74,000) | 37,002 (300,983 over both levels) after synthesis | runs/closure_1.rst, runs/make_signoff_4.rst |
| Partition outline, starting utilization | about 1.3:1, 52%, at most 33,400 um2 | 159.84 x 208.17 um (1.30:1), 33,274 um2; 51.83% of synthesized cells and banks (52.28% with the well taps) | runs/closure_2.rst |
| Top die and channels | at most 313,800 um2, channels at most 12 um | 343.71 x 910.71 um (313,020 um2), spine 11.928 um, row channels 5.958 to 6.006 um | runs/make_signoff_2.rst |
| SLVT share per level | at most 32% | partition 7.16%; top 8.14% (trial b) | runs/closure_2.rst, runs/closure_4.rst |
| Insertion, pin to any flop | at most 595 ps | 569.8 ps SS, 398.1 ps FF with the flow's extraction (trial b); 672.7 ps SS with sign-off's (listed, `tool:`) | runs/closure_4.rst |
| Skew | at most 100 ps | 67.0 ps SS, 54.1 ps FF over the flat design, flow's extraction (trial b) | runs/closure_4.rst |
| Tap arrival spread, SS and FF | at most 25 ps | 19.8 ps SS, 17.3 ps FF, flow's extraction (trial b) | runs/closure_4.rst |
| Hold buffers | under 10% of cell area | partition 8.05%; top 9.79% (trial b; 11.86% in trial a) | runs/closure_2.rst, runs/closure_4.rst |
| Static IR drop per rail | 1.5% top, 1.5% partition, 3% in all | partition 0.40% VDD, 0.49% VSS; top 1.36% VDD, 1.42% VSS (trial a); 1.76% VDD and 1.91% VSS over both levels | runs/make_signoff_4.rst |
| Slew | the library's limit at each pin (320 ps, 302 ps at the partition pins) | no pin over at either level; top's worst 289.2 ps at SS (trial a); trial b's electrical group passed | runs/make_signoff_4.rst, runs/closure_4.rst |
| DRC | no marker beyond a stock block's | partition 0 on three draws; top 0 on the default windows (trial a) | runs/closure_2.rst, runs/make_signoff_4.rst |
| Scan chains | 18, every flop on a chain | 18 chains shift 94,523 flops in the routed netlists (trial a) | runs/make_signoff_4.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |

The SRAM has a typical-only timing view (timed with a 10% derate), so every
figure on paths through it is an estimate. Insertion, skew and tap spread
are read with the flow's extraction, because sign-off's takes the clock
trunk's wide wires at the default width (`signoff/pending`, row
`top_insertion`); `make signoff-own` runs that check on both extractions.
Trial a and trial b share every step up to the top's ECO; they differ in
the ECO's hold margins for the outside inputs (`runs/closure_4.rst`).

## Closed and open

Closed:

- the specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/plan.rst`), the review table (`doc/design_review.rst`,
  rows R1 to R39) and the integration notes (`doc/integration.rst`);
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
- the partition from RTL to GDS and its whole sign-off (SIGNOFF PASS) from
  a clean checkout, `--release` included (run `make_signoff_3`), with DRC
  on `--seed 2` and `--seed 3`; its sign-off passed again in run
  `make_signoff_4`;
- the floorplan check in CI, which refuses a bank turned by 90 degrees and
  an edited SRAM view (`make check-floorplan-port-bad`);
- the top's whole sign-off, SIGNOFF PASS on trial a of run `closure_4`
  (run `make_signoff_4`): slack, slew, DRC on the default windows, LVS,
  routing and static drop;
- the top's ECO margins for the outside inputs from both extractions'
  early and late arrivals, and the flat check's output hold (review row
  R39), and a last slew stage after the ECO; the flat timing over both
  levels passes on both trials;
- the insertion delay on the flow's extraction, 569.8 ps at SS (trial b);
- the top floorplan, power grid, scripted trunk and H-tree, scan chains,
  routing and ECO, and the flat GDS with the SRAM as an empty reference
  cell, built on the upright partition;
- `make handoff` and `make budgets` for the hand-off views and the budgets
  per partition (runs `handoff` and `top_htree_rebuild`), and `make
  integration-tables`, whose tables in the integration notes come from the
  build of run `closure_2`.

Open, each listed in `signoff/pending` where sign-off or an own check
fails:

- one `make signoff` from a clean checkout of this commit with SIGNOFF
  PASS at both levels, the top's `--record` row (`frp_top:record`) and
  `signoff run --release` at both levels; the top of this commit (trial b)
  has passed every sign-off group on the layout but DRC, and the own
  checks, not yet its whole sign-off;
- the ingest setup at SS (+6.8 ps) and the hold at FF (+2.2 ps) of trial b
  pass with little to spare;
- the insertion delay on sign-off's extraction, 672.7 ps, a fault of the
  command listed with its `tool:` reason;
- the top's DRC on two more `--seed` draws, which were not run;
- the hand-off views and the integration notes' tables from the closing
  layout; today's come from run `closure_2`.

Listed as a fault of the sign-off command, with the project's own check
standing in: sign-off's extraction takes the clock trunk's 0.16 um wires at
the rules file's one width (2,198.4 against 584.3 ohm for
`clk_trunk_0_net`, runs `top_trunk_extraction`, `closure_2` and
`closure_4`); the flow's extraction stands in (`make own-clock-flow`, part
of `make signoff-own`).

## Use

The test command, which CI runs, is

    make ci

It runs the elaboration check of the venue count, `signoff` for the design
description, the testbench and the mutants at both levels, the partition's
flow through global placement with its equivalence proof, floorplan check and
early sign-off, coverage of both levels, and the top's early sign-off on
its synthesized netlist. It took 13 minutes on a clean clone of commit
fa2657b with an empty HOME.

`make signoff` builds every level to GDS and runs the whole sign-off of both
levels and the project's own checks (`make signoff-own`). It runs outside
CI. In run `make_signoff_4`, beside other runs, the partition was built
and signed off in 43 minutes, the top's steps up to the end of its ECO took
1 h 42 min more, and the top's sign-off 1 h 50 min. `make signoff
SIGNOFF_TOP_FLAGS=--record` writes the top's figures into
`runs/signoff.csv`, for its first passing run. The layout steps run at six
threads, the Makefile's default, at which every run repeats exactly.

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
