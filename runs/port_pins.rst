Spine-side pins spread over the edge
====================================

The partition's spine-side pins (``spine_``, ``time_``, ``request_``, the
reset and scan) were placed by the pin placer for the least wire, which
packed each bus next to the registers that take it. In the placed
partition of run ``port_place`` the 512 ``spine_data`` pins lay within
44 um of the 197 um edge, and the top's router found the same bunch at
every partition, so the top's spine crowded there.

The pin script now places the spine side itself, in one order from south
to north: scan, reset, the four lanes (each lane's valid, start, end,
venue, word address and data, every bus from bit 0 up), grant end, time
base and requests. The pins are spread evenly on M4 tracks over the whole
edge with 1 um kept free at each corner, and ``clk`` takes the track at
mid-height. The mirrored east instances keep the same north-south order.
The ring and MAC pins are placed as before.

.. code-block:: text

   pins: 681 spine-side pins every 0.286 um, clk at 98.556 um

.. list-table:: Spine-side pins, placed partition (draw 4)
   :header-rows: 1

   * - Figure
     - Packed
     - Spread
   * - ``spine_data`` span (um)
     - 87.3 to 130.9
     - 8.5 to 171.5
   * - Spine-side span (um)
     - 0.8 to 196.0
     - 3.0 to 196.1
   * - ``clk`` (um, mid-height 98.55)
     - 98.076
     - 98.556
   * - Buses in bit order
     - no (301 bits out of order)
     - yes
   * - WNS after placement (ps)
     - 14.7
     - 0.3
   * - Floorplan check
     - passes the old checks
     - passes

The floorplan check now also holds the spine side to at least 90% of the
edge and each of its buses to bit order from south to north. Run on the
packed placement it fails with ``FAIL: 301 spine-side bus bits out of
order``.

The input registers now stand along the whole edge, and their wires to the
banks grew a little: placement slack fell from 14.7 to 0.3 ps on the same
draw, and the clock tree step repairs that (run ``port_clock``). Other
draws of the placer were not compared on the new pins.
