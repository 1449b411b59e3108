Closure run 2: bank via pads, split-round routes and the flat reference
======================================================================

This run rebuilt both levels from the partition's floorplan on in the build
folder of run ``closure_1``, with the scripts of commit 20ee973, and ran
the whole sign-off of each level and the project's own checks. The
partition was rebuilt with the grid of commit 46a44ba, and its final DEF
and views came out byte for byte equal to those of the clean-checkout run
``make_signoff_3`` of the same commit. The top was rebuilt from its
synthesis on the new partition views.

Changes in the run
------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Finding
   * - Each via pad onto a bank stripe drawn 0.504 um long inside the
       stripe; the 218 partial vias at the stripes' pin ends removed
     - partition
     - R36
   * - Each split round's route routed on while it holds over 50 markers
       (up to four calls) and mended before the next extraction; up to
       eleven rounds
     - top
     - R37
   * - Flat timing takes the outside reference register of the top's
       sign-off at each mode and corner
     - own check
     - R38
   * - Starting utilization counted over the synthesized cells and macros,
       without the well taps
     - own check
     - this record

Bank via pads
-------------

The top's DRC of run ``closure_1`` found 8,846 ``M4.W.3`` and 68
``M4.S.2`` markers, none in the partition's own run. A probe of the
partition's windows showed why. Sign-off draws the bank's abstract in the
partition's windows, and each via pad (0.408 x 0.096 um) merges with the
bank's 16.62 um M4 stripe below it, so no shape has a 96 nm edge under
0.48 um of length. The top's windows hold the partition's GDS, in which the
bank is an empty cell, and there the pad stands alone. On a clip of one
bank column of the partition's GDS (x 10 to 24 um, y 0 to 84 um) the deck
gave:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``closure_1``
     - ``closure_2``
   * - ``M4.W.3``
     - 656
     - 0
   * - ``M4.S.2``
     - 66
     - 0

The remaining markers of the clip (``M4.W.1``, ``M4.W.5`` and ``M4.S.3``
to ``M4.S.5``) lie on the clip's edges or belong to rules that stock
blocks break. Every via onto a bank stripe stands at least 0.228 um from
both ends of its stripe, so a 0.504 um pad stays inside the stripe's metal.
The grid step logs
``grid: drew 5256 bank stripe via pads 0.504 um long, removed 218 vias at
the stripes' pin ends``.

Partition
---------

``signoff run signoff/frp_port.toml -j 4`` ended
``SIGNOFF PASS frp_port: 29 passed``. DRC also passed on ``--seed 2`` and
``--seed 3``.

.. list-table:: Partition sign-off
   :header-rows: 1

   * - Figure
     - ``closure_1``
     - ``closure_2``
   * - Setup at SS
     - +57.6 ps
     - +58.1 ps
   * - Hold at SS, TT, FF
     - +25.2, +18.0, +10.2 ps
     - +26.7, +17.5, +9.6 ps
   * - Static drop VDD, VSS
     - 0.379%, 0.364%
     - 0.40%, 0.49%
   * - Cell area, hold buffers, SLVT
     - 7,056.6 um2, 7.04%, 7.05%
     - 7,135.0 um2, 8.05%, 7.16%
   * - Power
     - 67.8 mW
     - 67.6 mW
   * - DRC on the default windows and two draws
     - 0
     - 0

The placement differs from that of run ``closure_1`` from its first step,
because the floorplan's grid changed, so the figures move a little. The
drop on VSS rose with the removed vias at the stripes' pin ends.

Top ECO
-------

The split rounds found 660, 72, 12, 5, 6, 11, 3, 3, 1 and 2 held nets over
285 ps, and the eleventh round none. The routes of rounds 5, 7 and 8 ended
with 9,854, 4,522 and 5,001 markers among the spine's hops on M6 and M7,
and a second call took each to none before the next extraction:

.. code-block:: text

   eco: round 5 route left 9854 markers, routing on
   eco: 0 markers left after the ECO route
   hop_midway: 0 of 0 held nets over 285 ps of slew split halfway, 0 routed again
   eco: 12 hold buffers on late paths traded for BUFx4f_ASAP7_75t_SL
   final: slow setup 7.0 ps (total 0), hold 27.3 ps (total 0)
   final: fast setup 227.4 ps (total 0), hold 8.7 ps (total 0)

The ECO took 96 minutes with its eleven rounds, against 67 in run
``closure_1``.

Top sign-off
------------

``signoff run signoff/frp_top.toml -j 6`` ended:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 5370 s
           fail pending/rule/M4.S.2: nothing fails under the pending row frp_top:drc:rule/M4.S.2: remove the row
           fail pending/rule/M4.W.3: nothing fails under the pending row frp_top:drc:rule/M4.W.3: remove the row
   FAIL  electrical   13 of 19 items passed, 686 s
           fail pending/slew/func/SS: nothing fails under the pending row frp_top:electrical:slew/func/SS: remove the row
   FAIL  slack        31 of 36 items passed, 699 s
           fail setup/func/SS: -0.002545 ns (at least 0), ingest_east_tdata[17] to u_ingest_east.buffer_data[0][17]$_DFFE_PP_/D; 2 of 39695 endpoints miss
           fail hold/func/FF: -0.018853 ns (at least 0), ingest_west_tdata[6] to u_ingest_west.buffer_data[0][6]$_DFFE_PP_/D; 2 of 39695 endpoints miss
   SIGNOFF FAIL frp_top (not signed off): 26 passed; failed: drc, slack, electrical; open: record

