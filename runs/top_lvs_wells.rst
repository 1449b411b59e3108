Top LVS: wells of the partitions
================================

The top's whole sign-off run (``top_signoff``) failed the ``wells`` item of
its LVS group on 3,040 n-wells. This record traces the failure in the merged
layout, finds every one of those wells tapped, and shows the item passing
once both levels place the same tap cell.

Cause
-----

The n-well bands of the merged layout were traced in KLayout, each against
the tap cells that touch it. Counting only the tap cells that the top's DEF
places, the same 3,040 wells come out untapped, with the same first five
points. The wells are in all eight partitions, 380 in
each, and the west copies hold exactly as many as the east ones. The five
points in the report all happen to fall in the east column.

Each well is the full n-well band of a pair of rows. The bands across a
whole partition are centred at x 85.968 um (west) and 257.736 um (east),
which is the middle of the partition (177.816 to 337.656 um for the east
column). The bands beside the banks are centred at 128.52 um (west) and
215.184 um (east).

Every band holds partition taps. The partition's floorplan places its taps
on its first threshold, ``TAPCELL_ASAP7_75t_L`` (2,812 of them), and the
top's floorplan names ``TAPCELL_ASAP7_75t_R`` (8,491). The item knows the
class of a cell from the masters of the database that it judges, and the
top's DEF shows each partition as one block, so the L tap is never among
the top's masters and is not taken as a tap. The partition's own run has the
L tap among its masters and passes. With both tap cells counted, the
merged layout has no untied well. The two tap cells draw the same shapes
except for the LVT marker (layer 98) on the L cell.

The merge is not at fault. The current ``flow/frp_top/merge_gds.py``
rebuilds the top's ``final.gds`` from the same DEF and partition GDS with
the same size and content, differing only in the timestamps. The east
copies place the same ``frp_port`` cell as the west ones, mirrored.

.. code-block:: text

   copy      untied wells (top's masters)
   u_port0   380
   u_port1   380
   u_port2   380
   u_port3   380
   u_port4   380
   u_port5   380
   u_port6   380
   u_port7   380

The partition's own GDS, checked the same way, has no untied well with its
own masters, and 385 untied wells when only the R tap is known.

Fix
---

Both levels must place one tap cell. The top's ``tapcell`` command in
``flow/frp_top/floorplan.tcl`` now takes ``TAPCELL_ASAP7_75t_$::env(PRIMARY_VT)``
as its tap and endcap master, as the partition's does. A swap of the master
of the tap instances in a routed database gives the same result, because
the two cells have the same size and pins.

The fix was shown on a copy of the top's final DEF in which the master of
the 8,491 tap instances was changed from R to L and nothing else. It was
merged by the unchanged ``merge_gds.py`` and judged with
``signoff run signoff/frp_top.toml --only lvs -j 2``.

Before, on the top's current GDS:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 574 s
           fail wells: 3040 n-wells reach no tap (fill every row): 257.736,672.762 um, 257.736,614.694 um, 257.736,569.334 um, 257.736,510.474 um, 257.736,561.234 um and 3035 more [open: ...]

After, with the L tap at both levels:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 598 s
           fail pending/wells: nothing fails under the pending row frp_top:lvs:wells: remove the row

.. list-table::
   :header-rows: 1

   * - LVS item
     - Before
     - After
   * - ``gds/wires``
     - pass, 0 missing
     - pass, 0 missing
   * - ``gds/cells``
     - pass, 0 differ
     - pass, 0 differ
   * - ``wells``
     - fail, 3,040
     - pass, 0
   * - ``devices``
     - pass, 0
     - pass, 0
   * - ``ports``
     - pass, 0 of 2,443
     - pass, 0 of 2,443
   * - ``shorts``
     - pass, 0
     - pass, 0
   * - ``opens``
     - pass, 0 of 52,554
     - pass, 0 of 52,554

Not checked
-----------

The top was not rebuilt with the changed floorplan, and the swap was made
in the DEF text, not by the flow. Only the LVS group was run on the swapped
layout. DRC, which has not finished on the top at all, was not run on it,
though the top already places other L cells with the same marker. The
pending row was not removed, so the group still fails on it.
