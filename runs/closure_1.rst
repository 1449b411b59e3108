Closure run 1: both levels on the 0.408 um partition grid
=========================================================

This run rebuilt both levels with the closure changes of this round and ran
the whole sign-off of each level and the project's own checks. It is not a
``make signoff`` from a clean checkout. The build folder was a copy of the
build of run ``make_signoff_2``. The partition's layout came from the
0.408 um grid's rebuild of run ``top_ir_pins`` (same scripts and inputs) and
was taken from its ECO step on with the slew step of run
``port_scan_slew``. The top was rebuilt from its synthesis on the new
partition views, with the ECO of run ``top_hold_extraction`` and the top
grid of commit 289dfc7. Its GDS was merged again with the via-cell rename
of commit 122f7ae before its sign-off. The scripts of every step that ran
are those of commit 4600f8e.

Changes in the run
------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Run record
   * - M5 supply straps and pins 0.408 um wide, five columns of cuts in the
       top's stacks on them
     - both
     - ``top_ir_pins``
   * - stacks on the spine-side halves of the partition pins kept at one
       every 10.8 um
     - top
     - this record
   * - slew step with the test controls free at the end of the ECO
     - partition
     - ``port_scan_slew``
   * - hold margins derived from the two extractions, hops split by side
     - top
     - ``top_hold_extraction``
   * - SRAM an empty reference cell in the top's GDS
     - top
     - ``top_gds_sram``
   * - partition via cells renamed before the GDS merge
     - top
     - this record

Partition
---------

``signoff run signoff/frp_port.toml -j 4 --record`` ended
``SIGNOFF PASS frp_port: 28 passed``, and renewed the partition's row of
``runs/signoff.csv``. DRC also passed on ``--seed 2`` and ``--seed 3``
(``build/so_port_drc_seed2`` and ``seed3``).

.. list-table:: Partition sign-off
   :header-rows: 1

   * - Figure
     - ``make_signoff_2``
     - ``closure_1``
   * - Setup at SS
     - +70.2 ps
     - +57.6 ps
   * - Hold at SS, TT, FF
     - +22.7, -, +8.0 ps
     - +25.2, +18.0, +10.2 ps
   * - Static drop VDD, VSS
     - 0.57%, 0.51%
     - 0.379%, 0.364%
   * - Cell area
     - 7,019.8 um2
     - 7,056.6 um2
   * - Power
     - 67.3 mW
     - 67.8 mW
   * - DRC on the default windows and two draws
     - 0
     - 0

Top
---

The top's ECO found the hold margins itself (up to 21.2 ps over the SDC's
8 ps at 9,169 capture pins) and ended with no router marker. Its split
rounds found 701, 79, 25, 12, 1, 14 and 3 held nets over 285 ps. Two
reroutes among them left 13,193 and 14,030 markers in the spine, which the
next round's route cleared.

.. code-block:: text

   eco: 0 markers left after the split rounds
   eco: slow setup 3.9 ps (total 0), hold 12.0 ps (total 0)
   eco: fast setup 227.7 ps (total 0), hold 3.4 ps (total 0)

The first sign-off of the top read an LVS short, VDD to VSS to ``_00078_``
to ``_00193_``. In the final DEF the M4 end of ``_00078_`` (x 170.313 to
170.353 um) meets the M4 pad of a VSS stack of the spine's 0.408 um supply
pair, which the DEF gives as 0.394 x 0.024 um. In the GDS the pad was
0.408 x 0.096 um. Both levels now generate a via named
``VIA45_1_7_58_58`` on their 0.408 um straps, the partition's with the
96 nm pad of the SRAM's M4 stripes, and the merge read the partition's GDS
so that its cells overwrite the top's of the same name. The merge now
renames the partition's via cells first, and the pad in the new GDS is
0.394 x 0.024 um. That sign-off was stopped after its ``ir`` group, and
the one below ran on the new GDS.

``signoff run signoff/frp_top.toml -j 6`` on the new GDS ended:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 4662 s
           fail rule/M4.S.2: 68 of 'Min. horizontal spacing between M4 : 40nm' at (22.72, 827.20) in frp_top ...
           fail rule/M4.W.3: 8846 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (119.84, 225.79) ...
   OPEN  electrical   7 of 13 items passed
           slew/func/SS: 1 pins over; worst g_row[2].u_east_stage.out_data[170]$_DFF_P_/D 0.3995 ns (at most 0.32)
   FAIL  lvs          7 of 8 items passed
           fail pending/shorts: nothing fails under the pending row frp_top:lvs:shorts: remove the row
   SIGNOFF FAIL frp_top (not signed off): 26 passed; failed: drc, lvs; open: electrical, record

The LVS group failed only on its pending row, which the short of the first
GDS had put there and which is now removed. Slack, IR, routing, power,
equivalence, crossings and the bench passed.

