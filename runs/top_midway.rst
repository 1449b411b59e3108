Midway repeaters on the routed hops
===================================

The whole sign-off of the top at commit 724a156 (run ``top_signoff_2``)
found 306 pins over the 320 ps slew limit at SS, 178 at TT and 131 at FF,
all on held spine hops. This run finds why the channel repeaters left them
and mends them in the ECO stage, on the routed database of that layout.

Cause
-----

The row stages are dealt over the whole height of their rows, ranked by the
height of the partition pins that they serve, so a row hop joins two
registers at the same height in neighbouring rows and spans one row pitch
(214 um). Its route leaves the spine on M6 for a free M7 track over the
partition and comes back on M6, and it crosses the row channel at the
height of its registers. A register near the bottom of its row therefore
leaves about 180 um of the hop's height below the channel repeater, which
stands a few um from the driver:

.. code-block:: text

   hop_split7629  driver hop_repeater7774 (169.3, 650.6)   load g_row[1].u_west_stage.out_addr[3] (167.9, 441.8)
                  route 304.5 um (M7 211.5, M6 92.8)        slew at the load 442 ps SS

The slew on these wires is set by the wire. The same pins read 435 ps at SS
and 417 ps at FF, and sign-off's extraction gives 17 ohm per um on them, so
a stronger driver does not help. The band's hops to the first row stage,
200 um tall with no channel to cross, and a few three-pin nets behind
small gates were over for the same reason.

Repeaters placed halfway before routing, on all 4,714 held nets over 180 um
of route, made matters worse at global route: each piece then leaves the
spine and comes back to it, the detours doubled, setup fell to -95 ps, and
the global router started from an overflow of 583,502. That script was
dropped.

Fix
---

``flow/frp_top/hop_midway.tcl`` runs in the ECO stage on extracted wires.
Each held net with a pin over the limit, or over the pin's own lower limit
(the partitions' spine inputs allow 267 ps), gets a ``BUFx6f`` halfway
between its driver and its far loads, in the row stage strip on that side
of the spine. The other cells are locked while the repeaters are legalized,
only the split nets are routed again, and the round repeats on the new
extraction. Each row below is the ECO stage run again on the same routed
database, with the quick sign-off groups (``--only slack,electrical``) or
the whole run on its result.

.. list-table::
   :header-rows: 1

   * - ECO
     - Nets split by round
     - Slew over 320 ps in sign-off, SS / TT / FF
     - Hold buffers, share of the top's cell area
   * - none (commit 724a156)
     - 0
     - 306 / 178 / 131 pins, worst 501 ps
     - 11.8%
   * - A: the layout tool's extraction, 300 ps, two rounds before the repair
     - 428, 83
     - 9 / 2 / 2 pins, worst 360 ps
     - not taken
   * - B: the same at 290 ps, three rounds (whole sign-off)
     - 529, 71, 27
     - 6 / 2 / 1 pins, worst 426 ps
     - 11.8%
   * - C: OpenROAD's extraction without cut resistance, 300 ps, until none
     - 92, 12, 2, 0
     - 214 / 104 / 59 pins, worst 406 ps
     - 10.3%

A left pins that its second round had made and did not measure again, and
two partition pins (``spine_data[499]`` of ``u_port0`` and ``u_port4``,
274 ps against 267 ps). A also missed setup at SS by 2.0 ps on
``prefetch_tready`` into the arbiter's clock gates, whose hold at FF read
+22.8 ps in sign-off with the 20 ps repair margin, so that input now takes
a margin of 5 ps.

B's six pins were of two kinds. Two came from the last round and were not
measured again. Four read 239 to 271 ps in the layout tool's extraction and
322 to 334 ps in sign-off, with the same total resistance and capacitance.
The layout tool reproduces sign-off's figures exactly when it reads
sign-off's parasitics, so the difference lies in the extraction.

C read OpenROAD's extraction of the routed layout, as sign-off does, and
still left 214 pins. Sign-off sets each cut's resistance from the
platform's RC settings (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for
V6 and V7) before it extracts, and the hops, which change between M6 and M7
many times, carry many cuts: one of them reads 4,881 ohm in sign-off and
3,324 ohm without the cut resistance. With that setting, OpenROAD's
extraction of C's final layout, read into the layout tool, gives exactly
sign-off's 214 pins.

The hold buffers had grown from 5% to 11.8% of the top's cell area because
run ``top_hops_ports`` gave every row stage register 20 ps more hold
margin, and the queue margin left the queue +20.5 ps at FF in sign-off. The
margin now covers only the queue and the row stage registers on the band's
roots, with 10 ps.

Final ECO
---------

The rounds now run after the repair, on OpenROAD's extraction with the cut
resistances, until a round finds none or five have run. On the top rebuilt
with the new grid (run ``top_ir_channels``, commit f0e7392) they split 365,
48, 9, 7 and 1 nets. Its whole sign-off (run ``top_signoff_3``) found one
pin left at every corner, 565 ps at SS: the input of a midway repeater in
the top row's stage strip, which the router reached from the repeater
before it, 51 um away, with 379 um of wire. The rounds now route such a
detour again (a slow net with over three times its span and 50 um of wire)
instead of splitting it, and a last pass counts what is left.

The midway repeaters in ECO A moved the taps of the two south rows about
8 ps later, because the router moved clock wires beside the new routes.
After the repair the rounds change fewer nets, and the tap spread of the
final layout is 2.0 ps at SS.
