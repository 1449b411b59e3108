Whole build and sign-off on the upright partition
=================================================

``make SIGNOFF_CORES=6 signoff`` was run in a fresh clone of commit 41bf4fa
with an empty build folder, at the Makefile's six layout threads. It took
157 minutes. The partition's detailed route repeated run ``port_upright``
round for round (31,742 markers in the first round, 0 at the end), so the
build repeats at a fixed thread count.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS frp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL frp_top (not signed off): 25 passed; failed: ir, drc, slack, electrical; open: record

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_port4/spine_data[508] 0.3344 ns (at most 0.3021)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.013027 ns (at least 0), g_row[0].u_east_stage.request_lines[5]$_DFF_P_/QN
             to u_prefetch_arbiter.queue[4][107]$_DFFE_PP_/D; 165 of 39695 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.3567 % (at most 1), 30.5 mV at u_port6 (261.786, 328.296)
           fail drop/VSS: 4.3473 % (at most 1), 30.4 mV at u_port7 (261.402, 114.113)
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 654 of 'Min. horizontal spacing between M4 : 40nm' at (239.47, 652.57) in frp_top, ...

The partition's DRC also passed with ``--seed 2`` and ``--seed 3`` (68
windows each). In the top's DRC the 2,383 ``M4.W.2`` markers of the turned
banks are gone. The 654 ``M4.S.2`` markers all stand at a bank's pin edge
inside a partition (local x 16.7, 36.7, 70.1 and 98.2 um), where the top's
GDS draws the bank from its LEF and the router's M4 pin access comes closer
than 40 nm to the bank's M4 supply stripes, which start 24 nm from the pin
edge. The partition's own run takes the bank as a black box.

The drop fails at one node of each partition. Sign-off's analysis feeds a
partition's whole current, about 96 mA, into its M5 straps along one row at
the partition's middle, between two M8 crossings, and the straps then carry
2.4 mA each over 1.5 um of 0.12 um M5 to the nearest stack. The partition's
own run, with the same current on its full straps, reads 0.57%. The top's
own cells read 1.15% on VDD and 1.12% on VSS against their 1% share. The
hold misses are the band's branch in sign-off's extraction, 72 ps after the
first row's tap at FF, more than the queue's extra 10 ps of repair margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS, func
     - +70.2 ps
     - +14.8 ps
   * - Hold at FF
     - +8.0 ps
     - -13.0 ps (165 endpoints)
   * - Static drop
     - 0.57%
     - 4.36% VDD, 4.35% VSS
   * - Cells after synthesis
     - 33,002
     - 37,002 (300,983 over both levels)
   * - SLVT share, hold buffers
     - 7.99%, 6.44%
     - 9.36%, 7.46%
   * - Router violations
     - 0
     - 0

Own checks
----------

Flat timing over both levels: setup +24.2 ps and hold +20.1 ps at SS, hold
-13.0 ps at FF on 820 endpoints (the same queue paths). The clock script
with sign-off's extraction reads 724.0 ps of insertion at SS and 552.0 ps at
FF, skew 67.9 ps and tap spread 4.5 ps; with the flow's extraction
(``make CHECKS=build/checks_flow OWN_VIEWS=flow own-clock``) 621.5 ps at SS
and 433.0 ps at FF, skew 58.5 and 54.6 ps, tap spread 7.8 and 8.4 ps. Scan
shifts 94,523 flops through all 18 chains, the four-state reset case has no
unknown control output in 6,803 cycles, and the SLVT and hold-buffer
metrics pass. The drop over both levels is 4.93% and 4.86% against 3%.
