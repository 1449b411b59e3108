Partition clock latency on the upright floorplan
================================================

The top built on the upright partition's views (run ``port_upright``)
meets its tap spread and skew but not its insertion delay. The project's
clock check with the flow's extraction reads:

.. code-block:: text

   clock: 94587 sinks (64 SRAM), late arrival 558.4 to 613.7 ps, early from 490.0 ps
   clock:   latest at u_port7/u_streamer.beat_data[110]$_DFFE_PP_/CLK
   clock: insertion delay                     613.7 ps, limit  595.0 ps, over
   clock: skew                                 55.2 ps, limit  100.0 ps, ok
   clock: tap spread                            7.4 ps, limit   25.0 ps, ok

The partition pins are reached at 325.4 to 332.8 ps, about what the plan
gives the trunk and the H-tree, and the rest is the partition's own tree,
about 281 ps to its latest register against the plan's share of 210 ps.
Every unit of the partition waits about 245 ps for its clock, the spine-side
input registers next to the clk pin too. The path to the latest register
shows why:

.. code-block:: text

   clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)          30.8
   clkbuf_1_0_0_clk ... clkbuf_6_9__f_clk        182.9   (seven BUFx12f and BUFx8, fanout 1 to 3)
   clkbuf_leaf_38_clk/Y (BUFx12f_ASAP7_75t_SL)  210.7
   clockgate$_18/GCLK (ICGx1_ASAP7_75t_R)        254.2
   u_streamer.read_pointer[0]$_SDFF_PP0_/CLK     254.3

The tree has eight levels of buffers above its leaves, most of them driving
one to three cells, and the gate that synthesis infers is the small RVT
one. Three changes of the tree were tried on the kept placement, each judged
at the tree stage on the flow's estimates:

.. list-table:: Tree trials
   :header-rows: 1

   * - Trial
     - Latest register at the tree stage (ps)
     - Outcome
   * - as built
     - 279.6
     - 
   * - clock gates swapped to their SLVT twins before the tree
     - 279.6
     - no gain at the latest register, which is not gated
   * - the same, and sink clusters of up to 30 within 40 um
     - 259.8
     - detailed routing of that layout left 75 violations after 11 rounds
   * - the same, with clusters of up to 48 within 60 um
     - 274.1
     - setup at the tree stage fell to +14.7 ps

The 20 ps of the second trial would not reach the limit either (613.7 - 20
ps is still over 595 ps), and its layout did not close. The flow keeps the
tree as built, and the insertion delay stays open in ``signoff/pending``
with these figures. What would reach it is a shallower tree over the
partition: fewer, stronger levels from a root placed at the registers'
centre rather than at the clk pin, which was not tried here.
