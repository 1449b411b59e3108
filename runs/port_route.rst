Partition routing and the bank channel mouths
=============================================

The partition is routed on M1 to M5 with the derived SRAM view (run
``port_channel_trial``). Global routing uses the platform's 25% layer
adjustment, detailed routing runs once, and the ECO step then mends the
router's last markers and repairs timing on extracted wires.

Channel mouths
--------------

The first two detailed routes of the whole partition did not close. Both
stopped with the router's own verdict that the count no longer fell:

.. code-block:: text

   [WARNING DRT-9910] 809 violations are left after 6 rounds; this call does not close the route.
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.
   Cure: more room at the places above: a lower density or more padding, ...

Of the 809 markers, about 500 lay between x = 70 and 90 um at the height of
the lowest channel, and most of the rest at the mouths of the other
channels, on M2 and M4 (end-of-line keep-out, spacing and shorts). Every
wire of a pair of banks leaves its channel through the mouth at the banks'
east end, where the address and control pins also sit, and the placer had
filled that end of the channel with streamer FIFO registers at about 35%
cell density. The ECO step's mender left 759 of them.

The floorplan now puts a soft blockage at 40% density over the last 20 um
of each channel and 8 um beyond its mouth. A blockage that is both soft and
partial is refused by the DEF reader of the sign-off tools, so the final
step removes them once placement is done.

.. list-table:: Same netlist and tree settings, draw 4
   :header-rows: 1

   * - Floorplan
     - Cell density at the mouths
     - Global route, over adjusted capacity
     - Setup WNS at global route (ps)
     - Violations after detailed route
   * - no blockage
     - 7 to 36%
     - 12,352 tracks
     - -58.5
     - 809
   * - 40% at the mouths
     - 6 to 17%
     - 10,026 tracks
     - -150.3
     - 0

Setup at global route reads far worse than after routing on this die,
because the estimate leads wires round the places where all layers are
closed (EST-0332). In the quick sign-off the same layout had a setup WNS
of +25.2 ps.

Draws on the current netlist
----------------------------

The MAC stage's RTL changed after these runs (``tkeep`` and ``tlast`` are
now reset and loaded only with a beat), which gives a new netlist of 31,677
cells and a new draw of the placer. On it the MAC channel, which carries
the 147 MAC wires beside its two banks, decides whether the partition
routes:

.. list-table:: Current netlist, 40% at the mouths
   :header-rows: 1

   * - Draw
     - Setup WNS at global route (ps)
     - Global route
     - Violations after detailed route
   * - 4
     - 
     - congested (GRT-0116)
     - not reached
   * - 5, every input buffered
     - 
     - 229 gcell edges short of tracks
     - not reached
   * - 5, the 11 inputs that reach gates buffered
     - -225.0
     - all edges with free tracks
     - 3,704 (the count fell too slowly)
   * - 3
     - -4.3
     - all edges with free tracks
     - 1,313 when stopped
   * - 2 (kept)
     - -35.1
     - all edges with free tracks
     - 0

Thinning the whole MAC channel to 40% made global routing fail on draw 5,
so only the mouths are limited. Draw 2 is the default of the flow now.

Final layout
------------

The kept draw was routed in 635 s on 4 threads. The ECO step found no
marker to mend and left setup and hold as they were, apart from nine slew
buffers on the scan enable tree:

.. code-block:: text

   eco: 0 markers left after the route
   report eco_start slow: setup WNS 36.0 ps, TNS 0.0 ps, hold WNS 24.6 ps, TNS 0.0 ps
   report eco_start fast: setup WNS 140.8 ps, TNS 0.0 ps, hold WNS 7.0 ps, TNS 0.0 ps
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
   report final slow: setup WNS 35.6 ps, TNS 0.0 ps, hold WNS 24.2 ps, TNS 0.0 ps
   report final fast: setup WNS 140.6 ps, TNS 0.0 ps, hold WNS 7.3 ps, TNS 0.0 ps

.. list-table:: Final partition layout (extracted, the flow's own timer)
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (taps and fill left out)
     - 40,830, 6,725 um2
   * - Area with taps and macros, utilization
     - 18,039 um2, 60.2%
   * - SLVT share of the cells
     - 6.2%
   * - Hold buffers, share of cell area
     - 5,237, 5.1%
   * - Setup WNS at SS (ps)
     - 35.6
   * - Hold WNS at SS and FF (ps)
     - 24.2 and 7.3
   * - Tree insertion by the tree builder at SS (ps)
     - 211.9 to 228.3
   * - Router markers
     - 0
   * - Equivalence of the placed netlist with the RTL
     - equivalent

The stage databases of the kept draw were made by the flow's scripts in a
side folder while draws were compared, and then taken into the build
folder. The stages after detailed routing ran under make. Early in the
work the report after extraction used ``extract_parasitics`` without
``-for_timing``, which leaves the timer on the wires before routing: the
figures of +80.4 ps setup and -27.3 ps hold on the earlier netlist above
are of that kind, and the quick sign-off of that layout read +25.2 ps and
+8.9 ps.