The DRC and slew groups failed only on their pending rows: no ``M4.S.2``
or ``M4.W.3`` marker is left on the 644 windows, and no pin is over its
slew limit (least slack 31.8 ps, 288.2 ps at SS at ``rebuffer4335/A``).
The rows are removed. The DRC was not run on other ``--seed`` draws.

.. list-table:: Top sign-off
   :header-rows: 1

   * - Figure
     - ``closure_1``
     - ``closure_2``
   * - Setup at SS
     - +3.8 ps
     - -2.5 ps (2 ends)
   * - Hold at SS, TT, FF
     - +14.8, +9.0, +3.2 ps
     - +24.3, -0.5, -18.9 ps (2 ends)
   * - Static drop VDD, VSS (worst node)
     - 1.36%, 1.435%
     - 1.36%, 1.41%
   * - Slew over the limit
     - 1 pin, 399.5 ps
     - none
   * - DRC markers judged (a fifth of the windows)
     - 8,914 (68 M4.S.2, 8,846 M4.W.3)
     - 0
   * - Hold buffers, SLVT
     - 5.11%, 9.91%
     - 9.10%, 8.29%

Both slack misses are ingest inputs. The path of the hold miss runs
through six hold buffers that the ECO's trade step had made
``BUFx4f_ASAP7_75t_SL`` (8.7 ps each at FF, against about 13 ps for the
``BUFx2_ASAP7_75t_R`` that the repair had placed), because their outputs
missed setup at SS in the ECO's view:

.. code-block:: text

   0.4324 ^ u_prefetch_arbiter.queue[0][35]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.4364 v ingest_west_tdata[6] (in)
   0.4462 v hold35478/Y (BUFx4f_ASAP7_75t_SL)
   ...
   0.4894 v hold35933/Y (BUFx4f_ASAP7_75t_SL)
   0.5046 v input1057/Y (BUFx2_ASAP7_75t_R)
   0.5056 v u_ingest_west.buffer_data[0][6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

Setup missed because the repair padded every ingest input's hold with a
fixed 20 ps aim over the SDC, which stood in for the gap between the ECO's
view and sign-off's. In run ``closure_1`` the same inputs had 12 ps of
setup at SS and 4.0 ps of hold at FF. A flat timing session of that run
at SS showed 13 ``BUFx2_ASAP7_75t_R`` (415 ps at SS) on one ingest path
whose capture register is clocked about 70 ps after the reference register at
FF, so the padding costs about 2.2 times its FF delay at SS. The ECO of
commit 79f65e8 drops the fixed aim: each capture clock pin of an outside
input carries, for the repair only, the rise of its arrival over sign-off's
reference register (the register nearest the mean, on sign-off's
extraction) against the ECO's own view, at FF as hold and at SS as setup
uncertainty. That ECO is the trial of run ``closure_3``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - clock, flow's extraction (``OWN_VIEWS=flow``)
     - insertion 560.5 ps SS, 395.8 ps FF; skew 57.1 and 51.8 ps; tap
       spread 17.1 and 14.8 ps
     - pass
   * - clock, sign-off's extraction
     - insertion 675.2 ps SS, 517.3 ps FF; skew 71.5 and 63.4 ps; tap
       spread 12.2 and 11.3 ps
     - fails on the insertion at SS (listed, ``tool:``)
   * - flat timing, SS and FF, both modes
     - every neighbour pair met; all paths -2.6 ps setup at SS (2 ends),
       -18.8 ps hold at FF (67 ends), from the ingest inputs and into the
       MAC outputs of ``u_port6``
     - fails at func SS and at FF in both modes
   * - IR over both levels
     - VDD 1.358% + 0.397% = 1.755%, VSS 1.414% + 0.493% = 1.907%
     - pass
   * - scan shift
     - 18 chains, 94,523 flops; partition 2 chains, 9,780 flops
     - pass
   * - reset, four-state
     - 5 resets, 0 unknown control outputs
     - pass
   * - metrics
     - SLVT, hold buffers, channels, starting utilization 51.83%
     - pass

The insertion on the flow's extraction fell from 635.1 ps to 560.5 ps,
because the partition's tree reached its latest register at 242.0 ps
(``build/port/final_latency_slow.rpt``) against 304.4 ps in run
``closure_1``, with 67.0 ps of skew against 99.1 ps. The tree scripts did
not change: the grid change moved the placement, and the tree builder
gave a shallower tree on it. The flat runs now take the top's sign-off
reference register (``u_prefetch_arbiter.queue[5][75]`` at SS,
``u_prefetch_arbiter.queue[0][35]`` at FF). On the layout of run
``closure_1`` that moved the all-paths hold at FF from -2.8 ps on 60 ingest
ends to -0.9 ps on 3 MAC outputs of ``u_port6``, which sign-off reads at
+36.4 ps: the flat run's timer takes the reference register's late arrival
for an output's hold (516.3 ps), sign-off's its early arrival (453.6 ps).
On this run's layout the flat boundary runs read -5.0 ps of hold at FF
into the MAC outputs of ``u_port6`` (``mac_tdata[55]``), which sign-off
reads at +32.1 ps or more, for the same reason; they are among the 67
failing ends beside the ingest inputs.

The hand-off script (``scripts/handoff.py``, 31 views, the partition's
verdict PASS and the top's FAIL) and ``make integration-tables
HANDOFF_RUN=closure_2 HANDOFF_COMMIT=20ee973`` ran on this build, and
``doc/integration_tables.rst`` now holds its tables. ``make handoff`` was
not used, because its rule would have run the top's ECO again with the
scripts of commit 79f65e8.

Not run: the top's DRC on ``--seed`` draws.
