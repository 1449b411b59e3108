Runs
====

Each run that decided something has a record of its own in this folder.
Slack is at the slow corner. Figures that rest on the SRAM's typical-only
view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``port_channel_trial``, 13 um channel
     - global route, failed
     - 
     - 
     - 
     - 540 nets on 572 tracks
     - 
     - 
   * - ``port_channel_trial``, 15.70 um channel
     - detailed route, not closed
     - 
     - 
     - 
     - 0
     - 1,099
     - 
   * - ``port_channel_trial``, 15.70 um, obstruction pulled back
     - detailed route, not closed
     - 
     - 
     - 
     - 0
     - 281
     - 
   * - ``port_channel_trial``, 15.70 um, obstruction and stripes back
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - ``port_channel_trial``, unturned control
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - ``port_venues``
     - synthesis, 8 to 21 venues
     - 
     - 
     - 
     - 
     - 
     - 16,253 to 18,861
   * - ``port_place``, 8 venues, eight draws
     - global placement with scan, legalized
     - -38.4 to 14.7
     - -139.0 to 0
     - not judged
     - 
     - 
     - 
   * - ``port_place``, 8 venues, draw 4 (kept)
     - global placement with scan, legalized
     - 14.7
     - 0
     - not judged
     - 57 gcell edges (global route check)
     - 
     - 17,523
   * - ``port_floorplan_check``
     - floorplan check on a bank turned to R0, failed as it must
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``port_pins``, spine side spread, draw 4
     - global placement with scan, legalized
     - 0.3
     - 0
     - not judged
     - 
     - 
     - 17,529
   * - ``port_clock``, first tree, buffers for hold
     - clock tree, hold repair stopped at its buffer limit
     - 
     - 
     - -36.8
     - 
     - 
     - 
   * - ``port_clock``, kept tree, delay cells for hold
     - clock tree and repair (estimates)
     - 46.3
     - 0
     - 19.4 (SS), 12.0 (FF)
     - 
     - 
     - 17,943
   * - ``port_route``, no density limit at the channel mouths
     - detailed route, not closed
     - -58.5 (global route)
     - -468.8 (global route)
     - 24.8 (SS), 6.5 (FF)
     - 0 edges short
     - 809
     - 
   * - ``port_route``, 40% at the mouths, earlier MAC stage RTL
     - routed, ECO, quick sign-off
     - 25.2 (sign-off)
     - 0
     - 8.9 (sign-off)
     - 0 edges short
     - 0
     - 
   * - ``port_route``, current RTL, draws 4, 5 and 3
     - global route failed (draw 4, and draw 5 with every input buffered), detailed route not closed (draw 5, draw 3 stopped)
     - 
     - 
     - 
     - 229 edges short (draw 5, every input buffered)
     - 3,704 (draw 5), 1,313 (draw 3)
     - 
   * - ``port_route``, current RTL, draw 2 (kept)
     - routed, ECO, fill, GDS, views
     - 35.6
     - 0
     - 24.2 (SS), 7.3 (FF)
     - 0 edges short
     - 0
     - 18,039
   * - ``port_signoff``, whole run on draw 2
     - sign-off, failed on IR drop, rtl, structure and record
     - 43.3
     - 0
     - 21.8 (SS), 4.4 (FF)
     - 
     - 0
     - 17,964 (cells and macros)
   * - ``port_rebuild``, new outline and grid, five draws and a 15.70 um trial
     - global route and repair
     - -337.4 to +8.2
     - 
     - 
     - 0 edges short (718 to 2,083 tracks over 115%)
     - 
     - 
   * - ``port_rebuild``, draw 3 (kept), far clock registers split off
     - routed, ECO, fill, GDS, views
     - 32.5
     - 0
     - 22.1 (SS), 6.3 (FF)
     - 0 edges short
     - 0
     - 18,100
   * - ``port_rebuild``, first whole run
     - sign-off, failed on clock slew at TT and on pending rows
     - 42.8
     - 0
     - 23.0 (SS), 8.1 (FF)
     - 
     - 0
     - 18,022 (cells and macros)
   * - ``port_rebuild``, second whole run
     - sign-off, failed only on pending rows with nothing under them
     - 42.8
     - 0
     - 23.0 (SS), 8.9 (FF)
     - 
     - 0
     - 18,022 (cells and macros)
   * - ``port_rebuild``, outline 159.84 x 208.17 um, six draws
     - global route
     - -300.3 to +2.1
     - 
     - 
     - 0 to 129 edges short (568 to 9,895 tracks over 115%)
     - 
     - 
   * - ``port_rebuild``, draw 1 (kept), whole run with ``--record``
     - sign-off, SIGNOFF PASS
     - 18.4
     - 0
     - 16.7 (SS), 1.2 (FF)
     - 
     - 0
     - 18,028 (cells and macros)
   * - ``top_synth_blackbox``
     - synthesis, partition as a black box
     - 
     - 
     - 
     - 
     - 
     - 6,933
   * - ``top_place_regions``, last run
     - global placement, unit regions, ideal clock
     - +21.7
     - 0
     - not judged
     - 
     - 
     - 
   * - ``top_global_route_trial``, first trials
     - global route, failed
     - -386.9 to +43.1 (placed)
     - 
     - 
     - 43,183 to 226,777
     - 
     - 
   * - ``top_htree_first``
     - clock tree on placement estimates
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top_global_route_trial``, current flow
     - global route, failed
     - +29.6 (placed)
     - 
     - 
     - 70,749
     - 
     - 
   * - ``top_global_route_trial``, stages placed by script, hops kept from repair
     - global route, packed partition pins
     - +41.9 to +48.0 (placed)
     - 
     - 
     - 37 to 52
     - 
     - 
   * - ``top_global_route_trial``, the same, partition pins spread
     - global route
     - +25.0 to +33.5 (placed)
     - 
     - 
     - 0
     - 
     - 
   * - ``top_htree_scripted``
     - clock tree on placement estimates
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top_route``, clocked top with the partition's views
     - global route and repair
     - -53.2
     - -932
     - not repaired (-108.1 on estimates)
     - 0 short of real tracks (5,569 over the cut capacity)
     - 
     - 
   * - ``top_route``, the same
     - detailed route, failed
     - 
     - 
     - 
     - 
     - 57,303
     - 
   * - ``top_route_junction``, runs B to E, last partition's abstract
     - global route, detailed route not closed
     - -245.3 to +5.7 (global route)
     - 
     - 
     - 0 to 76 edges short
     - 1,717 to 1,742 (ring pins)
     - 
   * - ``top_route_junction``, run F3, rebuilt partition's placed abstract
     - detailed route, routed repair
     - +17.1 (extracted)
     - 0
     - +21.9 (SS), +5.0 (FF) after the repair
     - 0 edges short
     - 0
     - 
   * - ``top_route_final``, final partition views
     - routed, ECO, fill, GDS, quick sign-off failed
     - +21.3 (flow), +13.1 (sign-off)
     - 0
     - +18.7 (SS), +2.6 (FF) in the flow; -20.5 at FF in sign-off, 3,534 ends
     - 0 edges short
     - 0
     - 10,303 (cells of the top)
   * - ``venues_check``
     - elaboration at 7, 8, 21 and 22 venues
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``own_checks``, placed databases
     - own checks, shown failing on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``own_checks_routed``, both levels routed
     - own checks: flat timing, clock tree, metrics, scan, reset
     - +17.9 (flat, SS)
     - 0
     - +17.9 (SS), -15.6 (FF, 3,155 ends)
     - 
     - 
     - 
   * - ``top_signoff``, whole run of the top
     - sign-off, failed (slack, electrical, lvs, ir)
     - +13.1
     - 0
     - +17.9 (SS), -20.5 (FF, 3,534 ends)
     - 
     - 0 router violations
     - 10,303 (cells of the top)
   * - ``top_lvs_wells``, the partition's tap cell at the top
     - sign-off ``lvs`` on the merged layout, passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top_ir``, grid rebuilt on the routed placement
     - sign-off ``ir``, 2.33% VDD and 2.12% VSS
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top_hops_ports``, channel repeaters, port buffers
     - sign-off, slack and electrical
     - +9.5
     - 0
     - -6.5 (FF, 79 ends)
     - 
     - 0 router violations
     - 
   * - ``top_signoff_2``, both levels rebuilt at commit 724a156
     - sign-off, failed (drc), open (electrical, ir)
     - +7.6
     - 0
     - +3.1 (FF)
     - 
     - 2,283 markers in 2 judged rules (644 of 3,220 windows); 0 router violations
     - 11,790 (cells of the top)
   * - ``top_ir_channels``, M5 pairs in the row channels
     - sign-off ``ir``, ``grid`` and ``routing`` on two rebuilds; 0.766% VDD, 0.753% VSS
     - +6.5 (flow)
     - 0
     - 
     - 
     - 0 router violations
     - 
   * - ``top_midway``, ECO A to C on the routed layout of commit 724a156
     - sign-off, slack and electrical (B whole); slew 9, 6 and 214 pins
     - 
     - 
     - 
     - 
     - 0 router violations
     - 
   * - ``top_signoff_3``, top rebuilt at commit f0e7392
     - sign-off, failed (electrical, 1 pin), open (drc)
     - +13.8
     - 0
     - +6.7
     - 
     - 2,445 markers in 2 judged rules (644 of 3,220 windows); 0 router violations
     - 11,348 (cells of the top)
   * - ``top_signoff_3``, ECO of commit ea209f1
     - sign-off, slack, electrical and parasitics, passed
     - +10.1
     - 0
     - +2.9
     - 
     - 
     - 
   * - ``top_signoff_3``, whole run of the layout of commit ea209f1
     - sign-off, open (drc, record)
     - +10.1
     - 0
     - +2.9
     - 
     - 2,470 markers in 2 judged rules (644 of 3,220 windows)
     - 
   * - ``own_checks_final``, both levels rebuilt
     - own checks, all passed (insertion with the flow's extraction)
     - +5.8 (flat, SS)
     - 0
     - +2.8 (flat, FF)
     - 
     - 
     - 
   * - ``port_pin_arms``, ECO step for jumpers across pin arms
     - partition ECO, sign-off passed
     - +18.4
     - 0
     - +1.2
     - 
     - 0 (V0.M1.AUX.3 over the whole GDS: 2 before, 0 after)
     - 6,792 (cells of the partition)
   * - ``make_signoff``, partition from a clean checkout (676ebdc)
     - sign-off, passed
     - +18.4
     - 0
     - +1.2
     - 
     - 0 markers; 0 router violations
     - 6,792
   * - ``make_signoff``, top from a clean checkout (676ebdc)
     - sign-off, failed (drc: a stale pending row), open (record); own insertion check failed
     - +18.4
     - 0
     - +3.7
     - 
     - 2,383 markers in 1 judged rule (644 of 3,220 windows); 0 router violations
     - 11,267 (cells of the top)
   * - ``top_root_aim``, top's roots aimed 25 ps ahead (trial, not kept)
     - sign-off, slack, electrical and parasitics; slack failed
     - -7.4
     - -9.2
     - +3.0
     - 
     - 0 router violations
     - 
   * - ``top_trunk_extraction``, the clock trunk in both extractions (layout of ``make_signoff``)
     - read only; ``clk_trunk_0_net`` 0.16 um in DEF, database and GDS, 583.6 ohm (flow) against 2,195.5 ohm (sign-off)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top_htree_rebuild``, south band 15.4 um in a scratch copy, and a control
     - clock tree on placement estimates; taps and tree 5.4 um north, control identical
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``handoff``, views and budgets of the ``make_signoff`` build
     - hand-off, 32 files; budgets from four flat sessions; bad inputs failed as they must
     - +39.7 (flat, at the partition pins, SS)
     - 0
     - +6.2 (flat, at the partition pins, FF)
     - 
     - 
     - 
   * - ``make_signoff_2``, whole build and sign-off at 41bf4fa
     - sign-off; partition SIGNOFF PASS, top SIGNOFF FAIL
     - +70.2 partition, +14.8 top
     - 0
     - +8.0 partition FF, -13.0 top FF
     - every edge within its free tracks
     - partition 0 (three draws); top 654 (M4.S.2)
     - 7,020 partition, 13,248 top (cells)
   * - ``top_ir_pins``, partition with 0.408 um supply straps
     - sign-off, failed (electrical, record); ``ir`` 0.379% VDD, 0.364% VSS
     - +57.7 (sign-off), +40.2 (flow)
     - 0
     - +25.2 SS, +10.2 FF (sign-off)
     - every edge within its free tracks
     - 0 router violations; deck passed
     - 7,056 (cells)
   * - ``top_ir_pins``, top with a stack at every crossing on the partition pins
     - ECO, failed; sign-off ``ir`` on its layout 1.318% VDD, 1.442% VSS
     - +7.8 (flow, ECO)
     - 0
     - +5.3 SS, -19.3 FF (flow, ECO)
     - every edge within its free tracks
     - 3,402 router violations after the ECO
     - 
   * - ``top_gds_sram``, SRAM an empty cell in the top's GDS
     - GDS merge, sign-off lvs; drc stopped after 235 of 644 windows
     - 
     - 
     - 
     - 
     - M4.S.2 0 in 235 windows (6 before)
     - 
   * - ``top_hold_extraction``, first rebuild, derived hold margins
     - sign-off slack, electrical and lvs
     - +7.1
     - 0
     - +2.1 FF
     - 
     - 1 router marker
     - 13,034 top (cells), hold buffers 5.79%
   * - ``top_hold_extraction``, second rebuild, split by side
     - sign-off slack and electrical; drc running
     - +4.8
     - 0
     - +3.3 FF, +19.5 SS
     - 
     - 0 router markers
     - 13,032 top (cells), hold buffers 5.79%
   * - ``closure_1``, both levels on the 0.408 um grid, whole sign-off
     - sign-off; partition SIGNOFF PASS, top SIGNOFF FAIL (drc, slew)
     - +57.6 partition, +3.8 top, +17.7 flat
     - 0
     - +10.2 partition FF, +3.2 top FF, -2.8 flat FF (outside inputs)
     - every edge within its free tracks
     - partition 0 (three draws); top 8,914 (68 M4.S.2, 8,846 M4.W.3)
     - 7,057 partition, 12,992 top (cells)
   * - ``closure_2``, bank via pads, split-round routes, flat reference, whole sign-off
     - sign-off; partition SIGNOFF PASS, top SIGNOFF FAIL (slack on 2 ingest paths)
     - +58.1 partition, -2.5 top, -2.6 flat
     - -4.2 top
     - +9.6 partition FF, -18.9 top FF, -18.8 flat FF (ingest inputs)
     - every edge within its free tracks
     - partition 0 (three draws); top 0
     - 7,135 partition, 12,111 top (cells)
   * - ``closure_3``, trial of the outside-input margins on the ``closure_2`` top
     - slack and electrical groups only; electrical pass, hold misses at FF
     - +34.1 top
     - 0
     - -4.4 top FF (126 ingest ends)
     - 
     - not run
     - 
   * - ``closure_4`` trial a, margins from early and late arrivals, last slew stage
     - slack and electrical groups, own flat and metrics checks; hold buffers 11.86% (over 10%)
     - +26.3 top, +23.9 flat
     - 0
     - +1.4 top FF, +1.4 flat FF
     - 
     - as ``make_signoff_4``
     - 12,493 top (cells)
   * - ``closure_4`` trial b, input margins as minimum input delays
     - every sign-off group on the layout but DRC passed (20); own flat, clock, metrics, IR, scan and reset checks pass
     - +6.8 top, +6.8 flat
     - 0
     - +2.2 top FF, +2.4 flat FF
     - 
     - not run
     - 12,213 top (cells)
   * - ``make_signoff_4``, ``make signoff`` from a clean checkout of 00bc105, the top finished at 05f217c
     - partition SIGNOFF PASS; top SIGNOFF PASS (trial a of ``closure_4``), with ``--record``
     - +58.1 partition, +26.3 top
     - 0
     - +9.6 partition FF, +1.4 top FF
     - 
     - partition 0 (three items); top 0
     - 7,135 partition, 12,493 top (cells)
   * - ``closure_5``, RTL of 17e2d37 (review rows R40 to R44), both levels rebuilt
     - partition SIGNOFF PASS; top's ``electrical`` failed on one net (363 ps at SS)
     - +31.6 partition, +13.8 top
     - 0
     - +5.7 partition FF, +1.1 top FF
     - 
     - partition 0
     - 7,381 partition, 11,847 top (cells)
   * - ``closure_5``, last slew stage widened (38e633e)
     - partition and top SIGNOFF PASS (the top's second run); own checks pass but the partition's starting utilization and the insertion on sign-off's extraction
     - +31.6 partition, +13.8 top, +13.5 flat
     - 0
     - +5.7 partition FF, +1.1 top FF, +0.4 flat FF
     - 
     - partition 0, top 0 (default windows)
     - 7,381 partition, 11,847 top (cells)
   * - ``closure_6``, RTL of a9b972f (review rows R45 and R46), both levels rebuilt
     - partition and top SIGNOFF PASS; own checks pass but the partition's starting utilization (52.33%) and the insertion on sign-off's extraction
     - +51.1 partition, +9.2 top, +9.2 flat
     - 0
     - +9.0 partition FF, +7.3 top FF, +7.3 flat FF
     - 
     - partition 0, top 0 (default windows)
     - 7,227 partition, 11,912 top (cells)
   * - ``closure_7``, partition of 0d68392 (review rows R46 and R47), top routed on it
     - partition SIGNOFF FAIL (bench ``reset`` idle cycle, since fixed in the RTL; clock slew 66.8 ps at TT); top routed to GDS, not signed off
     - +44.0 partition, +9.2 top (flow)
     - 0
     - +5.3 partition, +2.7 top FF (flow)
     - partition 1,259 before repair
     - partition 0, top 0 router markers
     - 7,112.5 partition (cells)
   * - ``closure_7``, partition of 08acc07
     - detailed route stopped, not converging
     - -38.8 (global route)
     - -306.4
     - 
     - 
     - 67,976 after the third round
     - 
   * - ``closure_7``, partition of a8a8e3f
     - detailed route stopped at the fifth round (2,791 violations, falling)
     - +29.5 (global route)
     - 0
     - +22.2 SS
     - 
     - 
     - 
   * - ``closure_7``, partition with the leading request's bank held from its register
     - global route, failed
     - 
     - 
     - 
     - 1,919 nets across 1,793 tracks at the strip's south end
     - 
     - 
   * - ``closure_9``, partition of d606841 as committed
     - global route, failed
     - +11.0 (clock tree)
     - 0
     - +22.4 SS, +11.8 FF (clock tree)
     - 1,824 nets across 1,793 tracks at the strip's south end
     - 
     - 
   * - ``closure_9``, the same with placement draw 2 (diagnosis)
     - detailed route, 7,683 markers after the calls from the wires
     - -20.3 (global route)
     - -39.6
     - +19.0 SS, +12.0 FF (global route)
     - 2,492 tracks over the adjusted capacity
     - 7,683
     - 7,150.3 (cells, global route)
   * - ``closure_9``, partition of c5cbd63 (``make signoff`` from a clean checkout)
     - detailed route, 1,481 markers, exit status 2
     - +30.1 (global route)
     - 0
     - +19.0 SS, +12.0 FF (global route)
     - 9.3% of the die over 100%, at most 135%
     - 1,481
     - 7,081.2 (cells, global route)
   * - ``closure_9``, partition of 518672d (street corners, padded delay cell)
     - detailed route, 164 markers
     - +16.9 (global route)
     - 0
     - +23.1 SS, +12.0 FF (global route)
     - 8.3% of the die over 100%, at most 135%
     - 164
     - 7,065.1 (cells, global route)
   * - ``closure_9``, top of ad73ea1 on the ``closure_8`` partition views
     - end of the ECO steps
     - -7.5 (``hold_full`` of the ingest, fixed in d606841)
     - 
     - +0.5 FF
     - 
     - 0 router markers
     - 
   * - ``closure_8``, partition of 0933b86 (street cells priced in the global route, two calls from the routed wires)
     - partition SIGNOFF PASS; top routed, not signed off
     - +38.3 partition (sign-off)
     - 0
     - +4.6 partition (sign-off)
     - 1,948 tracks over the adjusted capacity, none over the tracks
     - partition 6, then 0 router markers; sign-off DRC passed
     - 7,150.3 partition (cells)
   * - ``closure_8``, partition of e7a121f as committed
     - detailed route, 37 markers; ECO stopped on the extraction
     - +29.5 (global route)
     - 0
     - +22.2 SS
     - 1,139 tracks over the adjusted capacity
     - 37
     - 
   * - ``make_signoff_3``, ``make signoff`` from a clean checkout of 20ee973
     - same layouts as ``closure_2`` byte for byte; partition SIGNOFF PASS and ``--release`` PASS
     - as ``closure_2``
     - 
     - as ``closure_2``
     - 
     - partition 0
     - 
   * - ``integration_tables``, measured tables of the ``closure_1`` build
     - hand-off, budgets and the integration tables; bad inputs failed as they must
     - +117.8 (flat, at the partition pins, SS)
     - 0
     - +5.3 (flat, at the partition pins, FF)
     - 
     - 
     - 
   * - ``port_upright``, banks upright, no regions, 24 um channels
     - global route, failed
     - 
     - 
     - 
     - 1,455 nets across the street on 1,058 tracks
     - 
     - 
   * - ``port_upright``, 20 and 20 um, both junctions in the street
     - detailed route, not closed
     - 
     - 
     - 
     - every edge within its free tracks
     - 7,027 router violations
     - 
   * - ``port_upright``, 24 and 24 um, both junctions in the street
     - detailed route, not closed
     - -11.5 (global route)
     - -11.5
     - +27.3
     - every edge within its free tracks
     - 5,357 router violations
     - 
   * - ``port_upright``, 20 and 28 um, inner lane selection in the mouths
     - detailed route, not closed
     - +9.8 (global route)
     - 0
     - +28.3
     - every edge within its free tracks
     - 79 router violations
     - 
   * - ``port_upright``, the same with the strip's mouth thinned (kept)
     - final, views and GDS
     - +48.6 (flow), +70.2 (sign-off)
     - 0
     - +23.3 SS, +9.1 FF (flow)
     - every edge within its free tracks
     - 0 router violations; deck 1 marker (V0.M1.AUX.3), since mended by the ECO step
     - 7,017 (cells)
   * - ``port_upright``, clock tree with sink clusters of 30 within 40 um (not kept)
     - detailed route, not closed
     - +27.0 (global route)
     - 0
     - +25.7
     - every edge within its free tracks
     - 75 router violations
     - 
   * - ``port_clock_latency``, tree trials on the upright partition
     - clock tree on placement estimates
     - +31.5, +28.5, +14.7
     - 0
     - +22.6, +23.2, +24.0
     - 
     - 
     - 
   * - ``port_clock_scripted``, scripted upper levels and clock gates
     - clock tree on placement estimates; two trials through detailed route
     - latest register 259.8 to 487.5 ps against 278.9 ps stock
     - 
     - 
     - 
     - 61 (gates sized and copied), 194 (wide upper nets); not closed
     - 
   * - ``tb_survivors``, top's function checks at a702c3c
     - testbench and mutants, passed; mutants 28 of 30 (1 equivalent) and 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tb_survivors``, top's function checks at af8d099
     - testbench and mutants, passed; mutants 29 of 30 (1 equivalent) and 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tb_survivors``, partition's function checks at af8d099
     - testbench and mutants, passed; mutants 30 of 30 and 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tb_survivors``, top's function checks at af8d099, seed 2
     - testbench and mutants, passed; mutants 27 of 30 and 18 of 20 (26 and 18 before the long bad records)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tb_empty_venues``, bench run ``review``
     - testbench, passed; 750 beats per 1,000 cycles beside empty venues, west spine 652
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tb_refill_survivors``, mutants of both levels at 38e633e
     - mutants, passed; partition 29 of 30 and 20 of 20, top 28 of 30 (1 equivalent) and 17 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tb_refill_survivors``, mutants of both levels with ``refill_order``
     - mutants, passed; partition 30 of 30 and 20 of 20, top 28 of 30 (1 equivalent) and 18 of 20 (1 set aside)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tb_landing_loop``, bench run ``landing_loop`` on 4697d70 and a9b972f
     - testbench; fails on 4697d70 (5 errors), passes on a9b972f at 8 and 21 venues
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tb_landing_figure``, bench run ``landing_figure``
     - testbench, passed; 19 to 22 cycles from a header lane to its first decision, at 8 and 21 venues
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``port_pair_trial``, one facing pair with its street, 20 um channel
     - detailed route (trial netlist)
     - +66.4
     - 0
     - +7.9
     - all edges with free tracks
     - 0 router violations
     - 
   * - ``port_pair_trial``, 24 um channel
     - detailed route (trial netlist)
     - +68.8
     - 0
     - +11.5
     - all edges with free tracks
     - 0 router violations
     - 
   * - ``port_pair_trial``, 28 um channel
     - detailed route, stopped after 13 minutes
     - 
     - 
     - 
     - all edges with free tracks
     - 111 router violations when stopped
     - 
   * - ``port_pair_trial``, 24 um, selection held in the junction
     - detailed route, stopped after 10 minutes
     - 
     - 
     - 
     - 5 gcell edges short of tracks
     - 7,956 router violations when stopped
     - 
   * - ``port_pair_trial``, 28 um, selection held in the junction
     - detailed route, stopped after 10 minutes
     - 
     - 
     - 
     - all edges with free tracks
     - 6,868 router violations when stopped
     - 
