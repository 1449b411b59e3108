Routed trial of one bank channel
================================

Before the partition floorplan was fixed, one pin channel was routed on its
own: two ``fakeram_256x128`` banks turned as in the floorplan (the lower one
R270 with its pins up, the upper one MXR90 with its pins down, both with the
address and control pins at the east end), flush with the west edge, and the
two ``frp_sram_bank`` wrappers with their registers. The trial netlist came
from the shared synthesis rule and was thrown away after the run. Its 540
signal nets all leave the channel through its east mouth to pins on the east
edge, as they would leave for the logic strip. The die was 104 um wide. The
run went through placement, clock tree, global and detailed routing on M1 to
M5, with the partition's own power grid script.

Global routing
--------------

At the planned 13 um the channel does not route globally:

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
   (83.2, 46.7) um: 540 nets must cross its edge, and at these settings the
   router counts 572 tracks across it.
   [ERROR GRT-0116] Global routing finished with congestion.

Every bank sends 266 nets across the mouth (128 write data, 128 read data,
address and controls), and only the horizontal layers M2 and M4 cross it, at
about 44 tracks per um of channel height. At 14.5 um and above global
routing finished without overflow. The SRAM stack is 133.76 um of the
197.1 um outline, which leaves 15.84 um for each of the four channels once
the pairs stand back to back. The floorplan now uses 15.70 um (the rest is
the room that the track alignment of the macros needs). In the whole
partition the MAC channel, which carries the 147 MAC wires beside its two
banks, is at the limit: an earlier placement draw left no gcell edge short of
tracks there, and the kept draw 57 (run ``port_place``).

Detailed routing
----------------

Detailed routing does not close at any channel height. About two violations
are left at every macro pin:

.. code-block:: text

   Violations left: 534 Short on M4, 400 Metal Spacing on M4, 133 Corner
   Spacing on M4, 17 Lef58EolKeepOut on M4, 6 Short on M2, ...
     14 at ( 80.85 20.23 ) - ( 81.49 21.34 ): pins or wires hemmed in by
     obstructions or supply wires

Turned, each pin is a 24 nm square of M4 on the macro's edge, and M4 runs
horizontally along that edge. Any via onto the pin adds M4 metal 46 nm wide
along the edge, and the minimum area of M4 grows it to 84 nm. That metal
lies inside the macro's M4 obstruction (the shorts), and about half of the
pins sit 24 nm from the end of one of the macro's own 96 nm supply stripes,
against a required 72 nm (the spacing faults). Unturned, the same pins are
entered by M4 wires in their preferred direction, away from the macro. A
control run with the two banks unturned (MY and R0) facing a 15.70 um
vertical channel, with the same registers and grid, closed with no
violation.

Two run-time copies of the macro view were tried to find what the turned
pins need. Pulling the M4 obstruction back 0.12 um from the pin edge removes
the shorts. Starting the M4 supply stripes 0.10 um from the pin edge as
well, in place of 0.048 um, removes the spacing faults, and the channel
then closes with no violation.

Two faults of the first grid script were found and fixed on the way. Straps
over a pin column shut in the pins under it, so the grid script now clears
the straps out of each channel where they would cover a pin, and keeps
those that fall between the pin groups. The vias that join the straps to
the SRAM stripes ran the length of each stripe up to the pin edge, so they
are now limited to 8 by 8 cuts in the middle of each overlap.

.. list-table:: Trial runs
   :header-rows: 1

   * - Channel (um)
     - Macro view
     - Global route
     - Violations after detailed route
   * - 13.0
     - kit LEF
     - overflow (540 nets, 572 tracks)
     - not reached
   * - 14.5
     - kit LEF
     - clean
     - 1,225
   * - 15.84
     - kit LEF
     - clean
     - 1,192
   * - 15.70
     - kit LEF, short supply vias
     - clean
     - 1,099
   * - 14.5
     - run-time copy, M4 obstruction 0.12 um back from the pins
     - clean
     - 415
   * - 15.70
     - run-time copy, short supply vias
     - clean
     - 281 (268 M4 spacing to the SRAM's supply stripes)
   * - 15.70
     - run-time copy, obstruction 0.12 um and stripes 0.10 um back
     - clean
     - 0
   * - 15.70, unturned (MY and R0), vertical channel
     - kit LEF
     - clean
     - 0

Outcome
-------

The channel height is fixed at 15.70 um with the pairs back to back. With
the kit's view the channel keeps about 1,100 violations, and no setting of
the floorplan removes them. It closes only with a view whose M4 obstruction
and supply stripes stand back from the pin edge, which is a change to the
macro's abstract and not a layout setting.

The macro has no layout in the kit. Detailed routing, DRC and LVS all treat
it as a black box, so its M4 obstruction is only the abstract's convention
and no drawn shape stands behind it. The partition therefore adopts the
derived view (design review R8). ``flow/frp_port/sram_view.tcl`` writes it
at build time from the kit's LEF into ``build/port/sram/``, and it changes
two things only:

.. list-table:: Derived SRAM view
   :header-rows: 1

   * - Shape
     - Kit's view
     - Derived view
   * - M4 obstruction, west end
     - 0 um (flush with the pin ends)
     - 0.120 um from the pin edge
   * - M4 supply stripes, west end
     - 0.048 um
     - 0.100 um
   * - Pins, size, M1 to M3 obstructions
     - as drawn
     - unchanged

The floorplan, the grid and every later layout step read the derived view,
and ``signoff/frp_port.toml`` names it as the macro's LEF, so sign-off's
routing and short checks hold the layout to the same obstruction. The kit's
file is never copied into the project.

.. list-table:: Channel trial, 15.70 um, before and after
   :header-rows: 1

   * - View
     - Violations after detailed route
   * - kit LEF, short supply vias
     - 1,099
   * - derived view, obstruction 0.12 um and stripes 0.10 um back
     - 0
