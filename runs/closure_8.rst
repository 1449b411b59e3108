Closure run 8: the partition's last router markers, bench encodings
===================================================================

``make signoff`` from a clean checkout of commit e7a121f stopped in the
partition's ECO step. The detailed route had left 37 markers, its stage
passed all the same, and the ECO's first extraction refused the shorts:

.. code-block:: text

   Violations left: 11 Short on M2, 10 Lef58EolKeepOut on M2, 5 Lef58SpacingEndOfLine on M2, ...
   [ERROR RCX-0572] Net _10070_ touches metal of another net.
   [ERROR LPN-0300] flow/frp_port/eco.tcl line 23, extract_parasitics: --no-guess stops here.

The same commit rebuilt here at six threads gave the same 37 markers. A
one-line fault in the RTL package (``PREG_BEATS`` moved from 0x0A to 0x0B)
also passed every testbench run, because the bench took its encodings from
that package.

Router markers
--------------

The 37 markers stood in two kinds of place: the street's corners at the
pin edges of the inner bank columns (x = 36.7 and 98.2 um, at the street's
south and north edges), and three spots inside the outer junction. The
global route's tightest area was the corner of bank 6, (96.9, 84.4) to
(99.2, 86.6) um, at 129%. The nets there run from the logic strip along
the street's edges to the lane selection in channel 1's mouths and to the
outer junction, and turn at the corner past the banks' control pins
(address, write and chip enables and clock, the top pins of each bank).

The global route had given M2 and M4 of the whole street to the passing
buses, because most of the street holds no cells. The outer stretch, the
outer junction and the inner junction's read band do hold cells, whose
pins and local wires take those layers. The fix (commit 7208069) gives
them the adjustment of the rest of the die.

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Router alone (e7a121f)
     - 37 markers after its own rounds; ``finish_route`` 37; a further
       call from the wires 48
   * - Street cells priced in the global route
     - 6 markers, all at channel 0 by the inner column's corners (x = 35.6
       to 36.7 um, y = 84.5 and 121.1 to 123.0 um); the same 6 at four
       and at six threads; ``finish_route`` 6
   * - and a call from the wires with wires between tracks allowed
       (``-spread_off_track``)
     - 1 marker (M2 short at 36.5, 123.2 um), then 0 after a second such
       call (6.5 min)
   * - Hard placement blockages at the eight pin-edge corners (6 x 2.16 um)
     - worse: global route +8.9 ps setup, the router still at 589 markers
       in its fifth round; stopped
   * - Lane selection of channel 0 in its mouths, as in channel 1
     - placement refused: the mouths cannot hold it at the target density
   * - Outer junction 1 um further west
     - worse: global route -20.6 ps setup, 2,764 tracks over the adjusted
       capacity; stopped
   * - Ripping up the cells and nets round each marker
     - 68 markers after one round, 272 in the second; stopped
   * - Long nets kept to M3 to M5, or M4 and M5
     - the routability check predicted a failed route in both

The detailed-route stage now ends with the count of markers and fails
where any is left, so a layout with shorts stops at the step that made
them. The layout tool's own part (``tools/laypnr_route.tcl``) makes the
two calls from the routed wires and then mends what is left.

Clock slew repair
-----------------

The ECO's first pass on this layout found 74 register clock pins over
64 ps at SS. Leaves whose every register was slow had been left as they
were. Such a leaf now gets the next stronger cell of its driver's kind
(one ICGx4 became ICGx5), or, behind ICGx5, the far half of its registers
moves onto a clock buffer (two leaves). A leaf with one slow register
stopped the step, because the buffer insertion refuses a net name with one
load pin (RSZ-0069); fixed in commit 0933b86.

Partition layout
----------------

Commit 0933b86 with the stages up to the clock tree of the e7a121f
rebuild (six threads), global and detailed route at four threads, the two
calls from the wires at four and six threads, and the ECO, final, views,
GDS and picture at six.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Markers
   * - Global route (e7a121f)
     - +29.5
     - +22.2 SS, +12.0 FF
     - 37 after the detailed route
   * - Global route (street cells priced)
     - +30.4
     - +20.7 SS, +11.9 FF
     - 6, then 0
   * - ECO start (extracted)
     - -43.3
     - +16.1 SS, +0.8 FF
     -
   * - Final
     - +8.0
     - +19.6 SS, +6.9 FF
     - 0 (last ECO route)

Cells 47,593 (7,147.5 um2), SLVT 7.9%, hold buffers 8,001 (7.7% of cell
area). Starting utilization 51.87% of the synthesized cells and banks
(52.32% with the well taps), ``make own-metrics-port``.

Bench encodings
---------------

The bench and the model now take every encoding from
``model/frp_spec_pkg.sv``, typed in from the interface specification, and
only the venue count from the design (commit 9cf196d). With the
``PREG_BEATS`` fault in a copy of the package every one of the twelve
sign-off entries fails (``workload``: ``target 0 BEATS: read 0, expected
6685``); the bench that imported the package passed all twelve. The other
faults tried and the one that no port can show are in ``tb/README.rst``.
``make ci`` passed on a clean clone of 9cf196d with an empty HOME in
36 min 44 s, with layout runs beside it.

Sign-off
--------

Partition, ``signoff run signoff/frp_port.toml -j 6 --record`` from a
clean clone of commit 0933b86 on this layout (44 min): ``SIGNOFF PASS
frp_port: 28 passed``. Setup +38.3 ps, hold +4.6 ps, 66.2 mW, 33,541
synthesized cells, 7,150.3 um2 of cells; the clock slew at TT, DRC, LVS,
routing and the bench passed. ``runs/signoff.csv`` holds its record.

Not done in this run: ``make route-port`` from the global route of the
rebuild was run to check that the make flow repeats the two calls from
the wires, and stopped after the first on DRT-9941 under ``--no-guess``
(1 marker left), which commit 4a795e0 lets pass; it was not run again.
The top was routed on this partition (flow stages to the final DEF) but
not signed off, and no ``make signoff`` from a clean checkout was run.
