Own checks on the rebuilt design
================================

The project's own checks were run on both levels as rebuilt from an empty
build folder: the partition from the scripts at commit 724a156 and the top
from those at commit ea209f1 (run ``top_signoff_3``). Each check read two
views. ``OWN_VIEWS=signoff`` reads the netlists and parasitics that the
sign-off runs wrote, and ``OWN_VIEWS=flow`` those that the layout flow
wrote. The partitions are read by instance path. Slack is with 5% OCV,
30 ps setup and 8 ps hold uncertainty.

The two extractions differ on the clock trunk. The flow's reads its
0.16 um M6 and M7 wires at their drawn width, and sign-off's at the
layer's default width (``clk_trunk_0_net``: 584 ohm against 2,195 ohm), so
sign-off's view puts the whole tree about 100 ps later.

.. list-table:: Clock tree from the ``clk`` pin, func
   :header-rows: 1

   * - Figure
     - Flow's extraction, SS / FF
     - Sign-off's extraction, SS / FF
     - Limit
   * - Insertion delay to the latest register (late, with OCV)
     - 587.5 / 397.6 ps
     - 689.1 / 517.2 ps
     - 595 ps
   * - Skew over the flat design
     - 53.0 / 39.4 ps
     - 69.5 / 64.4 ps
     - 100 ps
   * - Spread of the tap arrivals at the eight partition pins
     - 3.6 / 4.1 ps
     - 10.9 / 9.7 ps
     - 25 ps

Flat timing
-----------

Every neighbor pair meets setup and hold at both corners and in both modes
with either extraction. With sign-off's, the least margins by kind of pair
in the functional mode are these.

.. list-table:: Flat timing per neighbor pair, func, sign-off's extraction (ps)
   :header-rows: 1

   * - Pair
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - row stage to partition (``spine_``)
     - 216.3
     - 101.3
     - 518.0
     - 31.7
   * - time base to partition (``time_``)
     - 586.1
     - 131.5
     - 759.6
     - 42.1
   * - request handshake
     - 400.9
     - 65.1
     - 650.8
     - 19.9
   * - ring, between the top and the first or last partition
     - 438.1
     - 66.0
     - 647.3
     - 41.9
   * - ring hop between partitions
     - 439.8
     - 94.0
     - 629.6
     - 47.3
   * - scan pins
     - 441.4
     - 85.8
     - 781.2
     - 17.4
   * - all paths
     - 5.8
     - 21.2
     - 208.1
     - 2.8

With the flow's extraction all paths give +10.4 ps of setup at SS (inside
the partition) and +3.8 ps of hold at FF. On the layout of commit f0e7392,
sign-off's extraction had left three ends 0.9 ps short of hold at FF, from
``g_row[0].u_east_stage.ring_out_data[9]`` to
``u_config_decoder.responses[4][9]`` in the band, which the ECO now gives
the band's hold margin.

The flat runs report 366 drivers without parasitics. All of them are
``CON`` outputs of ``FAx1`` cells that drive nothing.

Metrics, scan and reset
-----------------------

.. code-block:: text

   metrics: SLVT share 6.11%, limit 32.0%, ok                       (partition)
   metrics: 5678 hold buffers (hold*), 367.26 of 6791.71 um2, 5.41%, limit under 10.0%, ok
   metrics: SLVT share 9.07%, limit 32.0%, ok                       (top)
   metrics: 10138 hold buffers (hold*), 814.38 of 11280.25 um2, 7.22%, limit under 10.0%, ok
   scan: PASS, 18 chains shift 94403 flops
   scan: PASS, 2 chains shift 9765 flops
   reset_watch: 5 resets, 6803 cycles after reset, 0 with an unknown control output, 0 of them with valid high

The channels are unchanged: the spine is 11.928 um wide and the row
channels 5.958 to 6.006 um, and the die is 343.71 x 910.71 um. The scan
shift and the reset case ran in the simulator on the netlists that
sign-off wrote. The IR drop of both levels together is in run
``top_signoff_3``.