.. list-table:: Top sign-off
   :header-rows: 1

   * - Figure
     - ``make_signoff_2``
     - ``closure_1``
   * - Setup at SS
     - +14.8 ps
     - +3.8 ps
   * - Hold at SS, TT, FF
     - +20.1, -, -13.0 ps (165 ends)
     - +14.8, +9.0, +3.2 ps
   * - Static drop VDD, VSS (worst node)
     - 4.36%, 4.35%
     - 1.36%, 1.435%
   * - Slew over the limit
     - 1 pin, 334.4 ps
     - 1 pin, 399.5 ps
   * - DRC markers judged (a fifth of the windows)
     - 654 (M4.S.2)
     - 8,914 (68 M4.S.2, 8,846 M4.W.3)
   * - LVS
     - pass
     - pass (shorts of the first GDS gone)

Both DRC rules now fire at the partition's vias on its 0.408 um straps.
The partition's DEF gives ``VIA45_1_7_58_58`` an M4 pad of 0.408 x
0.096 um (5,257 uses in each partition), four times M4's least width, which
``M4.W.3`` refuses, and the pad of ``VIA45_1_5_58_58`` over an SRAM
supply stripe stands 24 nm from the router's M4 access wire of the SRAM pin
beside it. The partition's own sign-off passed with neither rule among its judged
markers (it reports 38,701 markers in 12 rules that stock blocks share as
not judged, and does not list them), while the top's deck judges both. The 0.12 um straps of run ``make_signoff_2`` had neither. The
vias from the rails to the straps need pads of an odd multiple of the least
width, which was not done in this run.

Static drop by layer (``scripts/ir_layers.py`` on sign-off's ``ir``
folder):

.. code-block:: text

   VDD: worst partition node u_port6, 9.5 mV (1.36%)
   VDD:   M5 pin at x 186.696, 3.920 um to the stack at y 324.380: 6.8 mV (0.97%)
   VDD:   V5 to V7 stack, 20/20/20 cuts, 1.41 ohm, 1.32 mA: 1.9 mV (0.27%)
   VDD:   M8 and V8 to M9, the rest: 0.9 mV (0.13%)
   VDD: top's own worst cell hop_repeater9105 at (118.044, 649.89), 8.8 mV (1.25%)
   VSS: worst partition node u_port7, 9.6 mV (1.37%)
   VSS:   M5 pin at x 331.176, 3.037 um to the stack at y 111.080: 6.7 mV (0.95%)
   VSS:   V5 to V7 stack, 20/20/20 cuts, 1.41 ohm, 1.56 mA: 2.2 mV (0.31%)
   VSS: top's own worst cell hop_repeater10239 at (118.584, 222.48), 10.0 mV (1.43%)

With the stacks on the spine-side halves thinned, the worst VDD pin still
runs 3.92 um to its stack, and the 0.408 um pin loses 6.8 mV there, where
the 0.12 um pin lost 21.2 mV. The full stacks of run ``top_ir_pins`` gave
8.0 mV at that node but did not route.

The one slew over its limit is on ``hop_split11032``, a 254 um two-pin net
from ``hop_repeater11405`` (BUFx6f) to
``g_row[2].u_east_stage.out_data[170]``, whose pins lie 157 um apart, so
the route is 97 um longer than their distance. No split round listed it,
and the rounds judge the hops on the routes of their own round, ahead of
the reroutes that follow. A last split round after every reroute is the
next step.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - clock, flow's extraction (``OWN_VIEWS=flow``)
     - insertion 635.1 ps SS, 426.8 ps FF; skew 79.9 and 47.8 ps; tap
       spread 13.4 and 11.9 ps
     - fails on the insertion
   * - clock, sign-off's extraction
     - insertion 729.7 ps SS, 534.7 ps FF; skew 71.9 and 50.9 ps; tap
       spread 6.0 and 5.0 ps
     - fails on the insertion (the trunk's listed fault)
   * - flat timing per neighbour pair, SS and FF, both modes
     - every pair met; all paths setup +17.7 ps SS, hold +14.5 ps SS and
       -2.8 ps FF on 60 ends from the outside ingest inputs
     - fails on the outside inputs at FF
   * - IR over both levels
     - 1.743% VDD, 1.800% VSS against 3%
     - pass
   * - scan shift
     - 18 chains shift 94,523 flops; the partition's 2 chains 9,780
     - pass
   * - four-state reset run
     - 5 resets, 6,803 cycles after reset, 0 unknown control outputs
     - pass
   * - metrics
     - SLVT 7.05% and 9.91%; hold buffers 7.04% and 5.11% of cell area;
       channels 5.958 to 11.928 um; partition starting utilization 52.3%
       against 52.0%
     - fails on the starting utilization, as in run ``make_signoff_2``

The partition's tree reaches its latest register at 304.4 ps on this
placement (287 ps on that of run ``make_signoff_2``), and the partition
pins at 324.4 to 337.7 ps, so the insertion rose from 621.5 to 635.1 ps.

Not run: ``make signoff`` from a clean checkout, the top's DRC on further
``--seed`` draws, ``make handoff`` and ``make budgets`` on this layout.
