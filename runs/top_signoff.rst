Top sign-off
============

The routed top of run ``top_route_final`` (the scripts of commit 69c854b,
with the partition of run ``port_rebuild``) was judged by the whole
sign-off run, ``signoff run signoff/frp_top.toml -j 4``, with ``patience``
set to 3, because the top reads eight partitions and its checks ran into
their time bounds in the quick run.

.. code-block:: text

   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  grid         7 of 7 items passed, 477 s
   PASS  macros       7 of 7 items passed, 739 s
   FAIL  electrical   6 of 13 items passed, 785 s
           fail slew/func/SS: 3888 pins over; worst g_row[2].u_east_stage.out_data[207]$_DFF_P_/D 0.8877 ns (at most 0.32)
           fail port_buffers: 1172 ports meet logic with no buffer or pad between: mac0_tdata[0], ...
   FAIL  slack        34 of 36 items passed, 791 s
           fail hold/func/FF: -0.020504 ns (at least 0), ingest_west_tdata[150] to u_ingest_west.buffer_data[0][150]$_DFFE_PP_/D; 3534 of 39688 endpoints miss
   FAIL  lvs          6 of 7 items passed, 927 s
           fail wells: 3040 n-wells reach no tap (fill every row): 257.736,672.762 um, ...
   PASS  power        3 of 3 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1436 s
   FAIL  ir           0 of 2 items passed, 1534 s
           fail drop/VDD: 3.0426 % (at most 1), 21.3 mV at _47203_ (227.178, 870.75)
           fail drop/VSS: 3.6546 % (at most 1), 25.6 mV at clkbuf_leaf_111_clk_local_centre (116.64, 869.94)
   FAIL  rtl          5 of 6 items passed, 2519 s
           fail registers: 384 of 16283 registers' next states differ from the RTL: u_ingest_east.ring_pointer[0][0], ...
   PASS  gatesim      24 of 24 items passed, 2554 s
   PASS  clocks       10 of 10 items passed, 2802 s
   PASS  sdc          20 of 20 items passed, 2806 s
   PASS  mutants      2 of 2 items passed, 4849 s

Setup passes at every corner (+13.1 ps at SS), and hold at SS (+17.9 ps).
The router's checker finds no marker, and the layout holds no open, short
or wire outside the die. The clock group (slew, skew at the port registers)
passes, and so does the gate-level bench on the final netlist.

Failing items
-------------

``slack``: hold at FF from the ingest inputs to the ingest skid registers,
-20.5 ps on 3,534 ends. The band's local clock roots were balanced to the
partitions' registers on the flow's extraction at SS, and sign-off reads
the trunk about 80 ps slower than the flow did, so at FF the band's
registers come ahead of the mean register arrival that the input budgets
count from. The flat run finds the same ends (``own_checks_routed``).

``electrical``: the hops between row stages run 200 to 475 um on M6 and M7
at the least width, with one sized-up driver and no repeater, because a
repeater would have to stand in the spine, which the row stages fill. The
far ends see up to 888 ps of slew against 320 ps. Each ``mac*_`` and other
port meets a register or a partition pin directly, with no buffer, because
the 6 um margins outside the partitions hold no rows.

``lvs``: 3,040 n-wells have no tap in the merged layout, all at x 257.7 um,
79.9 um from the east partitions' outer edge, in their bank channels. The
top has no cell there, and the partition's own run passes its well check,
so the mirrored copies of the partition's layout in the merge are the
first suspect.

``ir``: 3.04% on VDD and 3.65% on VSS against the top's 1%, worst in the
north band. The band's cells are fed over M5 straps and M1 and M2 rails
from M8, whose stacks there are thinned. The partitions drop 0.29% of their
own, so the two levels add to about 3.9% against 3%.

``rtl``: the next state of 384 register bits differs from the RTL, all of
them in entries 8 to 31 of the two ingest units' ``ring_pointer`` arrays, and
16 bits of ``next_offset``, which reads those arrays, are undecided. The
write index is row x 8 + venue with a 5-bit venue, so from a free start
state the RTL reaches each of those entries from more than one row, and
entries 0 to 7 from one only. The final netlist passes sign-off's ``equiv``
against the synthesized netlist and the gate-level bench. An equivalence
run of the final netlist against the RTL (1,500 s budget) ended
inconclusive, because without a named reset it paired 1,539 registers with
none, so no proof stands for these bits yet.

Not judged yet
--------------

The DRC group was still running (the deck had written 644 window files)
when this record was committed, so the run has no verdict line yet and no
DRC count for the top. The run has no ``--record`` row, since the top does not
pass.

Later findings
--------------

Three of the diagnoses above were wrong, as later runs showed. The untapped
wells lie in all eight partitions alike, and every one of them holds the
partition's own LVT taps, which sign-off does not count because the top
placed the RVT tap (run ``top_lvs_wells``). The ring pointer bits differ
because synthesis wraps a write index past the array's end into another
row where the RTL drops the write; the RTL now guards the index. The trunk
reads slower in sign-off because its extraction takes the tree's 0.16 um
wires at the layer's default width (run ``top_hops_ports``).
