Hand-off views and partition budgets
====================================

``make handoff`` and ``make budgets`` were run on a copy of the build of
run ``make_signoff`` (commit 676ebdc), with every file given one time
stamp so that make found the layouts up to date. The scripts are those of
this commit. Nothing in the layouts was rebuilt.

Hand-off views
--------------

``make handoff`` found every view, compared the 11 that sign-off had read
with the sha256 that its reports give, and wrote 32 files of
1,415,686,918 bytes into ``build/handoff/`` in 4.4 s:

.. code-block:: text

   handoff: 31 views found
   handoff: frp_port sign-off verdict PASS
   handoff: frp_top sign-off verdict FAIL
   handoff: 11 views compared with the files that sign-off read
   handoff: frp_port netlist has 9765 scan flops
   handoff: frp_top netlist has 16283 scan flops
   handoff: MANIFEST lists 32 files, 1415686918 bytes
   handoff: PASS

The SS and FF parasitics of each level have one sha256 in the manifest,
because the PDK gives sign-off one set of extraction rules. The flat GDS was
read back with KLayout: its top cell ``frp_top`` spans 343.71 x 910.71 um
and places ``frp_port`` eight times, and each ``frp_port`` holds its own
layout (582,657 shapes) and eight ``fakeram_256x128`` cells, which hold the
760 pin and obstruction shapes of the SRAM's LEF.

``make handoff-bad`` runs the same script on a copy of the build made of
links, first with the partition's slow parasitics removed and the top's
netlist empty, then with those restored and the partition's slow view
changed after sign-off read it. Both failed, and neither wrote a hand-off
folder:

.. code-block:: text

   handoff: spef/frp_port_ss.spef: build/handoff_bad/build/signoff/frp_port/parasitics/SS.spef is missing
   handoff: netlist/frp_top.v: build/handoff_bad/build/signoff/frp_top/layout/final.v is empty
   handoff: FAIL, 2 of 31 views missing or empty

   handoff: lib/frp_port_ss.lib: build/handoff_bad/build/port/views/slow.lib changed after the frp_top sign-off read it
   handoff: FAIL, 1 fault

Partition budgets
-----------------

``make budgets THREADS=3 HANDOFF_RUN="make_signoff at 676ebdc"`` ran four
flat sessions (``func`` and ``shift`` at SS and FF) on sign-off's netlists
and parasitics, about 18 s each, and printed the tables of
``doc/integration.rst``. Each session measures every partition interface
at its pins against the mean clock arrival at that partition's registers
(9,773 clock pins each, the eight SRAMs included):

.. code-block:: text

   boundary: u_port0 tap 419.0 / 370.1 ps, 9773 registers at a mean of 662.2 / 578.1 ps, late / early
   boundary: u_port0  spine          in   607 pins, late    339.6 ps, early     65.0 ps, setup    284.6 ps, hold    118.7 ps, at u_port0/spine_data[506]
   boundary: u_port0  mac_ready      in     1 pins, late    412.7 ps, early     28.5 ps, setup     53.9 ps, hold     57.0 ps, at u_port0/mac_tready
   boundary: u_port0  mac            out  146 pins, late    434.0 ps, early        - ps, setup    164.3 ps, hold     52.6 ps, at u_port0/mac_tdata[51]
   boundary: 0 interfaces with a negative slack in func at SS

The slacks agree with the own flat check's neighbor pairs of the same run,
for example ``u_port0 -> u_port1 ring`` (setup 464.9 ps, hold 90.5 ps at
SS) against ``u_port1`` ring in, and ``u_port3 <-> g_row[3].u_west_stage
request`` (417.9 ps, 63.3 ps) against the worse of ``u_port3``'s request
interfaces.

The arrivals show where the top spends more than the partition's budget
while the flat run still closes:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - Top at SS (ps)
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
   * - spine and reset, ``u_port0`` and ``u_port4``
     - 300
     - 339.6, 340.8
     - 221.3
     - 40.1
   * - MAC ready, all instances
     - 395
     - 411.0 to 430.2
     - 39.7
     - 6.2
   * - MAC out, all instances
     - 350
     - 408.8 to 441.8
     - 151.2
     - 11.6
   * - scan in and out, ``shift``
     - 3,000
     - 3,046.8 to 3,735.1
     - 6,027.4
     - 13.5

The table printer fails when an interface has a negative slack or a report
cannot be read. It was run once on a copy of the SS boundary report with
``u_port0``'s spine setup slack set to -12.5 ps, and once with the top's IR
folder pointed at one without the IR logs:

.. code-block:: text

   budgets: FAIL, negative slack in 1 of 160 interface and corner pairs
   budgets: FAIL, cannot read build/checks/budgets_bad/VDD.log: [Errno 2] No such file or directory: 'build/checks/budgets_bad/VDD.log'

The port map of the integration notes comes from ``scripts/pin_map.py`` on
the top's final DEF (2,441 signal pins in 60 buses, and 16 M9 straps for
each supply). On a small DEF with one bus split over the west and north
edges it failed with ``pins: FAIL, a lies on the north and west edges``.

Not checked
-----------

The hand-off has no abstract or timing model of ``frp_top``, and nothing
read the hand-off's netlists, SPEF and written SDC back in a timing run of
their own. They are the files that the own flat checks of run
``make_signoff`` read, byte for byte, because the script copies them
unchanged. The power and IR figures, and every slack on a path through an
SRAM, rest on its typical-only view and are estimates.
