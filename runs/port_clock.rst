Partition clock tree and repair
===============================

The tree is built from the partition's ``clk`` pin at mid-height of the
spine edge to the 9,765 scan flops, the 884 clock gates and the eight SRAM
clock pins, with SLVT buffers and the clock wires priced on M5
(``set_wire_rc -clock -layer M5``). After the tree the constraints are read
again with the tree built, so that the port budgets count from the
registers' mean clock arrival. Setup is then repaired at the slow corner and
hold at both corners. Slack here is on placement estimates.

Insertion
---------

The plan gives the partition 210 ps from its pin to the registers at SS.
The first tree, with BUFx4 to BUFx16f and a skew bound of 40 ps, reached
256 to 275 ps by the tree builder's own count (224 to 289 ps by the timer,
with the 5% derates). The builder balances the ungated registers against
those behind the clock gates, and every path was 9 to 11 cells deep. Each
setting below was built on the same placement:

.. list-table:: Tree settings on one placement (slow corner)
   :header-rows: 1

   * - Setting
     - Builder (ps)
     - Timer, derated (ps)
   * - BUFx4 to BUFx16f, skew bound 40 ps
     - 256 to 275
     - 224 to 289
   * - clusters of 30 sinks
     - 266 to 288
     - 236 to 302
   * - BUFx12f to BUFx24 only
     - 236 to 270
     - 207 to 283
   * - skew bound 80 ps
     - 242 to 275
     - 214 to 289
   * - register slew aim 55 ps, no skew bound
     - 246 to 268
     - 216 to 282
   * - gates behind the tree left unbuffered
     - 271 to 306 (341 ps slew)
     - 238 to 322
   * - as above, LVT clock gates of every size freed
     - 214 to 241
     - 190 to 253
   * - LVT and SLVT clock gates freed
     - 220 to 234
     - 194 to 246
   * - and BUFx8 to BUFx24, root BUFx24, slew aim 60 ps (kept)
     - 210 to 230
     - 187 to 241

Synthesis infers only ``ICGx1_ASAP7_75t_R``, and most gates drive five or
six registers. The weak RVT gate and the buffer that the tree puts behind
it made the gated branches the longest, and every other branch was padded
to match. Letting the tree size the gates in LVT and SLVT removed about
40 ps. The kept tree meets 210 ps at its shortest branch, not at its
longest (230 ps by the builder), so the partition's insertion is 20 ps over
its share of the plan's budget.

Hold
----

Every input of the partition has a hold budget of 0 ps from the registers'
mean clock arrival. With the 5% derates on the two clock paths, an input
register whose clock comes at the mean needs about 50 ps of data delay:

.. code-block:: text

   Startpoint: spine_venue[5] (input port clocked by clk)
   Endpoint: spine_venue_q[5]$_DFF_P_
    280.48 ^ spine_venue_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  288.48   clock uncertainty
      7.08  295.56   library hold time
           -233.90   data arrival time
            -61.66   slack (VIOLATED)

With the platform's buffers alone, hold repair stopped at its buffer limit
(RSZ-0060, 3,736 buffers, still -36.8 ps). The delay cells (HB1xp67 to
HB4xp67, LVT and RVT), which the placement bars as small cells, are freed
for hold repair alone.

.. list-table:: Clock step, same placement (slow corner setup)
   :header-rows: 1

   * - Run
     - Insertion, builder (ps)
     - Setup WNS (ps)
     - Hold WNS slow, fast (ps)
     - Hold buffers (share of cell area)
   * - BUFx4 to BUFx16f, buffers only for hold
     - 256 to 275
     - not reached
     - -36.8 at the buffer limit
     - 3,736 buffers, stopped
   * - same tree, delay cells for hold
     - 246 to 268
     - 36.2
     - 21.2, 12.0
     - 5,691 (5.5%)
   * - kept tree, delay cells for hold
     - 210 to 230
     - 46.3
     - 19.4, 12.0
     - 4,121 (4.1%)
   * - kept tree, current netlist, draw 2
     - 207 to 229
     - 37.0
     - 26.8, 12.0
     - 4,213 (4.3%)

On the routed and extracted layout, sign-off reads a mean register clock
arrival of 205.1 ps at SS and 133.7 ps at FF, a skew of 26.7 ps and a clock
slew of 45.4 ps (run ``port_signoff``). The mean is within the partition's
210 ps, and the latest branch, at 229 ps by the tree builder, is 19 ps over
it. Hold buffers are 5.1% of the cell area after routing.

The SRAM clock pins were left on the tree as the builder placed them. Their
inputs need 50 ps of hold by the typical view, which the hold repair on
routed wires meets. The worst hold in sign-off is 4.4 ps at FF, from
``spine_addr[2]`` to its input register, so the input paths keep little
margin for the flat run, where hold inside a block can read a few
picoseconds worse.
