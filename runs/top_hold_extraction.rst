Top, hold margins from both extractions, and the slow hop into u_port4
======================================================================

In run ``make_signoff_2`` the top missed hold at FF by 13.0 ps on 165
endpoints in both modes (flat timing: 820), worst from
``g_row[0].u_east_stage.request_lines[5]`` into
``u_prefetch_arbiter.queue[4][107]``, and one pin,
``u_port4/spine_data[508]``, reached 334.4 ps of slew at SS and 309.7 ps at
TT against its 302 ps. This run rebuilt the top from its detailed route
(``build/top/detailed_route.odb`` of that run) through the ECO, the final
step and the GDS merge, twice, and ran sign-off's ``slack``, ``electrical``
and ``lvs`` on the result.

Hold
----

The clock tree's trunk and H-tree are 0.16 um wide. The flow's extraction
prices them at that width, and sign-off's at the layer's default width. The
band's branch (``clk_north_1`` to ``clk_north_3``) carries the queue's clock,
and the rows' branch (``clk_north_pair``) the request registers', so sign-off
reads the two further apart than the flow does. In the failing path the
queue's clock arrives at 528.4 ps and the request register's at 441.4 ps,
with 24.5 ps of pessimism removed at ``clk_root``:

.. code-block:: text

   0.2717 ^ clk_north_pair/Y (BUFx24_ASAP7_75t_SL)                       launch
   0.4414 ^ g_row[0].u_east_stage.request_lines[5]$_DFF_P_/CLK
   0.4106 ^ clk_north_3/Y (BUFx16f_ASAP7_75t_SL)                          capture
   0.5284 ^ u_prefetch_arbiter.queue[4][107]$_DFFE_PP_/CLK
  -0.0245    clock reconvergence pessimism
  -0.0130    slack (VIOLATED)

The ECO gave the queue and the row stages 10 and 20 ps of extra hold
uncertainty, numbers set by hand after earlier runs. The ECO already reads
OpenROAD's extraction of the routed layout for its hop splits
(``read_open_parasitics`` in ``flow/frp_top/hop_midway.tcl``). Sign-off's
kept scripts (``build/signoff/frp_top/layout/export.tcl`` and
``parasitics/SS.tcl``) show the same extraction: the DEF read into OpenROAD
with the kit's LEFs, the platform's cut resistances and
``rcx_patterns.rules``. Both give ``clk_north_1_net`` 3,274.2 ohm and
40.8 fF, against 1,042.4 ohm and 58.7 fF in the flow's, so no change was
needed there.

The ECO now derives the margin. Before the repair it reads OpenROAD's
extraction and gathers every hold path at SS and FF that ends under 30 ps,
with the test controls freed so that the scan links come in too. For each
path it takes the clock skew (capture arrival less launch arrival less the
pessimism removed, as the timer reports it), then the same paths on the
flow's extraction. Each capture clock pin gets the SDC's 8 ps plus the
largest rise in skew among its paths, for the repair only. Nothing in it
names a net or a branch of today's tree.

.. code-block:: text

   eco: 16347 hold paths to 14126 ends under 30 ps in sign-off's extraction
   eco: hold margin 32.2 ps at u_prefetch_arbiter.queue[0][46]$_DFFE_PP_/CLK
   eco: 9390 capture clock pins repaired for hold with up to 32.2 ps over the SDC's 8.0 ps, 0 paths not found in the flow's extraction

The queue, the row stages and the ring responses of the config decoder come
out at 31.9 to 32.2 ps, the ingest registers at under 9 ps, and the queue's
failing pin at 32.0 ps. A first trial read the launch arrival as the path
end's source latency, which this timer gives as zero for a propagated
clock, and asked for up to 138 ps. It was stopped before the repair.

Slew into u_port4/spine_data[508]
---------------------------------

