Routed trial of one facing pair of bank columns
==============================================

The upright bank arrangement was routed on one facing pair before the
partition floorplan is fixed. The trial die holds a bank column in the MY
family on its west (outer) edge, a logic channel, a column in the R0 family,
and a strip end of 20 um on the east side for the pins. Each column holds
two ``fakeram_256x128`` banks flush with the north and south edges, turned
so that their address and control pins face the street: west column MY
(south) and R180 (north), east column R0 (south) and MX (north). The north
banks stand at y = 124.152 um, the highest place where their flipped pins
fall on M4 tracks, so the street is 40.152 um tall. The kit's LEF is used
as it is. The die is 16.72 + channel + 16.72 + 20.05 um wide and
208.17 um tall (73.44 um at a 20 um channel, 77.49 um at 24 um and
81.49 um at 28 um, each rounded up to the site).

The trial netlist was synthesized by the project's synthesis script and
thrown away after the runs. It holds four ``frp_sram_bank`` wrappers, the
lane selection of the spine writer and the access and address logic of the
bank arbiter for four banks, and the channel's read selection: three words
of 128 bits taken from the four banks by a select registered over the
three-cycle read, each merged 2:1 with the other pair's word, as at the
inner channel. It has 6,943 cells, 2,758 of them registers. The spine
lanes (560 wires), 36 read-request wires and the 384-bit read bus to the
strip have pins evenly spread over the east edge on M4, each registered
beside its pin. The 147 MAC wires are registered at both ends, at the east
edge and at a pin set on the outer edge over the street. The other pair's
384-bit read bus enters on the outer edge beside the MAC pins, so that it
reaches the junction from the west as it will in the partition. The street
over the east column therefore carries the planned load of about 1,130
wires, and the street over the west column 531.

The layout ran through placement, clock tree, global routing with repair
and detailed routing on M1 to M5, with copies of the partition's settings
(placement density 0.62, layer adjustment 0.25, the same tree and repair
margins). The grid has M1 and M2 rails and M5 straps every 5.376 um that
cross the banks' M4 supply stripes, joined to them where they cross.
Strap vias within 0.5 um of a bank's pin edge are removed, and the straps
are cut within 1.2 um of the outer edge over the street. Flops are not
swapped for scan flops and no chain is stitched. Slack is at SS after
detailed routing, with the router's extraction, unless the table says
otherwise.

Runs
----

.. list-table:: Pair trial, one placement draw each
   :header-rows: 1

   * - Run
     - Global route after repair
     - Tightest gcells, first global route
     - Violations after detailed route
     - Worst bank path slack (ps)
   * - 20 um channel
     - 2,589 tracks over adjusted capacity on 1,967 edges, all with free tracks
     - 140% at (35.3, 120.8) um
     - 0
     - +121.8 (lane into ``address_q``)
   * - 24 um channel
     - 2,106 tracks on 1,794 edges, all with free tracks
     - 131% at (55.9, 84.4) um
     - 0
     - +130.7 (lane into ``write_data_q``)
   * - 28 um channel
     - 2,924 tracks on 2,054 edges, all with free tracks
     - 136% at (60.4, 85.5) um
     - 111 when stopped after 13 minutes (shorts and spacing on M1 to M5)
     - +123.2 at global route
   * - 24 um channel, selection held in the junction
     - 5 gcell edges short of free tracks, 2,551 tracks over 115%
     - 146% at (38.8, 85.5) um
     - 7,956 when stopped after 10 minutes
     - not valid (opens and shorts)
   * - 28 um channel, selection held in the junction
     - 3,645 tracks over adjusted capacity on 2,347 edges, all with free tracks
     - 141% at (41.0, 91.2) um
     - 6,868 when stopped after 10 minutes
     - not valid (opens and shorts)

The slack of the other bank paths was about the same in every clean run:

.. list-table:: Setup slack of the bank paths, 24 um channel
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Lane registers through the lane selection into the bank registers
     - +130.7
   * - Request registers through the arbiter logic into the bank registers
     - +370.3
   * - Bank registers into the macro pins
     - +368.5
   * - Macro outputs into the read registers
     - +545.7
   * - Read registers through the read selection to the read words
     - +225.4
   * - Other pair's words through the merge to the read words
     - +466.6
   * - MAC registers across the street
     - +432.9

