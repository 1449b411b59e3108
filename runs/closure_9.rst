Closure run 9: bank reads under spine writes
=============================================

Simulation of commit a91bf49 from the pins left two faults with one cause.
A bank read waited for every spine write on its bank, and the read side of a
port had about three cycles of slack:

* A packet paused on the MAC port after its first beat while the spine
  wrote into its port's banks. The streamer picked its reads only from the
  four words of the head packet, and in some cycles all four banks took a
  write.
* At 21 venues a later-due head of another venue was released inside a
  venue's run of wins. The winning venue's header read waited for spine
  writes and payload reads without bound, and its waiting headers ran out.

Fix
---

Commits ad73ea1 and d606841.

* The ingest unit never writes a bank of a port in two cycles in a row. A
  spine beat that would write a bank that the last spine beat wrote is
  marked empty for a cycle and sent in the next, and parsing waits. The
  beats of one grant write different banks in turn, so this happens only
  where a new grant of the same port starts on a bank just written.
* The leading header request (the venue of the last decision and venues
  that have just won one) goes ahead of payload reads and waits only for a
  spine write, one cycle at most. A winning venue's reads then come at
  least every four cycles, the decision rate.
* The streamer reads the two oldest words whose banks are free from a
  window of the head packet's next word in each bank. A packet's first beat
  waits until the packet, or its first eight words, is in the FIFO, and
  after an idle beat a short packet also waits while the next one is read.

The interface specification (Release and pacing, Grants, Partition ports,
the table of meetings), the plan (release loop, payload streamer, ingest)
and review rows R4 and R47 state the new rules.

Testbench
---------

Two runs were added (commit 299f0af). ``spine_stall`` lets held grants
through while venue 0's 60-byte packets leave back to back on ports 0 and
4, and checks every beat of every packet. ``winner_refill`` lets one-record
grants through at sixteen edges around venue 0's run of eighteen wins and
checks that venue 1's record (due 1,010) comes after all of them.

.. list-table::
   :header-rows: 1

   * - Run, venues
     - RTL of a91bf49
     - RTL of d606841
   * - ``spine_stall``, 8
     - a packet paused in 2 of 10 cases (8 errors)
     - 0 of 10; 24 seeds, 240 cases, no pause
   * - ``spine_stall``, 21 (by hand)
     - a packet paused in 3 of 10 cases
     - 12 seeds, 120 cases, no pause (on ad73ea1)
   * - ``winner_refill``, 8
     - venue 1 after 4 of 18 in case 8, ports 0 and 4
     - after all of venue 0's records in all 20 cases
   * - ``winner_refill``, 21
     - fails in cases 8, 10, 14, 15, 18 and 19, venue 1 after 4, 8, 15,
       16, 5 and 10 of venue 0's records
     - after all of them in all 20 cases (on ad73ea1)

All twelve sign-off bench entries pass on d606841, with 750 beats and 250
decisions per 1,000 cycles in ``workload`` and a spine load of 990 to 992
beats per 1,000 cycles (993 before). ``make bench-venues`` passed on
ad73ea1.

Synthesis and starting utilization
----------------------------------

The streamer first grew the partition's synthesized area by 70 um2, to a
starting utilization of 52.08%. The ring bounds of the head packet are now
derived from its venue instead of being stored in each queue entry (48
registers), and the start test is registered off the pop path. Synthesis at
six threads then gives 33,532 cells and 16,325.6 um2 with the banks
(a91bf49: 16,310.9), and the floorplan starts at 51.91% (52.36% with the
well taps), ``make own-metrics-port``.

Partition layout
----------------

The partition of d606841 does not route with the committed flow. After
the clock tree the flow's slack was +11.0 ps setup at SS, +22.4 ps hold at
SS and +11.8 ps at FF. Global routing then stopped with congestion:

.. code-block:: text

   M2 ... M5 Total   3087521   1289976   41.78%   18 / 5 / 5410
   [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill, up to 136% near (114.0, 74.1) um.
   [WARNING GRT-1285] 1824 nets must cross the edge of the area from (114.0, 0.0) to (159.8, 83.2) um, but at these settings the router counts 1793 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The placement packed 1,884 of the streamer's 2,549 cells into the strip
south of the street (x from 114 um, y below 84 um), next to the header
fetch. In the routed layout of run ``closure_8`` the streamer lay north of
the street (242 of its 2,600 cells in that area) and the release loop
south. Netlist sizes are the same (286,621 against 288,712 cell pins).
Run ``closure_7`` met the same failure (1,919 nets across 1,793 tracks at
the strip's south end) with an arbiter whose leading request also held its
bank from its register, so the leading-first rule is what moves the
placement.

.. list-table:: Tries at the floorplan on d606841, none committed
   :header-rows: 1

   * - Try
     - Outcome
   * - the streamer in a region of the strip from the street up
     - global placement stops (GPL-0302): the region's area leaves the
       other cells 81% of theirs
   * - the streamer in a 42 um band of the strip north of the street
     - global route 23% of the die over, up to 754% at (111.7, 180.1) um
   * - the release loop in a region of the strip south of the street
     - the streamer spreads into the bank channels, 44% of the die over
   * - the strip south of the street held at 45% density
     - 27% of the die over, up to 318% at (111.7, 133.4) um
   * - placement draw 2 instead of 1 (a diagnosis, outside the flow's rule
       that the draw is never chosen by its result)
     - streamer north, global route passed (11.8% over 100%, at most 133%,
       setup -20.3 ps at four endpoints); the detailed route left 7,775
       markers, 7,683 after the two calls from the routed wires, most of
       them around (120 to 150, 130 to 150) um in the strip north of the
       street

Streamer slide one cycle later
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deepest path of d606841 ran from the streamer's read candidates
through the window's slide to the queue's advance (620 ps short at
``queue_row`` before repair), and it held the streamer next to the header
fetch. Commit c5cbd63 slides the window one cycle after its reads, from
the registered done mask. Every sign-off bench entry still passes, with
750 beats and 250 decisions per 1,000 cycles, and ``make bench-venues``
(which now runs ``spine_stall`` too) passes at 21 venues, where
``spine_stall`` and ``winner_refill`` also pass with seeds 2 to 13. ``make
ci`` passed on a clean clone of c5cbd63 with an empty HOME in 30 minutes,
beside layout runs. Synthesis gives
33,814 cells and 16,324.6 um2, and the floorplan starts at 51.90% (52.35%
with the well taps).

With placement draw 1 the global route of c5cbd63 passes: setup +31.9 ps
after the clock tree, +30.1 ps after global routing at SS, hold +19.0 ps
at SS and +12.0 ps at FF, 9.3% of the die over 100%, at most 135% at
(96.9, 84.4) um. The streamer now lies mostly south of the street (1,999
of its 2,550 cells below y = 60 um) and the release loop north.

Detailed route of c5cbd63
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of c5cbd63 (empty HOME, six
threads) stopped after 69 minutes in the partition's detailed route:

.. code-block:: text

   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1283 to 1242 in 16 passes).
   detailed_route: 1954 markers left after spread call 1
   detailed_route: 1481 markers left after finish_route
   Error: detailed_route.tcl, 41 detailed_route: 1481 markers left in build/port/detailed_route_drc.rpt
   MAKE_SIGNOFF_EXIT=2

Of the 1,462 markers in the report, 796 lay in the 20 um square from
(80, 80) um and 244 in the 5 um square from (95, 85) um, beside bank 6's
corner on the street at (98.16, 84.0) um. From (90, 80) to (100, 95) um,
241 were on M4, 145 on M2 and 142 on M3. The wires there are those
that turn out of the street into channel 1's south mouth: the lane bus
from the spine registers in the strip to the mouth's lane selection, bank
6's address and enables, and the address registers of banks 5 and 7,
which the placement puts in the same mouth.

The RTL of a91bf49 was rebuilt with its own flow for a comparison. Its netlist gives the street the same load (989 nets from the
strip to the west of x = 98 um against 1,024; 963 nets across the south
mouth's street edge against 967), and its global route the same overall
overflow. The difference is where the south mouth's vertical wires cross
into the street. After repair, the global route's overflow in the 10 um
square from (90, 80) um is 145 tracks against 34, and 78 against 8 in the
one from (70, 80) um, while the north mouth holds less. Rebuilt on this
machine with its own flow, the layout of a91bf49 came to 6 markers after
the router's own passes, 1 after the first call from the routed wires and
none after the second, so that RTL still routes here.

.. list-table:: Tries at the detailed route of c5cbd63, from its clock tree
   or its placement
   :header-rows: 1

   * - Try
     - Router's own passes
     - After the mending calls
   * - committed flow of c5cbd63
     - 1,299
     - 1,481
   * - M2 and M4 at 0.5 in 8 x 8 um at each pin-edge corner of the street
     - 396
     - 165 after the first call, stopped
   * - M2 and M4 at 0.3 in 12 x 12 um at each corner
     - 114
     - 74 (28 of them M1 corner spacing at HB4xp67 pins, 29 at bank 6's
       corner)
   * - the same, reaching 6 um into the mouths
     - about 314 when stopped
     -
   * - the same on M2, M3 and M4
     - global route stops with congestion (19,750 overflow)
     -
   * - 12 x 12 um at 0.3 and HB4xp67 padded a site each side (committed,
       518672d)
     - 152
     - 164, none of them corner spacing, most at bank 6's corner
   * - and wires kept off each bank's 1.08 um corner square in the
       detailed route
     - 13,683
     - stopped
   * - and M1 to M4 at 0.5 in 2.3 um at each bank corner in the global
       route
     - 165
     - 165 after the first call
   * - and the mouths' lane selection 6 um back from the bank corners
       (new placement)
     - global route stops with congestion, 12.6% of the die over 100%
     -
   * - 12 x 12 um and padding, the strap vias cleared for 4 um of the
       street at each bank corner (new placement, streamer south as before)
     - 832 after ten passes, against 580 with the committed flow; stopped
     -
   * - 12 x 12 um and padding, the release loop held in the strip south of
       the street (new placement)
     - the streamer moved north and global routing stopped with
       congestion, 46.8% of the die over 100%
     -

The corner adjustments take the router's own passes from 1,299 markers
to between 114 and 165, and the padding clears every M1 corner spacing
marker. What is left stands where the wires turn round bank 6's corner,
and none of the tries routed. The layout as a whole is also harder to
route than that of a91bf49: the router's first pass leaves 81,868
violations against 30,742 on the rebuilt layout of a91bf49, whose
streamer lies north of the street. A hard placement blockage over the street
in channel 1's junction was refused by the detailed placer, because the
street's well taps and row ends lie under it (DPL-0033).

The partition of the RTL of a91bf49 (run ``closure_8``) stays the last
partition layout that routed and was signed off. The figures in the README
come from it and from run ``closure_6``.

Top
---

The top of ad73ea1 was laid out to the end of its ECO steps on the
partition views of run ``closure_8``, whose pins and outline are the same.
The ingest's new spacing path missed setup by 7.5 ps
(``u_ingest_east.hold_full``, 20 logic levels from the beat decode) and
hold at FF was +0.5 ps. Commit d606841 compares the merged and the segment
lanes apart. No top of d606841 or later was laid out to the end,
because no partition of that RTL routed. A top of 518672d on the views of
the a91bf49 partition rebuilt here (the flow's final setup slack +8.0 ps) was
started for the ingest's path and stopped during its placement, for lack
of time.

Not run
-------

No sign-off ran on a layout of this RTL, and neither level of it reached
GDS. ``make signoff`` from a clean checkout ran once, on commit c5cbd63,
and stopped at the partition's detailed route as shown above. A further
plain call of the router from the 74 markers of the best try left 71.
