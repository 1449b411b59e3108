Top static IR drop in the row channels
======================================

Sign-off's ``ir`` item on the routed top of commit 724a156 read 2.01% on
VDD (14.1 mV at ``hop_repeater9394``, (216.432, 650.97) um) and 1.96% on
VSS (13.7 mV at ``hop_repeater10318``, (216.432, 221.4) um), against the
top's 1% per rail. Every point over 7 mV lay in the three row channels,
between x 120 and 220 um. This run finds where the channels lose their
drop, changes the top's grid script ``flow/frp_top/pdn.tcl``, and rebuilds
the top twice with it.

Method
------

The routed top was read into OpenROAD from ``build/top/final.def``, and
sign-off's own solver scripts (``VDD.tcl`` and ``VSS.tcl`` of its IR folder,
with the same resistances, sources and instance powers) were run on it.
They give 2.01% and 1.96%, the sign-off figures, in about a minute and a
half. A grid change was judged on the routed placement: the special wires
of VDD and VSS were removed and the grid built again by the script. With
the old script this gave the old channel drop to 0.01 mV.

For the studies, the layout was also cut to a 50 um band around one
channel, without the partitions and the cells outside it. Since M9 is the
ideal source, the channel rows of such a band read within 0.07 mV of the
full run. Where the drop is lost was read by giving a group of layers a
resistance of 1e-4 ohm and solving again. The figures of record are
sign-off's, from ``signoff run signoff/frp_top.toml --only ir -j 2 --out
build/so_ir`` on each rebuild.

Cause
-----

The hop repeaters gather in each channel between the two columns' ring
crossings (x 126.9 to 216.8 um), 1,050 to 1,170 of them in a channel, 3.0
to 4.0 mW or about 10 uA/um2. The channel pieces outside the crossings hold
about 80 each. That stretch is fed by one M8 strap of each net, and a
VDD and VSS pair of 0.12 um M5 pieces, 4.4 um tall, every 5.4 um. Each
piece has a single-column stack to M8 (four cuts a level, 7.05 ohm) and
nine rail crossings of 20.2 ohm (V2 to V4). Mid-channel each stack carried
270 to 350 uA.

The rows are cut out of the crossings, and the last strap on each side
stands 4.2 to 4.6 um short of the row end (x 212.2 um against 216.8 um,
and 131.1 against 126.9 um). The repeaters are densest there, 170 in the
last 7 um against about 100 per 10 um elsewhere. The stack at x 212.17 um
carried 530 uA, and its rail crossings up to 97 uA each. Along the channel
at 651 um the drop was 8 to 9 mV over most of the stretch and 12 to 14 mV
at its two ends.

.. list-table:: Worst drop with a group of layers made ideal (mV, solver scripts, 724a156 layout cut to one channel)
   :header-rows: 1

   * - Made ideal
     - VDD, channel at 651 um
     - VSS, channel at 221 um
   * - none
     - 14.1
     - 13.7
   * - M1, V1 and M2 (rails)
     - 4.9
     - 4.3
   * - V2 to V4
     - 12.7
     - 12.6
   * - M5
     - 11.3
     - 11.0
   * - V5 to V7 (stacks)
     - 10.7
     - 10.3
   * - M8 and V8
     - 13.7
     - 12.9
   * - all but the rails
     - 5.4
     - 4.4

About two thirds of the drop is on the rails, and most of the rest on the
single-column stacks, the M5 pieces and the rail crossings. All of these
grow with the distance between straps and the current that each strap
collects, so the channels need more straps, and no row may run on past
its last one.

Once the channels were fed, the next limit was the east strip of the top
row's stage in the spine, 6.85 mV on VSS at (176.4, 796.5) um on the old
layout, which the channel change did not touch. The cells in x 172 to 178
um and y 780 to 805 um draw about 0.9 mW on rebuild 1, three quarters of
it in INVx5 to INVx8. The rails there run 3.5 um east of the spine's last
strap (174.3 um) to the partition's edge, and with the rails made ideal
the point read 3.0 mV.

Change
------

.. list-table:: Grid changes in ``flow/frp_top/pdn.tcl``
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect
   * - A VSS and VDD pair 0.2 um outside each side of every crossing
     - The channel rows end beside a strap. Four pairs per channel.
   * - A second pair halfway along the 5.4 um pattern between the two
       crossings, none within 2 um of the spine's middle
     - Halves the current of each stack and the rail span between them.
       16 pairs per channel.
   * - Both kinds cut back to the row channels
     - The band, the spine's rows and the margins keep their grid.
       120 M5 pieces in all.
   * - A pair 1.2 um inside the spine's east edge, cut back to the top
       row, stacks thinned to 10.8 um like the bus strips'
     - Feeds the east strip of the top row's stage. 39 stacks.

The straps keep the pattern's width (0.12 um), the cut pitches, the via
rules and the 1 um stand-off from the ring pins. No row script and no
repeater moved.

Results
-------

