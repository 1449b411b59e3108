Whole build and sign-off from a clean checkout
==============================================

``make THREADS=8 SIGNOFF_CORES=6 signoff`` was run in a fresh clone of
commit 676ebdc with an empty build folder. It synthesized and laid out the
partition, ran its whole sign-off, built the top against the partition's
routed views, ran the top's whole sign-off and then the own checks. It took
137 minutes: 3 for the partition to its views, 20 for the partition's
sign-off, 28 for the top from synthesis to its GDS, 83 for the top's
sign-off and 3 for the own checks up to the first failing one.

A first attempt at commit eee3f03 built the top against the abstract of the
placed partition and without its timing views, because the calling make
had exported its own choice of view, made before the partition existed.
Commit 676ebdc has each make choose again. In the run at 676ebdc the own
checks stopped at the first failing one (the insertion delay), so the rest
were run in the same build folder by ``make -k signoff-own``, which
``make signoff`` now calls itself (commit 7516cfe).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS frp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  slack        36 of 36 items passed, 511 s
   PASS  lvs          7 of 7 items passed, 773 s
   PASS  ir           2 of 2 items passed, 1417 s
   PASS  clocks       10 of 10 items passed, 2222 s
   PASS  mutants      2 of 2 items passed, 2956 s
   FAIL  drc          3 of 5 items passed, 4972 s
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row frp_top:drc:rule/V0.M1.AUX.3: remove the row
           fail rule/M4.W.2: 2383 of 'Max. vertical width of M4 : 480nm' at (6.10, 530.60) in frp_top, ...
           note: the deck ran on 644 of the die's 3220 windows; --seed draws others
   SIGNOFF FAIL frp_top (not signed off): 28 passed; failed: drc; open: record; not applicable: frozen, antenna, rebuilt, faults

The top's ``V0.M1.AUX.3`` markers are gone with the partition's new ECO step
(run ``port_pin_arms``), and the only failure is the pending row that still
named them, since removed. ``M4.W.2`` is the fault of the command listed in
``signoff/pending``. With that row gone, the one failing DRC rule is the
listed fault of the command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS, func
     - +18.4 ps
     - +18.4 ps
   * - Hold, worst corner (FF)
     - +1.2 ps
     - +3.7 ps
   * - Static drop VDD, VSS
     - 0.287%, 0.276%
     - 0.828%, 0.773%
   * - Slew, capacitance
     - no pin over
     - no pin over (worst slew 264.7 ps against 266.6 ps at SS)
   * - Cells after synthesis
     - 31,669
     - 37,002 (290,319 over both levels)
   * - Power (typical, workload)
     - 
     - 593.5 mW, 518.6 mW of it in the SRAMs
   * - DRC, router
     - 0 markers; 0 router violations
     - 2,383 ``M4.W.2`` markers on 644 of 3,220 windows; 0 router violations

Own checks
----------

All read sign-off's netlists and parasitics (``OWN_VIEWS=signoff``), with
the partitions by instance path.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing per neighbor pair, func and shift, SS and FF
     - PASS, setup +16.7 ps at SS, hold +21.2 ps at SS and +3.8 ps at FF
   * - Insertion delay, SS / FF
     - FAIL at SS: 690.1 / 517.8 ps (limit 595 ps)
   * - Skew, SS / FF
     - 52.5 / 46.9 ps (limit 100 ps)
   * - Tap spread, SS / FF
     - 14.2 / 13.3 ps (limit 25 ps)
   * - SLVT share, partition / top
     - 6.11% / 9.14%
   * - Hold buffers, partition / top
     - 5.41% / 6.86% of cell area
   * - Channels
     - spine 11.928 um, rows 5.958 to 6.006 um
   * - IR drop of both levels
     - VDD 1.115%, VSS 1.049% (limit 3%)
   * - Scan shift
     - PASS, 2 chains and 9,765 flops in the partition, 18 chains and 94,403 flops at the top
   * - Four-state reset
     - PASS, 5 resets, 6,803 cycles, no unknown control output

With the flow's extraction (``make CHECKS=build/checks_flow OWN_VIEWS=flow
own-clock``) the insertion delay is 595.6 ps at SS, 0.6 ps over, and
408.8 ps at FF. The layout of commit ea209f1 read 587.5 ps there. The two
tops come from the same scripts. This one was placed against the views of
the rerouted partition, and its tap arrivals came out less even (13.7 ps
late against 3.6 ps), with ``u_port1`` and ``u_port5`` about 14 ps behind
the others:

.. code-block:: text

   clock: u_port1/clk 298.8 to 336.0 ps, early to late
   clock: u_port4/clk 286.9 to 322.4 ps, early to late
   clock: partition pins within 12.0 ps early and 13.7 ps late
   clock: 16283 top registers from 515.8 to 557.9 ps, mean 540.9 ps
   clock: latest late arrival at a top register 595.6 ps

The latest register is in the north band (``u_ingest_east``), on a root
that the H-tree aims 15 ps ahead of the partitions' registers. The margin
to 595 ps was 7.5 ps on the earlier layout and is gone on this one, so the
target is listed as missed (``top_insertion``). Sign-off's extraction of
the trunk adds about 95 ps on top of that, which is the fault of the
command already listed.

Not checked in this run: the partition's DRC outside its 68 sampled
windows (five more draws passed, run ``port_pin_arms``), and the top's
outside its 644.
