Top global route trial
======================

A trial global route of the placed top (signals on M2 to M7) does not close.
Nineteen percent of the die is over capacity, nearly all of it in the spine
beside the first row, where the row stage registers crowd at the bottom of the
row and the ingest buses run down to them.

.. code-block:: text

   M6     7320191   1197912   16.36%   12 / 0 / 14586
   M7     7568420   1421694   18.78%    0 / 4 / 5792
   Total 20781767   3963987   19.07%   19 / 13 / 64400
   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill,
   up to 258% near (155.0, 662.3) um.

Of the overflow that the congestion report lists, 40,700 lies in the spine and
13,700 over the partitions and channels. The 12 um spine has about 770 vertical tracks on M3, M5 and M7, and
each row hop carries about 1,160 bus wires besides the time base, requests and
ring returns. The router keeps these wires in the spine instead of taking M7
over the partitions' spine-side strips. The partition's abstract also packs
its 512 ``spine_data`` pins into 39 um of its edge.

.. list-table:: Trials, each from the same netlist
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

The supply stacks now use four rows of cuts. Overflow is still far from zero,
so the spine's wiring is an open item of the floorplan: the bus must leave the
spine for M7 over the partitions, and the partition's spine pins should spread
over its edge. Detailed routing and the setup figures after global routing
(-456 ps) were not pursued further.
