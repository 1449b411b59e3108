Top H-tree rebuilt from a changed floorplan
===========================================

The top's trunk and H-tree are placed by ``flow/frp_top/htree.tcl``, which
reads the clock pin, the eight partition clock pins and the core from the
placed database: each row tap lies on the spine halfway between the clock
pins of its row, each pair node halfway between its two taps, the root
halfway between the pairs, and the trunk halfway between the core's south
edge and the south row. This run checks that a change of the floorplan's
heights moves the taps and the tree through the make rules alone, without
a hand edit.

The run used a copy of the partition and top folders of run ``make_signoff``
(commit 676ebdc) and a scratch copy of the scripts at commit a702c3c, whose
flow is that of 676ebdc. In the scratch copy the south band of
``flow/frp_top/floorplan.tcl`` went from 10.0 to 15.4 um (20 rows of
0.27 um), which makes the die 5.4 um taller and moves every partition
north. ``make htree-top clock-top THREADS=3`` then reran the floorplan,
placement, the H-tree and the clock reports at both corners, in 75 s. The
change was never committed. The row height itself is the PDK's site height
and was not changed.

A control run with the band set back to 10.0 um, through the same make
rules, gave floorplan and H-tree log lines and a slow clock report identical
to those of ``make_signoff``.

Results
-------

.. code-block:: text

   make_signoff
   floorplan: die is 343.71 x 910.71 um
   floorplan: u_port0 R0 at (6.048, 652.512)
   floorplan: u_port3 R0 at (6.048, 10.032)
   htree: pin (3.0, 0.1), trunk at y 5.6, spine at x 171.9, root at y 435.4, north band at y 885.2

   south band 15.4 um
   floorplan: die is 343.71 x 916.11 um
   floorplan: u_port0 R0 at (6.048, 657.936)
   floorplan: u_port3 R0 at (6.048, 15.408)
   htree: pin (3.0, 0.1), trunk at y 8.2, spine at x 171.9, root at y 440.7, north band at y 890.6

The tree's repeaters in the two H-tree DEFs (lower left corner of each cell,
in um):

.. list-table::
   :header-rows: 1

   * - Repeater
     - South band 10.0 um
     - South band 15.4 um
     - Moved north (um)
   * - ``clk_trunk_0``
     - (2.160, 5.400)
     - (2.160, 8.100)
     - 2.70
   * - ``clk_trunk_1``
     - (171.018, 5.400)
     - (171.018, 8.100)
     - 2.70
   * - ``clk_trunk_2``
     - (171.018, 220.320)
     - (171.018, 224.370)
     - 4.05
   * - ``clk_root``
     - (171.018, 435.240)
     - (171.018, 440.640)
     - 5.40
   * - ``clk_north_pair``
     - (171.018, 649.350)
     - (171.018, 654.750)
     - 5.40
   * - ``clk_south_pair``
     - (171.018, 221.130)
     - (171.018, 226.530)
     - 5.40
   * - ``clk_tap_row0``
     - (170.640, 756.540)
     - (170.640, 761.940)
     - 5.40
   * - ``clk_tap_row1``
     - (170.640, 542.430)
     - (171.180, 547.560)
     - 5.13
   * - ``clk_tap_row2``
     - (170.640, 328.050)
     - (170.802, 333.450)
     - 5.40
   * - ``clk_tap_row3``
     - (171.234, 113.670)
     - (170.640, 119.340)
     - 5.67
   * - ``clk_north_3``
     - (170.586, 885.060)
     - (170.694, 890.730)
     - 5.67

Every node of the H-tree moved with the partitions. The trunk's south leg
moved half as far, because it runs midway between the core's edge, which
stays four rows above the die's, and the south row. The second repeater of
the spine leg stands halfway between that leg's start and the root, so it
moved 4.05 um. The
differences of up to 0.6 um from a plain shift come from the legalizer,
which puts each repeater on a row and site near its target.

The clock reports of the H-tree stage show the tree balanced as before:

.. code-block:: text

   make_signoff, SS
   clock: partition pins within 0.2 ps early and 0.2 ps late
   clock: 16283 top registers from 586.7 to 654.5 ps, mean 630.1 ps

   south band 15.4 um, SS
   clock: u_port0/clk 369.5 to 418.7 ps, early to late
   clock: partition pins within 0.2 ps early and 0.2 ps late
   clock: 16283 top registers from 589.7 to 657.4 ps, mean 629.2 ps

At FF the partition pins came within 0.2 ps early and 0.3 ps late before,
and 0.2 ps both ways after. The taps arrive about 2 ps later after the
change (416.3 and 418.7 ps late at ``u_port0``).

Not checked
-----------

Nothing after the clock stage was run on the changed floorplan, so it was
neither routed nor signed off.
