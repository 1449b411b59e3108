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

The picture is the routed partition of run `closure_6` (commit a9b972f):
the eight SRAM banks upright in four columns, the two bank channels, the
street between the north and south banks, the logic strip on the spine side
(east) and the 0.408 um M5 supply straps, drawn by `make picture-port`. The
routed top of the same run is in `doc/layout_top.png` (`make picture-top`).

**Status: not signed off at this commit, and its partition does not yet
route.** The RTL of this commit bounds every bank read's wait (the ingest
unit writes no bank in two cycles in a row, the winning venues' header
reads go ahead of payload reads, and a packet starts only once it is in
the streamer's buffer), so no packet pauses on a MAC port under spine
writes and a run of wins keeps its order at 8 and 21 venues (runs
`spine_stall` and `winner_refill`, run `closure_9`). Its partition starts
at 51.90% utilization and its global route passes (+30.1 ps setup, +19.0
ps hold at SS, +12.0 ps at FF), but the detailed route leaves 164 markers,
most of them where the wires turn round bank 6's corner into channel 1's
south mouth. `make signoff` from a clean checkout of commit c5cbd63
stopped there with exit status 2. The last layouts that finished are the
partition of commit 0933b86 (run `closure_8`, SIGNOFF PASS, setup +38.3
ps, hold +4.6 ps) and both levels of commit a9b972f (run `closure_6`,
SIGNOFF PASS at both levels). Their RTL has both faults that this commit
repairs: a packet can pause on its MAC port after its first beat while
the spine writes into its port's banks, and a later-due head can be
released inside another venue's run of wins. The figures below come from
those layouts, as each row says; the bench rows come from this commit.
The runs are in `runs/closure_9.rst`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, no violation | partition +51.1 ps; top +9.2 ps; flat: all paths met, +9.2 ps | runs/closure_6.rst |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition +16.8 ps SS, +9.0 ps FF; top +27.5 ps SS, +7.3 ps FF; flat: all paths met, +16.9 ps SS, +7.3 ps FF | runs/closure_6.rst |
| Flat sign-off at both corners | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF PASS, 29 groups | runs/closure_6.rst |
| Partition cells | about 27,000 (limit 54,000) | 34,138 after synthesis at 8 venues | runs/closure_6.rst |
| Top cells of its own | about 37,000 (limit 74,000) | 38,280 after synthesis | runs/closure_6.rst |
| Partition outline, starting utilization | about 1.3:1, 52%, at most 33,400 um2 | 159.84 x 208.17 um (1.30:1), 33,274 um2; 51.90% of synthesized cells and banks (52.35% with the well taps) at the floorplan of commit c5cbd63; 51.87% on the signed-off partition of commit 0933b86 | runs/closure_9.rst, runs/closure_8.rst |
| Top die and channels | at most 313,800 um2, channels at most 12 um | 343.71 x 910.71 um (313,020 um2), spine 11.928 um, row channels 5.958 to 6.006 um | runs/closure_6.rst |
| SLVT share per level | at most 32% | partition 5.99%; top 10.32% | runs/closure_6.rst |
| Insertion, pin to any flop | at most 595 ps | 567.2 ps SS, 388.5 ps FF with the flow's extraction; 676.2 ps SS with sign-off's (listed, `tool:`) | runs/closure_6.rst |
| Skew | at most 100 ps | 61.4 ps SS, 39.3 ps FF over the flat design, flow's extraction | runs/closure_6.rst |
| Tap arrival spread, SS and FF | at most 25 ps | 10.5 ps SS, 8.8 ps FF, flow's extraction | runs/closure_6.rst |
| Hold buffers | under 10% of cell area | partition 7.27%; top 9.05% | runs/closure_6.rst |
| Static IR drop per rail | 1.5% top, 1.5% partition, 3% in all | partition 0.41% VDD, 0.48% VSS; top 1.34% VDD, 1.35% VSS; 1.75% VDD and 1.83% VSS over both levels | runs/closure_6.rst |
| Slew | the library's limit at each pin (320 ps, 302 ps at the partition pins) | no pin over at either level | runs/closure_6.rst |
| DRC | no marker beyond a stock block's | partition 0; top 0 on the default windows | runs/closure_6.rst |
| Scan chains | 18, every flop on a chain | 18 chains shift 96,557 flops in the routed netlists | runs/closure_6.rst |
| MAC beats per 1,000 cycles per port | at least 750 | 750 | testbench run `workload` |
| Decisions per 1,000 cycles per port | at least 250 | 250 | testbench run `workload` |

The SRAM has a typical-only timing view (timed with a 10% derate), so every
figure on paths through it is an estimate. Insertion, skew and tap spread
are read with the flow's extraction, because sign-off's takes the clock
trunk's wide wires at the default width (`signoff/pending`, row
`top_insertion`); `make signoff-own` runs that check on both extractions.

## Closed and open

Closed:

- the specification (`doc/interface.rst`), with the partition's own ports,
  the plan with its floorplan, clocking and release loop (`doc/plan.rst`),
  the review table (`doc/design_review.rst`, rows R1 to R48) and the
  integration notes (`doc/integration.rst`);