Sign-off before, on the 724a156 layout (``build/ir_signoff_724a156``):

.. code-block:: text

   Percentage drop  : 2.01 %    (VDD.log, 14.1 mV)
   Percentage drop  : 1.96 %    (VSS.log, 13.7 mV)

Sign-off on rebuild 1, with the channel pairs between the crossings only:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 649 s
           fail pending/drop/VDD: nothing fails under the pending row frp_top:ir:drop/VDD: remove the row
           fail drop/VSS: 1.0074 % (at most 1), 7.05 mV at _41030_ (176.229, 797.58)

Sign-off on rebuild 2, with the final script:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 668 s
           fail pending/drop/VDD: nothing fails under the pending row frp_top:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row frp_top:ir:drop/VSS: remove the row
   pass drop/VDD: 0.76614 % (at most 1), 5.36 mV at u_port7 (290.746, 111.569)
   pass drop/VSS: 0.75343 % (at most 1), 5.27 mV at u_port2 (53.341, 325.742)

.. list-table:: Worst drop per rail
   :header-rows: 1

   * - Layout and grid
     - VDD
     - VSS
     - Worst place
   * - 724a156, old grid (sign-off)
     - 2.01%, 14.1 mV
     - 1.96%, 13.7 mV
     - channel row ends by the east crossing
   * - 724a156 placement, channel pairs between the crossings (solver
       scripts)
     - 0.90%, 6.3 mV
     - 0.98%, 6.85 mV
     - spine, top row's stage
   * - Rebuild 1, same grid (sign-off)
     - 0.84%, 5.9 mV
     - 1.01%, 7.05 mV
     - north band (VDD), spine at the top row's stage (VSS)
   * - Rebuild 1 placement, final grid (solver scripts of rebuild 1's
       sign-off)
     - 0.84%, 5.9 mV
     - 0.78%, 5.4 mV
     - north band, beside the crossings
   * - Rebuild 2, final grid (sign-off)
     - 0.77%, 5.36 mV
     - 0.75%, 5.27 mV
     - partition pin nodes

On rebuild 2 the channels read at most 4.3 mV on VDD and 4.7 mV on VSS
(``hop_repeater10391``, (213.192, 222.48) um), and the top row's stage 5.0
and 4.8 mV, in sign-off's own voltage files. The last two lines of the
sign-off block are the items of ``build/so_ir/report.json``, which the
console summary leaves out when they pass. On rebuild 1 the worst channel
point was at the east end of the west channel piece, 6.5 mV on VSS at
(106.5, 221.9) um in its sign-off's voltage file, which the pairs outside
the crossings took away.

Routing cost
------------

In the three channels' stretches between the crossings, the M5 tracks that
meet a supply shape went from 447 to 903 (of about 5,600) and the M7
tracks that meet a stack from 231 to 459 (of about 4,200), counted on the
old placement with the new grid. In the top row, 239 of the 3,252 M6
tracks that cross the new spine pair meet one of its stacks.

.. list-table:: Layout steps (slow setup and hold, ps)
   :header-rows: 1

   * - Step
     - 724a156
     - Rebuild 1
     - Rebuild 2
   * - Global route
     - 35.0, -64.3
     - 15.5, -51.4
     - 7.6, -63.7
   * - Detailed route violations
     - 0
     - 0
     - 0
   * - Detailed route
     - 44.9, -71.4
     - 17.6, -58.4
     - 32.0, -70.3
   * - Final
     - 11.9, 23.0
     - 17.5, 21.5
     - 6.5, 20.1

At global route the worst setup of rebuild 2 is the time base hop to the
south row's stages (``g_row[3]`` ``time_now[9]``, 7.6 ps). With extracted
wires at detailed route it is not among the 20 worst, which are the
ingest units' registers and a few partition pins in all three builds. The
final worst setup of rebuild 2, 6.5 ps against 11.9 ps before, is also in
an ingest unit (``u_ingest_west.buffer_data``). All 3,836 row hops were
split in rebuild 1 and all 3,838 in rebuild 2, against 3,833.

On rebuild 2, ``signoff run signoff/frp_top.toml --only grid,routing -j 2
--out build/so_grid`` passed:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 172 s
   PASS  routing      6 of 6 items passed, 635 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Not checked
-----------

- The hop repeaters did not move, so no hop route was studied beyond the
  step figures above.
- Only the ``ir``, ``grid`` and ``routing`` items of sign-off were run on
  the rebuilt top. Timing, DRC, LVS and the rest were not.
- Sign-off's pending rows ``frp_top:ir:drop/VDD`` and ``frp_top:ir:drop/VSS``
  still name the old north band figures. Once a rail passes, sign-off fails
  its row as stale, as rebuild 1 shows for VDD.
- The plan's grid paragraph does not yet describe the channel pairs or the
  top row's pair.
- The partitions' pin nodes now set the floor of the top's drop, about 5.3
  mV. This grid leaves them as they are.
