Top clock trunk and H-tree, scripted
====================================

The clock tree of the top is built by ``flow/frp_top/htree.tcl`` from the
placed design, and ``make htree-top`` rebuilds it from the floorplan. The
first version (see the record of the first H-tree) met the tap spread but not
the top's own registers: they spread over 140 ps, and the latest came at
636 ps against the 595 ps insertion limit.

Cause
-----

The first row's tap carried the north band's 5,069 registers besides its own,
so its local tree was a level deeper (166 to 177 ps) than the others (105 to
133 ps). The 1,504 clock gates, all in the north band, were given trees of
their own behind each gate, one buffer for three to six registers, which put
the gated registers about 40 ps behind the rest. Nothing matched the local
trees to the partitions' own latency.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells
     - Route
   * - trunk, clock pin east along the south band and north up the spine
     - five SLVT ``BUFx12f``, at most 160 um apart
     - M6, M7
   * - root at the equal-branch point, 412.8 um
     - ``clk_root``
     - M7
   * - row pair, then row taps on the spine between each row's clock pins
     - ``clk_north_pair``, ``clk_south_pair``, ``clk_tap_row0`` to ``3``
     - M7, then M6 to the pins
   * - north band branch from the root, three repeaters
     - ``clk_north_1`` to ``3``
     - M7
   * - local roots: one per row at its tap, three across the north band
     - ``clk_local_0`` to ``3``, ``_west``, ``_centre``, ``_east``
     - M4 to M7
   * - delay cells behind each local root
     - ``BUFx4``, ``BUFx2`` (LVT)
     -

Every row tap drives its two partition pins and one local root, so the taps
are loaded alike. The north band hangs from the root through a branch of its
own, whose first repeater stands at the root, so the root's wire reaches as
far north as south. Only the local roots are given to the tree builder, so it
balances each tree through its clock gates. The script then measures each
root's mean arrival and adds delay cells behind the early roots until all sit
at the taps' mean plus the partition's own latency (210 ps by the plan), in
three rounds (the last one with the smaller cell).

The trunk and H-tree are routed 0.16 um wide, the first width after the least
in the M6 and M7 width table. A rule at twice the least width was written by
the router at the least width (``DRT-9973``), and so gave nothing.

Routed with the other nets, the trunk and H-tree lost M7 in the spine to the
spine buses and were put on M3 and M5 (``clk_root`` 331 um on M5 and 103 um
on M3), 100 ps slower to the taps on the global route's estimate. The script
now routes every clock net, globally and in detail, before the other nets are
placed on the grid: the others are set aside as special nets for those two
steps and restored after. 2,163 nets, 26 mm of wire, routed with no violation,
and the wires stay for the later steps.

Results on placement estimates
------------------------------

The tree aims at the taps' mean plus the partition's own latency, read from
its timing view as midway between the least early and late tree paths
(177.9 and 216.1 ps at the slow corner, so 197.0 ps). From ``make htree-top``
with the partition's views, slow corner, midway between early and late for the
registers as the port budgets count them:

.. code-block:: text

   htree: partition latency 197.0 ps
   htree: roots aim at 446.5 ps, the taps' mean and 197 ps
   clock: partition pins within 0.0 ps early and 0.0 ps late
   clock: 16283 top registers from 427.3 to 463.1 ps, mean 443.7 ps
   clock: latest late arrival at a top register 494.5 ps

The same tree read back in a session of one corner (``make clock-top``)
comes out later, because that session prices the routed 0.16 um trunk at the
layers' own wire values:

.. list-table::
   :header-rows: 1

   * - Figure
     - First H-tree
     - Tree step
     - Slow, read back
     - Fast, read back
     - Limit
   * - partition pins, spread (early and late)
     - 0.2 ps
     - 0.0 ps
     - 0.1 ps
     - 0.1 ps
     - 25 ps
   * - partition pins, late arrival
     - 358.5 ps
     - 264.4 ps
     - 362.1 ps
     - 268.1 ps
     -
   * - top registers, spread (midway)
     - 139.7 ps
     - 35.8 ps
     - 37.9 ps
     - 37.4 ps
     - 100 ps
   * - latest late arrival at a top register
     - 636 ps
     - 494.5 ps
     - 612.0 ps
     - 436.5 ps
     - 595 ps

The two estimates differ by about 100 ps on the trunk, so the insertion
delay is not yet known: the slow read-back misses the 595 ps limit by 17 ps,
the tree step meets it by 100 ps. Neither is a routed figure. Extraction of the
routed clock alone is refused while other nets are open or short
(``RCX-0577``), so the routed insertion, skew and tap spread wait for a clean
detailed route, and the ECO then balances the local roots on extracted wires.
