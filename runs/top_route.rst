Top repair and routing
======================

The top was routed by ``make detailed-route-top`` with the partition's own
views (``build/port/views``: abstract with the spine pins spread over the
edge, and a timing view for each corner). Slack is at the slow corner, hold
at both, on the global route's estimate of the wires.

Global route
------------

With the row stages placed by script and the hops kept from repair (see the
global route trial), the first route of the placed and clocked top left 0.2%
of the die above what detailed routing can fill, with no edge short of free
tracks. Setup on that route was -180.9 ps, on paths of about 800 um from the
north band to the last row (``band_time`` to ``g_row[3]`` ``time_now``) and
back (row requests to ``u_prefetch_arbiter.queue``).

.. code-block:: text

   [INFO GRT-9011] Tightest area (156.2, 814.0) (158.5, 816.2) um: 119% of what
   detailed routing can fill; 0.2% of the die is above 100%.
   route_estimate: slow setup -180.9 ps (total -21860), hold -103.2 ps (total -249437)
   global_route: slow setup -53.2 ps (total -932), hold -108.1 ps (total -244212)
   global_route: fast setup 275.6 ps (total 0), hold -66.2 ps (total -173578)

Handing the hops to repair after the route was tried once and undone: repair
buffered them in the spine, and setup fell to -981.2 ps with 12% of the die
over what detailed routing can fill. Hold is left to the ECO on extracted
wires, because the global route prices the clock's routed 0.16 um trunk at
the least width and so puts the north band about 100 ps behind the rows.

Detailed route
--------------

The first detailed route, with M6 and M7 at full capacity on the grid, stopped
after its first pass:

.. code-block:: text

   [WARNING DRT-9910] 1014658 violations are left after 0 rounds; this layout does not close.

Of the shorts, 663,296 were on M7 and 515,474 of those in the spine. Both ends
of a hop lie in the spine, so the grid ran the hops straight down the spine on
M7, where the vias up to them and the clock trunk leave few tracks. With M7 in
the spine taken off the grid, M6 there cut by 20% and M6 and M7 cut by 30%
everywhere, three trial passes on the same clocked design went from 71,164 to
22,324 violations, against 161,620 to 43,578 with M7 in the spine cut by 70%
only.

.. list-table:: Detailed route trials, three passes each, same clocked design
   :header-rows: 1

   * - Grid capacity
     - First pass
     - After three passes
   * - all layers full
     - 5,215,769
     - stopped
   * - M6, M7 less 20%; M7 in the spine less 70%
     - 161,620
     - 43,578
   * - M6, M7 less 20%; M7 in the spine less 90%, M5 less 30%
     - 163,526
     - 113,361
   * - M6, M7 less 20%; no M7 in the spine
     - 273,362
     - 112,970
   * - M6, M7 less 30%; no M7 in the spine, M6 there less 20%
     - 71,164
     - 22,324

The full flow then routed the clocked top with the last setting. The router
stopped after 13 rounds:

.. code-block:: text

   [WARNING DRT-9910] 57303 violations are left after 13 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (67490 to 70717 in 16 passes).

.. list-table:: Violations left, by kind and by height
   :header-rows: 1

   * - Kind
     - Count
     - Height (um)
     - Count
   * - short
     - 20,101
     - 700 to 800
     - 23,299
   * - end-of-line keep-out
     - 16,961
     - 800 to 850
     - 32,567
   * - cut spacing
     - 7,735
     - 0 to 700
     - 1,460
   * - end-of-line spacing
     - 7,210
     -
     -
   * - metal spacing
     - 3,739
     -
     -

All but 1,460 lie between 700 um and the top of the die, where the north band
meets the spine and the first row: the ingest outputs come down to the first
row stage there, and every long net of the spine (the time base to each
stage, the row requests to the arbiter, the ring returns and the reset)
leaves the band through its buffers in the top of the spine. Most are on M6
beside the spine edges. Routed again with M7 in the spine at half capacity,
the router stopped after two rounds at 120,831. With M6 cut by half on the
grid over the 24 um of each partition beside the spine, in the 120 um below
the north band, it stood at 70,585 after seven iterations, no better, and was
stopped.

Not done
--------

The ECO, which balances the local roots and repairs hold on extracted wires,
needs a clean route: extraction refuses the layout (``RCX-0577 6814 faults of
the layout; no parasitics are kept``), so no routed timing, hold or clock
figure exists yet. ``build/top/final.def`` and ``final.gds`` were written from
the routed database without the ECO, to check the fill and the merge with the
partition's GDS; they carry the violations above.

The quick sign-off (``--only slack,electrical,clocks``) could not start:
each of the three checks stopped with ``a macro's lib has no entry for TT,
typical or typical``, because the partition has timing views for the slow and
fast corners only.
