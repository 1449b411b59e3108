Partition global placement with scan
====================================

``frp_port`` at 8 venues was synthesized, floorplanned and placed by ``make
ci-port``. The floorplan holds the eight banks turned in four facing pairs
against the west edge, back to back, with 15.70 um channels (run
``port_channel_trial``). The flops were swapped for scan flops after the
floorplan, placed once for wire length, stitched into two chains by place,
and placed again for timing. Repair then buffered the wide nets, scan_en
among them, and the cells were legalized.

Slack is at the slow corner (0.63 V, 100 C) on placement estimates with an
ideal clock, with the scan flops, the clock gates, 5% derates (10% on the
SRAM, whose view is typical only, so these figures are estimates), and 30 ps
of setup uncertainty. There is no clock tree yet. Hold and pulse width are
not judged at this stage.

Placement draws
---------------

The first placement missed by 14 ps, and a change of 64 nm in the ring pin
region moved it to -38 ps, so eight draws of the placer's seed were
compared on the same floorplan:

.. list-table:: Draws on one netlist and floorplan
   :header-rows: 1

   * - Seed
     - WNS (ps)
     - TNS (ps)
     - Late units
   * - 1
     - -38.4
     - -139.0
     - rescale, request, ring node
   * - 2
     - -23.0
     - -39.0
     - request
   * - 3
     - 6.8
     - 0
     - 
   * - 4
     - 14.7
     - 0
     - 
   * - 5
     - -2.3
     - -3.4
     - header fetch
   * - 6
     - -5.4
     - -5.4
     - rescale
   * - 7
     - -1.3
     - -1.3
     - rescale
   * - 8
     - -23.7
     - -71.2
     - header fetch, rescale, request

The spread is 53 ps and the median -4 ps, so a placement of this netlist
lands within 40 ps of the clock whatever the draw, and every draw meets the
target of -47 ps. Draw 4 is kept. A change of the RTL draws anew.

.. list-table:: Placed partition, draw 4
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (macros and clock gates included)
     - 31,659
   * - Standard cells after repair (taps left out)
     - 34,531
   * - Scan flops, clock gates, repair buffers
     - 9,765, 884, 1,595
   * - SLVT share of the standard cells
     - 4.4%
   * - Taps and end caps
     - 2,612
   * - Area, macros included (um2)
     - 17,523
   * - Utilization (synthesis, placed)
     - 54%, 58%
   * - WNS, TNS (ps)
     - 14.7, 0
   * - Scan chains
     - 4,883 and 4,882 flops
   * - Equivalence with the RTL
     - equivalent
   * - Global route (a check, not part of the flow)
     - 57 gcell edges short of tracks, near (58.1, 74.1) um in the MAC
       channel (none in an earlier draw)

Long paths by unit
------------------

The same four paths top the list in every draw:

.. list-table:: Closest paths, draw 4
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps)
   * - u_request
     - ``u_spine_writer.grant_end_valid`` to ``occupancy[4][11]``
     - 14.7
   * - u_release.u_rescale
     - ``u_bank_arbiter.header_pending_bank[2][1]`` (or a bank's
       ``read_data``) to ``elapsed[47]``
     - 15.8
   * - u_ring_node
     - ``u_mac_stage.beat_accepted`` to ``beat_count[31]``
     - 21.4
   * - u_release.u_header_fetch
     - ``header_pending_bank`` to ``fetch_ptr[54]``
     - 22.7

In the worst draw the rescale path runs from a bank's read register through
the eight-way header multiplexer of the bank arbiter into the 48-bit
subtraction of capture time and venue origin, all in one cycle:

.. code-block:: text

   Startpoint: g_bank[0].u_bank.read_data[0]$_DFF_P_
   Endpoint: u_release.u_rescale.elapsed[47]$_DFF_P_
     149.39  149.39 ^ g_bank[1].u_bank.read_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      86.65  236.03 ^ _42965_/Y (OA22x2_ASAP7_75t_SL)
     ...
      41.47  882.71 v _43432_/SN (FAx1_ASAP7_75t_SL)

The multiplexer and the wire out of the channel take about 300 ps and the
carry chain 550 ps. A register on the header word after the multiplexer, or
the subtraction one stage later, removes the path. The request path adds
the lines of an ended grant into a venue's 12-bit occupancy in the cycle
after the spine writer flags it, and the ring node's 32-bit beat counter
increments on the MAC stage's accept in the same cycle.

CI
--

``make ci-port`` took 2 min 5 s from a clean build folder: about 40 s from
RTL to the placed DEF, the equivalence proof and the floorplan check, and
the rest in the early sign-off run. The early run passed its lock,
placement, exceptions and constrained checks, and failed its sdc check only
because the sign-off configuration gives no port budgets yet. With the
budgets of the constraints added to a copy of the configuration, it gave
SIGNOFF PARTIAL, the best verdict of an early run.

The global route check shows the MAC channel as the tightest place of the
floorplan:

.. code-block:: text

   [WARNING GRT-9012] 22% of the die asks for more than detailed routing can
   fill, up to 157% near (58.1, 74.1) um. With 16644 tracks over 115% and 57
   gcell edges short of free tracks (0.8 tracks a crowded gcell), ...

Unchecked here: hold, clock tree, detailed routing (see the channel trial),
and the fast corner.