- the RTL of both levels at full size, 8 venues per partition, with the
  fixes of rows R40 to R47 and the bounded read waits of rows R4 and R47
  (run `closure_9`); one packet selection to the next takes four
  cycles in every case, a venue's header reads follow each other every
  three cycles so that a run of wins makes up the cycles its reads wait,
  and a record takes part in decisions from 22 cycles after its header
  lane is taken, plus a cycle for each grant end ahead of it in the ingest
  unit (interface specification, Release and pacing; run `closure_7`);
- the reference model and the self-checking testbench, with a directed run
  for each of rows R40 to R44 that fails on the RTL of commit 331d475 and
  passes on this one, and the run `landing_loop` (row R45) that fails on
  the RTL of commit 4697d70 and passes on this one, at 8 venues and, by
  `make bench-venues` in CI, at 21; the run `contention_order` (row R47)
  that fails on the RTL of commit d81b4ac and passes on this one, at the
  same counts; the runs `spine_stall` and `winner_refill` (rows R4 and
  R47), which fail on the RTL of commit a91bf49 and pass on this one at
  both counts (and with seeds 2 to 13 at 21 venues, run `closure_9`); the
  run `landing_figure` measures the 22 cycles at both counts;
  lines and branches at both levels in CI; mutant survivors in
  `tb/README.rst`;
- the partition and the top from RTL to GDS, and the whole sign-off of
  both levels on those layouts, for the RTL of commit a9b972f (run
  `closure_6`); the partition of the RTL of commit 0933b86 routed clean
  and signed off (run `closure_8`);
- the testbench's encodings typed in from the specification, with the
  encoding faults of the RTL package that it catches, and the one that no
  port can show, in `tb/README.rst`;
- the floorplan check in CI, which refuses a bank turned by 90 degrees and
  an edited SRAM view (`make check-floorplan-port-bad`);
- the top's ECO margins for the outside inputs from both extractions, the
  flat check's output hold (review row R39), and a last slew stage that
  splits any net left over the limit in an open extraction (it split none
  on the layout of run `closure_6`, and stays in the flow as a standing
  stage);
- the insertion delay on the flow's extraction, 567.2 ps at SS;
- the top floorplan, power grid, scripted trunk and H-tree, scan chains,
  routing and ECO, and the flat GDS with the SRAM as an empty reference
  cell, built on the upright partition;
- `make handoff` and `make budgets` for the hand-off views and the budgets
  per partition (runs `handoff` and `top_htree_rebuild`), and `make
  integration-tables`, whose tables in the integration notes come from the
  build of run `closure_2`.

Open, each listed in `signoff/pending` where sign-off or an own check
fails:

- the layout of this RTL: the partition's detailed route leaves 164
  markers at bank 6's corner on the street; street-corner adjustments of
  the global route and padding of the largest delay cell took the
  router's own passes from 1,299 markers to 152, and eight other tries
  routed none, the best with 74 markers left (run `closure_9`); the RTL
  of commit a91bf49, rebuilt on the same machine, still routes clean,
  and its placement keeps the payload streamer north of the street where
  this one puts it south; neither level of this RTL is signed off, and the
  layouts delivered hold RTL with both faults;
- one `make signoff` from a clean checkout that passes; that of commit
  c5cbd63 stopped at the partition's detailed route (exit status 2);
- the top's ECO stage's outside reference now takes the registers nearest
  the mean clock arrival where none is within 1.0 ps (6.8 ps off at FF in
  run `closure_7`); its effect on the top's sign-off is not yet seen;
- `signoff run --release` at both levels;
- the hold at FF has little to spare: +7.3 ps at the top and in the flat
  check;
- the insertion delay on sign-off's extraction, 676.2 ps, a fault of the
  command listed with its `tool:` reason;
- the top's DRC on other `--seed` draws, which were not run on this
  layout;
- the older testbench runs `ratio`, `due` and `review` fail at 21 venues on
  their own set-up (three records a venue do not fit a ring of 96 words);
- the hand-off views and the integration notes' tables from the closing
  layout; today's come from run `closure_2`.

Listed as a fault of the sign-off command, with the project's own check
standing in: sign-off's extraction takes the clock trunk's 0.16 um wires at
the rules file's one width (2,198.4 against 584.3 ohm for
`clk_trunk_0_net`, runs `top_trunk_extraction` and `closure_2`; the
insertion read 676.2 against 567.2 ps again in run `closure_6`); the flow's
extraction stands in (`make own-clock-flow`, part of `make signoff-own`).

## Use

The test command, which CI runs, is

    make ci

It runs the elaboration check of the venue count, `signoff` for the design
description, the testbench and the mutants at both levels, the partition's
flow through global placement with its equivalence proof, floorplan check and
early sign-off, coverage of both levels, and the top's early sign-off on
its synthesized netlist, and the directed testbench runs at 21 venues
(`make bench-venues`). It took 20 minutes on a clean clone of commit
892e1a6 with an empty HOME, alone on the machine, and passed in 40 minutes
on a clean clone of commit 48ea540 with a layout run and two testbench
builds beside it for its first 22 minutes, in 37 minutes on a clean
clone of commit 9cf196d with layout runs beside it, and in 28 minutes on
a clean clone of commit 5cca466 with a layout run beside it.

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
