Top global route trial
======================

A trial global route of the placed top (signals on M2 to M7) did not close.
Nineteen percent of the die was over capacity, nearly all of it beside the
spine next to the first row, where the row stage registers crowded at the
bottom of the row and the ingest buses ran down to them.

.. code-block:: text

   M6     7320191   1197912   16.36%   12 / 0 / 14586
   M7     7568420   1421694   18.78%    0 / 4 / 5792
   Total 20781767   3963987   19.07%   19 / 13 / 64400
   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill,
   up to 258% near (155.0, 662.3) um.

First trials
------------

The 12 um spine has about 770 vertical tracks on M3, M5 and M7, and each row
hop carries about 1,160 bus wires besides the time base, requests and ring
returns. The first trials changed one thing each on the same netlist.

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS (ps)
     - Overflow
   * - none
     - +29.9
     - 64,400
   * - partition spine pins spread over the whole edge (own abstract)
     - +43.1
     - 55,809
   * - four rows of cuts in the M5 to M8 supply stacks
     - +32.0
     - 53,139
   * - spine buses held to M6 and M7
     - +18.4
     - 138,191
   * - the same, with four-row stacks and M7 capacity in the spine cut by 85%
     - +23.8
     - 226,777
   * - routability-driven placement at density 0.4
     - -386.9
     - 43,183

Cause
-----

The congestion report was summed by place. Of 70,749 overflow on the current
netlist, 37,000 lay on horizontal edges over the partitions within 14 um of
the spine, and 12,500 on vertical edges in the spine, 80% of it beside the
first row. Over a partition only M6 runs horizontally, nine tracks to a gcell,
so every wire that leaves the spine for M7 above the strip crosses the edge on
M6. Three things multiplied those crossings:

* Placement packed each row stage's 739 registers a side into the 70 um next
  to the row boundary (for the first row 610 to 690 um), so the bus had to
  leave the spine over a third of the row.
* The abstract's 681 spine pins lie in 43 um of the edge, so registers spread
  over the row still converge on that span.
* Repair split each 200 um hop into two or three buffers, which can only stand
  in the spine. A trace of the route guides at one edge found 7,258 nets
  crossing it, 3,111 of them between two buffers.

Trials
------

Each trial was floorplanned, placed and globally routed from the same
netlist, with four threads and up to three at once. "Spread" is a stand-in
abstract with the spine pins dealt evenly over the edge in their present
order, as the partition is to have them; "packed" is the abstract of the
partition's current placement.

.. list-table::
   :header-rows: 1

   * - Change, each on top of the one before unless noted
     - Pins
     - Placed WNS (ps)
     - Repair buffers
     - Overflow
   * - current flow
     - packed
     - +29.6
     - not kept
     - 70,749
   * - each stage side in 16 regions down its row, registers ranked by pin height
     - packed
     - -472.4
     - 12,163
     - 57,576
   * - the same
     - spread
     - -1,344.0
     - 16,199
     - 7,339
   * - registers placed by script, two columns beside the partition, one row each
     - spread
     - -263.2
     - 39,671
     - 15,540
   * - stage nets over 100 um held to M6 and M7
     - spread
     - +19.2
     - 39,722
     - 2,677,147
   * - the same
     - packed
     - +21.8
     - 39,860
     - 2,432,328
   * - one-hop nets kept from repair until routed, stage registers out of the
       unit vote
     - spread
     - +25.0
     - 2,867
     - 0
   * - the same
     - packed
     - +48.0
     - 3,206
     - 37
   * - stage logic held in 4.5 um strips beside the partitions
     - packed
     - +41.9
     - 2,682
     - 52

Two trials failed on the way. With a soft blockage over the south band and
the channels and every stage in regions, global placement stopped
(``GPL-0301 Utilization 134.162 % exceeds 100% in region top-level``),
because it keeps the cells of no region out of every region, and the regions
then covered the whole spine. In the regions-only trials that same rule had
put decoder logic in the south band, 800 um from its registers (a 2.6 mm path
at -1,344 ps).

Holding the stage nets to M6 and M7 while repair still buffered them put the
buffers' short nets on M7 in the spine, which has 187 tracks, and the route
fell apart. Kept from repair, a hop has one driver at each end and nothing in
the spine between, and its route takes M7 over the strip.

Fix
---

The placement now places every row stage register by script before global
placement: each side of each row in two columns next to its partition, one
register to a row of sites, ranked by the height of the partition pin that it
drives or reads, with the others spread among them. The stage logic stays in a
4.5 um strip beside them, and the middle of the spine is left to the clock
tree and unowned logic. Soft blockages keep global placement out of the south
band and the channels. Every stage net longer than half a row is held to M6
and M7, and those of one hop are kept from repair until global routing, where
they are handed to it. The partition abstract obstructs M1 to M5 only, so M6
and M7 over the partitions are free.

With the abstract of the partition's current placement, 25 to 52 gcell edges
stay over, all next to the packed spine pins of one row. With the pins spread
over the edge the route closes with no overflow.

Not checked here: setup after global routing. The trials time the unrepaired
hops with an ideal clock (about -1.1 to -1.5 ns), which the route step repairs.
