Top static IR drop
==================

Sign-off's ``ir`` item failed on the routed top of run ``top_signoff`` at
3.04% on VDD and 3.65% on VSS, against the top's share of 1.0% per rail.
Both worst points lie in the north band. This run finds where the drop is
lost, changes the top's grid script ``flow/frp_top/pdn.tcl``, and judges the
new grid on the same routed placement.

Method
------

The routed design was read from the database of that sign-off run, the
special wires of VDD and VSS were removed, and the grid was built again by
the new script. The layout tool cannot read that database, so the grid of
record was rebuilt in it from the run's exported DEF, with the same LEF
views, and written as ``build/top/final.def``. The figure of record is
``signoff run signoff/frp_top.toml --only ir -j 2 --out build/so_ir`` on
that DEF. Signal wires that now cross a new strap or stack are left as
routed: they do not enter the static drop, but the DEF is not a clean
layout.

Between builds the drop was read with sign-off's own solver scripts (same
resistances, sources and instance powers), run in OpenROAD on the rebuilt
grid. On the old grid they give 3.04% and 3.65%, the sign-off figures.

Sign-off takes each partition's power from the partition's own sign-off
run. The copy of that run at hand (``port_rebuild``, 64.8 mW) records a GDS
hash that differs from the partition GDS at hand, and the run of record
counted 0 W for the partitions, 72.7 mW in all against 591 mW in run
``top_signoff``. Its worst points are in rows that the partitions do not
feed, and sign-off's solver scripts with the instance powers of run
``top_signoff``, partitions included, give the same 2.33% and 2.12% there.
Every other figure below counts the partitions.

Cause
-----

The drop was lost in three places.

**The band's ring crossings.** The old script took every top M5 strap that
touched a ring crossing off whole. The north crossings of ``u_port0`` and
``u_port4`` reach 8 um into the band, and the band's straps run the band's
full 48 um, so three straps of each net went over x 104.2 to 125.7 um and
217.6 to 239.1 um. The band's rails there spanned 21.6 um between straps,
under the ingest units, which draw about 10 uA/um2. Along the row of the
VSS worst point the drop was 16 mV at the strap at x 104 um and 25.6 mV in
the middle of the gap. About 10 mV was lost on the M1 and M2 rails across
the gap. The rest was lost on the two straps beside the gap, which carry
their current up to 8 um along M5 to a stack, and whose single-column
stacks (7 ohm each, V5 to V7) carried up to 0.7 mA.

**The spine's row stages.** With the band mended the worst point moved to
the spine at (171.8, 787.6) um, 17.1 mV VDD and 20.0 mV VSS, which the band
had hidden. The top row's stage draws 41 uA/um2 in rows 791 to 795 um (the
local clock buffers and the lane registers), across the spine's 9.7 um
rows, which had one strap of each net every 5.4 um, with stacks every
10.8 um. On the VSS rail at 794.9 um the rails and their M2-to-M5 vias (20
ohm per crossing) lost 4.6 mV, and the two straps with their stacks and M8
lost 15.4 mV.

**The partitions' supply pins.** Each partition's pin nodes read 5.5 to 6.4
mV. The stacks on the partitions' long pins were thinned to 10.8 um
everywhere, while the spine buses and the hops use M6 and M7 only within
about 76 um of the spine in the routed layout, and nothing above the outer
halves of the columns.

The band rows inside the two north crossings (x 106.9 to 125.5 um and
218.2 to 236.8 um, 8 um deep) cannot be fed by any strap that keeps the
crossing clear. With ideal straps at both sides of a crossing, the rails
alone drop 11 to 14 mV for the cells placed there.

Change
------

.. list-table:: Grid changes in ``flow/frp_top/pdn.tcl``
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Effect
   * - Straps are cut at a ring crossing, no longer removed whole
     - The band keeps its straps above each crossing. The channel pieces,
       which lie inside their crossings, still go. Pieces under 5.4 um are
       dropped.
   * - A 0.408 um VSS and VDD pair down the middle of the spine, cut back
       to the spine's rows
     - Halves the rail span at the row stages, and each of its stacks has
       five columns of cuts (1.4 ohm).
   * - Stacks are thinned to 10.8 um only on the partitions' long pins in
       the spine-side half of each column
     - The band, the spine and the outer halves keep a stack at every M8
       crossing.
   * - Soft placement blockages over the band's rows in the two north
       crossings, to one M8 pitch above each
     - Keeps global placement off rows that no strap can reach.

The M5 pattern stays at 0.12 um. A 0.216 um pattern (three columns of cuts)
brought the band to 4 mV, but it takes 242 more M5 tracks in the band, and
the layout tool's grid builder then removed 278 stacks on the partitions'
pins at the floorplan (PDN-0195), which OpenROAD's builder kept on the
routed database. The cut pitches, the via rules, the four rows of cuts and
the crossings' 1 um stand-off are unchanged.

Results
-------

