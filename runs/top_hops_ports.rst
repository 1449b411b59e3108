Top: hop repeaters, port buffers and input hold
===============================================

The top was laid out again from its synthesis, with the RTL change that keeps
out-of-range venue numbers off the ingest pointer array, and judged by
sign-off's slack and electrical groups (``--only slack,electrical``). The
layout came from the scripts of this record's commit at 6 threads. The run
before it is ``top_route_final``, judged in ``top_signoff``.

Hop slews
---------

Sign-off had found 3,888 pins over the 320 ps slew limit at SS, worst 888 ps,
all at the far ends of the hops between row stages. One of the worst, into
``g_row[2].u_east_stage.out_data[207]``, is a 216 um hop straight down the
spine on paper, driven by an ``INVx8`` beside its source register, but its
extracted net has 7.9 kOhm and 91 fF: the route fans out of the spine on M6
to a free M7 track over the partition strip and comes back, 350 to 700 um in
all for most hops, and the far end also loads the partition's ``spine_data``
pin (32 fF). The length of each hop's global route predicts the fault well:

.. code-block:: text

   global route (um)   hops   over 320 ps at SS   worst (ps)
   200 to 250            271      6                554
   300 to 350            197     73                540
   350 to 400            446    366                555
   450 to 500           1197   1187                646
   700 to 750              3      3                888

Every row hop whose global route is longer than 300 um now gets a
``BUFx6f`` repeater where its route crosses the row channel
(``flow/frp_top/hop_repeaters.tcl``, sourced in the global route's repair).
3,805 hops were split. The flow's own count of slew faults on the global
routes at SS went from 3,922 to 308, and global routing still left no edge
short of tracks.

Port buffers
------------

The MAC ports met their partitions' pins across the 6 um outer margin with no
cell between, and sign-off's ``port_buffers`` item failed on 1,172 ports.
The margins now keep rows 3.9 um wide with a pair of M5 straps of their own
and a soft blockage against other logic, and every port gets a buffer right
inside its pin after global placement (2,438 of them).

Input hold
----------

The ingest inputs had missed hold at FF by 20.5 ps on 3,534 ends in sign-off,
where the flow had found them met. Sign-off takes the reference register of
the outside clock at each corner in a session of its own. The ECO now
repairs the outside inputs (ingest, ``prefetch_tready``, ``replay_start``,
``rst_n``) against a minimum input delay 25 ps below the SDC's, for the
repair only. The MAC ready inputs keep theirs, because their setup at SS has
only about 15 ps to give.

Results
-------

.. code-block:: text

   FAIL  electrical   7 of 14 items passed, 554 s
           fail pending/port_buffers: nothing fails under the pending row frp_top:electrical:port_buffers: remove the row
           fail slew/func/SS: 258 pins over; worst g_row[1].u_west_stage.out_addr[7]$_DFF_P_/D 0.4447 ns (at most 0.32), ...
   OPEN  slack        34 of 36 items passed, 556 s
           fail hold/func/FF: -0.006517 ns (at least 0), g_row[0].u_west_stage.request_lines[1]$_DFF_P_/QN to u_prefetch_arbiter.queue[0][1]$_DFFE_PP_/D; 79 of 39695 endpoints miss, by 0.1641 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_final``
     - This run
   * - Detailed route
     - 0 violations
     - 0 violations (522 s)
   * - Setup SS (sign-off)
     - +13.1 ps
     - +9.5 ps
   * - Hold FF (sign-off)
     - -20.5 ps, 3,534 ends
     - -6.5 ps, 79 ends
   * - Slew over 320 ps at SS
     - 3,888 pins, worst 888 ps
     - 258 pins, worst 445 ps
   * - Ports without a buffer
     - 1,172
     - 0

Of the 258 slew faults, 148 sit at the far end of a split hop whose second
piece is still too long, 22 on hops into rows 1 to 3 that stayed whole under
the 300 um limit, 62 on hops from the north band to the first row, which
cross no channel, 17 at repeater inputs and 9 elsewhere. The next run splits hops above
250 um. The hold misses at FF are on the request path from the first row
stage to the prefetch arbiter, 6.5 ps short where the flow had found
+3.4 ps, so the ECO's hold margin goes from 10 to 15 ps.

Not checked: the rest of sign-off, the flat timing and the own checks on this
layout. Its top register count and area were not taken.