The whole trial's setup WNS was +66.4 ps at 20 um and +68.8 ps at 24 um,
with TNS 0 and hold met at the fast corner. Every figure through the macro
rests on its typical-only model, so all of them are estimates.

Where the selection logic lands
-------------------------------

Left to the placer, the lane selection does not go to the junction. In all
three free runs 98 to 99% of its gates were placed in the strip end, beside
the lane registers:

.. code-block:: text

   selection lanes: 1934 gates, 0% in the junction, 1% in the street over the
   columns, 0% in the channel beside the banks, 99% in the strip end;
   x 59.2 to 70.6, y 72.5 to 108.4 um (10th to 90th percentile)
   selection reads: 2080 gates, 42% in the junction, 10% in the street over
   the columns, 37% in the channel beside the banks, 11% in the strip end

In the trial this costs nothing, because four banks' write wires
(4 x 138) are about as many as the lane bus (560). In the partition the
lane selection of all eight banks would sit in the strip in the same way
and send 8 x 138 = 1,104 wires down the street in place of 560, about
1,675 wires on its 1,728 tracks. The read selection spreads from the junction into the
channel, toward the read registers at the far ends of the banks, where the
read pins are.

A placement region over the junction (21.84 x 37.99 um inside the halos at
24 um) holding the 2,916 selection gates (314.9 um2, 38% of the box) kept
95% of the lane selection and 59% of the read selection there. Global
routing then left gcell edges short of tracks, and detailed routing ended
at its time limit with 7,956 violations, nearly all between x = 32 and
44 um and y = 84 and 120 um, at the junction's east side against the east
column's pin edge (40.72 um). Most were end-of-line keep-out (3,219), shorts
(2,013) and end-of-line spacing (1,454), on M2 (3,004) and M4 (2,744).

At the junction the street's east-west wires, the channel's 532 north-south
wires and the selection gates' own pins all meet, next to the corner where
the east banks' address and control pins stand. At 28 um the same region
(25.84 um wide, 32% selection density) left no gcell edge short of tracks,
but detailed routing still ended at its time limit with 6,868 violations
in the same place, against the east column's pin edge at 44.72 um. A wider
channel does not mend the packed junction.

The street
----------

Counted on the routed wires of the 24 um run, 1,114 nets cross the street
over the east column (596 on M2 and 519 on M4), against 892 M2 and 836 M4
tracks in its 40.152 um, about 64%. Over the west column 531 nets cross.
The 20 um run gave 1,112. The street therefore routes at its planned load
where the selection logic is free to spread.

The tightest gcells of the free runs are not in the channel. They lie at
the corners where the street meets a column's pin edge (35.3 to 37.6 um at
20 um) or the strip (55.9 to 62.7 um at 24 and 28 um), within 2.5 um of
the bank's north or south edge. The unfinished 28 um run had all its
remaining violations there, in the last report that it wrote (x = 61.4 to
63.9 um, y = 83.6 to 86.6 um), at the street's east mouth beside the
corner of the south-east bank. No violation was found at the banks' pins
or at the MAC pins in the 20 and 24 um runs.

Choice of widths
----------------

The channel stays at 24 um. Both 20 and 24 um routed with no violation and
the channel itself was never the tightest place, so the channel's 532 wires
do not set its width. 24 um is kept for the junction, which is the place
that failed at 24 and 28 um alike once the selection was packed into it. At 20 um the tightest gcell was already at the junction's
corner (140%). The street stays at 40.17 um, because it routed at its
planned load at 64% of its tracks. The strip stays at about 45 um, with
the rows at the street's east mouth kept thin, as the channel mouths of the
current floorplan are, because the mouth was the tightest place at 24 and
28 um with a 20 um strip end.

The lane selection must not stay in the strip. It should not be packed
into the junction box either. Registering the lane bus a second time at the
junction would hold the selection there through the netlist, so that the
placer spreads it around the junction with its registers. Both remain to be
tried. Until then the partition floorplan cannot count on 560 lane wires
in the street.

Not checked
-----------

Only one placement draw was run at each width, and the free 28 um run and
both region runs were stopped by time, so the difference between 24 and
28 um is not settled. A region run at 20 um was started and stopped before
routing, to leave time for the one at 28 um. Scan flops, which are larger, and their chains were left out.
The strip's own logic (ingest, header fetch, rescale, tree and pacer) was
not in the trial. DRC and LVS outside the router, IR drop and the fast
corner's setup were not run. The region run's slack reads wires with opens
and shorts and means nothing.
