Top clock trunk and H-tree, first version
=========================================

The trunk and H-tree are placed by a script from the placed design: from the
clock pin at the south-west corner east along the south band, north up the
spine to the root, then to the middle of each row pair and each row, all on
SLVT BUFx12f repeaters routed on M6 and M7. Each row tap drives the two
partition clock pins and one buffer for the top's own registers, below which
the tree builder makes the local tree. Wires are placement estimates and the
partitions have no timing view, so these figures are estimates.

With repeaters every 100 um, and the partitions on the tree builder's local
trees, the partition pins spread over 56 ps, and the first row, which also
carries the north band's 5,069 registers, came last:

.. code-block:: text

   clock: u_port0/clk 464.9 to 529.9 ps
   clock: u_port1/clk 415.8 to 473.9 ps
   clock: partition pins within 56.0 ps

With repeaters every 160 um and every tap loaded alike, the partition pins lie
within 0.2 ps:

.. list-table:: Arrivals after the clock pin's edge (ps, early to late)
   :header-rows: 1

   * - Corner
     - Partition clock pins
     - Top registers (midway)
     - Mean of top registers
   * - slow
     - 316.2 to 358.5
     - 453.2 to 592.9
     - 532.7
   * - fast
     - 234.7 to 265.6
     - 325.1 to 413.9
     - 377.8

At the slow corner, on late edges, the trunk of five repeaters reaches the root
at 206 ps and the row taps switch at 358 ps, against 345 ps planned for the
port driver, trunk and tree together. The top's registers spread over 140 ps,
more than the 100 ps skew limit, because the north band's local tree is deeper
than the others and the trees behind the 1,504 clock gates are not balanced
against them. Their latest late arrival at the slow corner is 636 ps, over the
595 ps insertion limit (593 ps midway between early and late). The local trees
are the next work, matched to the partition's own latency once its tree is
built.
