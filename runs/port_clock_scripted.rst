Partition clock tree: scripted upper levels and clock gates
===========================================================

The insertion delay of the block is 621.5 ps at SS against 595 ps (run
``make_signoff_2``). The top reaches the partition pins at 326 to 333 ps,
and the partition's own tree takes about 287 ps to its latest register at
the final stage, against a share of 210 ps. To keep 15 ps to the limit at
SS, the partition's latest register must come at about 245 ps. This run
tried the structures that the plan names for the partition tree on the
placement of run ``make_signoff_2`` (same floorplan and placement, draw 1),
each judged at the tree stage on the flow's estimate with the 5% late
derate, over all 9,788 register and SRAM clock pins.

Cause
-----

The stock tree from the clk pin (east edge, y = 104 um) spans the whole
partition, with the outer channel's registers and the MAC registers up to
190 um away by Manhattan distance. The builder grows a binary tree from the
middle of the sinks' box (about x = 110 um), so even a register 25 um from
the pin passes eight or nine buffers, each about 20 to 30 ps at SS, most of
them driving one to three cells, and every register is then balanced to the
deepest branch:

.. code-block:: text

   clkbuf_0_clk          BUFx24_SL  fo  1 (158.1,104.0)  out  31.0
   clkbuf_1_0_0_clk      BUFx12f_SL fo  3 (109.3,100.4)  out  62.3
   clkbuf_2_1_0_clk      BUFx12f_SL fo  2 (106.1,110.2)  out  85.9
   clkbuf_3_2_0_clk      BUFx12f_SL fo  3 (133.1,136.1)  out 117.0
   clkbuf_4_1_0_clk      BUFx12f_SL fo  3 (133.3,115.8)  out 140.2
   clkbuf_5_6_0_clk      BUFx12f_SL fo  3 (139.7,116.4)  out 162.3
   clkbuf_6_4__f_clk     BUFx12f_SL fo  3 (137.6,139.6)  out 184.1
   clkbuf_leaf_14_clk    BUFx8_SL   fo  8 (138.2,145.8)  out 217.6
   u_ring_node.g_origin[0].u_low_gate  ICGx3_SL  fo 2   out 244.8
   clkbuf_leaf_0__10805_ BUFx8_SL   fo 15 (144.2,157.1)  out 277.3

Synthesis infers 884 ``ICGx1_ASAP7_75t_R`` gates. Most drive five to seven
registers, but eight drive the 128 write-data registers of a bank, sixteen
the ring node's origin registers, and two (``clockgate$_128`` and
``clockgate$_119``, six bits of ``u_streamer.beat_data`` each) drive
registers 186 and 162 um apart, at the MAC edge and in the strip.

Trials
------

.. list-table:: Latest and mean register clock arrival at the tree stage (SS, derated)
   :header-rows: 1

   * - Trial
     - Mean (ps)
     - Latest (ps)
     - Outcome
   * - stock tree (kept)
     - 259.8
     - 278.9
     - routes with 0 violations (run ``make_signoff_2``)
   * - sink clusters of 30 within 40 um
     - 244.0
     - 259.8
     - did not route in run ``port_clock_latency``
   * - clusters of 64 within 30 um
     - 268.8
     - 280.0
     -
   * - tree built without the data paths (``-no_timing``)
     - 289.9
     - 301.8
     -
   * - gates sized, skew bound 12 or 20 ps
     - 263.9
     - 275.4
     -
   * - gates sized, insertion behind gates ignored
     - 251.3
     - 351.3
     - registers behind the gates left far behind
   * - root at the pin and ten group drivers, the builder below them only
     - 284.0
     - 487.5
     - the root's star net reached a driver 157 um away with a 337 ps edge,
       and the gates behind the groups got no tree
   * - the same with three branch drivers and the gated nets listed
     - 303.2
     - 464.1
     - the builder took each gated net as a clock of its own and padded
       it, 19 buffers in six levels for a gate of six registers
   * - region drivers (outer channel, inner channel, strip) with repeaters
       every 45 um, gates sized and copied
     - 234.8
     - 266.0
     - the strip's region tree of 3,054 loads took 133 to 183 ps
   * - a hub at the pin for each of 8 taps, two-pin hops of 80 um
     - 238.2
     - 285.0
     - tap trees of 670 loads in the inner channel took six or seven levels
   * - the same with 16 taps
     - 229.6
     - 293.6
     - the MAC taps' trees padded the path to their clock gates
   * - a tree scripted to the leaves (324 leaves of 20, 33 groups, 4
       branches), no builder
     - 235.8
     - 323.8
     - nets of 10 to 17 loads over 50 um gave 130 to 140 ps edges
   * - every gate sized for its fanout in SLVT, the two far gates split,
       the wide gates copied, one copy for each 20 registers
     - 254.9
     - 272.1
     - detailed route left 61 violations after 12 rounds

A variant of the last trial, with the same counts (4 splits, 56 copies)
but the copies legalized in two steps, reached 231.8 ps mean and 243.8 ps
latest. The builder's result moves by 20 ps or more with such changes of
its input, so neither figure can be taken as the structure's own.

In every trial the SLVT buffers took 20 to 30 ps a stage at SS, and the
estimate prices M5 at 19.3 ohm/um. A clock net of more than a few loads
over more than about 40 um came out with an edge of 100 ps or more, so a
register 150 to 190 um from the pin sits six or more stages from it in any
of these structures.

The gate-sizing trial was taken through the flow on the same placement.
Its detailed route ended with 61 violations: 31 M1 corner-spacing markers
at ``HB4xp67_ASAP7_75t_R`` hold buffers in the strip and 19 shorts at the
outer R0 column's pin edge next to the street (x = 36.5 um, y = 84 and
123 um), where the gate copies of the bank write-data registers and their
enable wires now stand in the 20 um channel. The routed layout of run
``make_signoff_2`` had neither.

The stock tree was also taken through the flow with its 133 upper nets
(every clock net that drives a tree buffer) on a non-default rule of
0.12 um on M4 and M5, the next width that the kit's width table allows,
with 0.072 um spacing. The placement estimate does not price the rule, so
it could be judged only once routed. Detailed route ended with 194
violations after 11 rounds, 129 of them the wide-metal rectangle rule
(``Rect Only``) at the bends of the wide wires, and the layout does not
close.

Outcome
-------

The flow keeps the stock tree. No structure tried here brings the latest
register near 245 ps without losing the routed layout, so the insertion
delay stays open in ``signoff/pending`` with its figure from the last
routed top. A tree that meets it needs fewer stages to the far registers,
from clock wires of lower resistance or from registers placed nearer to
the pin. Wide wires on M4 and M5 would have to be drawn as straight
pieces, which the router does not do for a tree; moving the outer
channel's registers changes the floorplan. Neither was tried further.