Sign-off before (run ``top_signoff``):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1534 s
           fail drop/VDD: 3.0426 % (at most 1), 21.3 mV at _47203_ (227.178, 870.75)
           fail drop/VSS: 3.6546 % (at most 1), 25.6 mV at clkbuf_leaf_111_clk_local_centre (116.64, 869.94)

Sign-off after, on the same routed placement (partitions at 0 W, see
above):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 850 s
           fail drop/VDD: 2.3333 % (at most 1), 16.3 mV at _46458_ (114.669, 866.43)
           fail drop/VSS: 2.1156 % (at most 1), 14.8 mV at _46465_ (113.859, 866.16)
           note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 16 pin shapes on M9

.. list-table:: Worst drop per rail
   :header-rows: 1

   * - Grid and placement
     - VDD
     - VSS
     - Worst place
   * - Old grid, routed placement (sign-off)
     - 3.04%
     - 3.65%
     - band crossings
   * - Straps cut at the crossings, band stacks not thinned (solver scripts)
     - 2.45%
     - 2.85%
     - spine, top row's stage
   * - New grid, routed placement (sign-off, and solver scripts)
     - 2.33%
     - 2.12%
     - band rows in the west crossing
   * - New grid, cells under the blockages legalized out (solver scripts)
     - 0.77%
     - 0.83%
     - ``u_port7`` pin node, and (101.4, 868.9) um beside the west crossing

.. list-table:: New grid, worst drop by region (mV, solver scripts)
   :header-rows: 1

   * - Region
     - VDD
     - VSS
   * - Band rows in the two north crossings, routed placement
     - 16.3
     - 14.8
   * - Band elsewhere, routed placement
     - 5.9
     - 5.9
   * - Band, cells under the blockages legalized out
     - 5.3
     - 5.8
   * - Spine
     - 4.6
     - 5.1
   * - Partition pin nodes
     - 5.4
     - 5.3

The routed placement holds 1,964 cells (about 3 mW) that overlap the two
blockages. For the last row of the table the fill cells were taken out,
the blockages were made hard for a moment, and detailed placement moved
1,855 cells out of them by up to 28.6 um, leaving the wires as routed.
Sign-off's power step could not read that layout (its extraction of the
stale wires ended in a SPEF syntax error), so the drop was read with the
solver scripts and the instance powers of run ``top_signoff``. Spreading the same power instead over the cells within
20 um beside and above each blockage, which raises their power by 18%,
gave 0.84% and 0.83%. Global placement with the blockages will spread
these cells over the ingest regions.

Routing cost
------------

Tracks of the band (y 860.7 to 910.7 um, whole width) and of the spine that
the supply shapes block, before and after, counted from the grid's wires
and via pads with the layer's spacing. No M2 to M7 track of the band is
blocked over its whole length by the change. The blocked length is given
as a count of tracks of the region's full length.

.. list-table:: Blocked length added, in tracks
   :header-rows: 1

   * - Layer
     - Band
     - Spine
   * - M2
     - 0
     - 0
   * - M3
     - 2.5 (of 9,548)
     - 1.6 (of 332)
   * - M4
     - 0.5 (of 1,042)
     - 200 (of 17,931)
   * - M5
     - 34.3 (of 7,161)
     - 17.8 (of 249), 18 of them whole
   * - M6
     - 0.6 (of 782)
     - 65.8 (of 13,448)
   * - M7
     - 7.1 (of 5,371)
     - 0.9 (of 187)

In the band the M5 cost is the straps restored above the two crossings,
and the M6 and M7 cost is the stacks that are no longer thinned: 25 more
M6 tracks and 24 more M7 tracks meet a stack somewhere in the band. In the
spine the middle pair takes 18 M5 tracks, its M2-to-M5 vias take M4 at
each rail, and 928 more M6 tracks meet a stack.

The floorplan stage of the top (``make floorplan-top``) runs clean with the
new script. It gives the same 84 PDN-0110 warnings as before (ends of
partition pins that overlap an M8 strap by 16 nm, too little for a via),
takes 4,650 stacks off the bus strips (8,804 before), cuts 72 straps at 16
crossings and places the 2 blockages. The supply pin check finds a stack on
each of the 2,256 partition pin pieces.

Not checked
-----------

- The figure of record still fails on the band rows inside the two north
  crossings, because the routed placement has cells there. Below 1% rests
  on the estimate above until the top is placed and routed again with the
  blockages.
- The top was not placed, routed or timed with the new grid. The middle
  pair's stacks stand on the spine's centre line, where the clock trunk
  and the local clock roots run on M7, so the tree step has to route
  beside them. The spine's unthinned stacks take M6 where the hops leave
  the row stages.
- The DEF of record has signal wires that short the new shapes, so no DRC,
  LVS or routing check was run on it.
- The run of record counted no partition power, because the partition run
  at hand does not match the partition GDS at hand.
- The partitions' pin nodes set a floor of 0.77% that this grid leaves as
  it is.