The pin's 302 ps is its own limit in the partition's Liberty, with
10.5 fF of pin capacitance. The first rebuild split held hops over 285 ps
instead of 300 ps, in up to seven rounds. Sign-off then read 342.1 ps at SS,
317.1 ps at TT and 304.3 ps at FF on the same pin, and no other pin over
95% of its limit at SS (flat timing of both levels). The net is a hop's
second half, ``hop_half40464``, 362 um long. Its driver, a midway repeater,
stands in the spine strip at y 740 um, the partition pin 92 um north of it
and the channel repeater ``hop_repeater9592`` 91 um south. The split took the
mean of the far loads, which lies at the driver's height, so each round put
its repeater beside the driver (``hop_midway40580`` drives
``hop_midway40586``), and the wire stayed as it was. The cause is neither
the Liberty nor the gap between the extractions, but the placement of the
split. The far loads are now split north and south of the driver, each side
with its own repeater halfway to its loads.

The seventh split round of the first rebuild left one router marker (metal
spacing beside ``clk_root`` on M7 at 171.10, 558.53 um), which no later step
routed again. The ECO now mends the markers after the last split round.

Results
-------

The second rebuild carries both changes. Its split rounds found 699, 41, 5,
17, 10, 10 and 5 held nets over 285 ps, and the last count 4, which
sign-off reads under 95% of their limits. The route check after the ECO
found no marker.

.. code-block:: text

   eco: 0 markers left after the split rounds
   final: slow setup 5.5 ps (total 0), hold 19.3 ps (total 0)
   final: fast setup 213.5 ps (total 0), hold 3.8 ps (total 0)
   metrics: 9614 hold buffers (hold*), 755.01 of 13032.46 um2, 5.79%, limit under 10.0%, ok

Sign-off (``--only slack,electrical -j 3``, folders ``build/so_top_slack``
for the first rebuild and ``build/so_top_slack_2`` for the second) and the
own flat timing over both levels (``make own-flat`` on the second's
netlist and parasitics, folder ``build/checks_eco2``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_2``
     - First rebuild
     - Second rebuild
   * - Setup at SS
     - +14.8 ps
     - +7.1 ps
     - +4.8 ps
   * - Hold at SS, func and shift
     - +20.1 ps
     - +19.6 ps
     - +19.5 ps
   * - Hold at FF, func and shift
     - -13.0 ps, 165 endpoints
     - +2.1 ps
     - +3.3 ps
   * - Worst slew at a partition pin (SS)
     - 334.4 ps against 302 ps
     - 342.1 ps against 302 ps
     - no pin within 27.5 ps of its limit
   * - Worst slew at SS, TT, FF
     - 
     - 
     - 292.5, 274.7, 269.9 ps against 320 ps
   * - Flat hold at FF, all pairs
     - -13.0 ps, 820 endpoints
     - pairs met, -3.5 ps on 37 outside inputs
     - pairs met, -0.1 ps on one outside input
   * - Hold buffers, share of the top's cell area
     - 7.46%
     - 5.79%
     - 5.79%
   * - Router markers after the ECO
     - 0
     - 1
     - 0

Sign-off's ``lvs`` passed on the first rebuild with the SRAM as an empty
cell (``build/so_top_lvs``, 7 of 7 items, 428 s).

What is open or unchecked
-------------------------

The worst hold at FF, in sign-off and in the flat timing, is the outside
input ``prefetch_tready`` into the arbiter's clock gates. Its margin is
still the hand-set 5 ps of the ECO, since outside inputs have no launch
clock of their own, and the flat timing reads it 0.1 ps short because it
picks the outside clock's reference register over both levels. In run
``make_signoff_2`` 642 of the 820 flat hold misses were such outside inputs.
Sign-off's ``routing``, ``drc``, ``lvs`` and the other groups were not run
on the second rebuild, apart from its DRC on the default windows, which was
still running when this record was written (``build/so_top_drc_final.log``).
The insertion delay is still judged on the flow's extraction
(``top_insertion`` in ``signoff/pending``).
