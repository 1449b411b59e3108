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

.. list-table:: Tries at the floorplan, none committed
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
lanes apart; its top layout had not finished when this record was written.

Not run
-------

No sign-off ran on a layout of this RTL, and ``make signoff`` from a clean
checkout was not run: its partition would stop at global routing as above.
