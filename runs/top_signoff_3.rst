Top sign-off, third whole run
=============================

The top was rebuilt from its synthesis with the new grid of run
``top_ir_channels`` and the ECO of run ``top_midway`` (scripts at commit
f0e7392), against the partition of run ``top_signoff_2``, and judged by
``signoff run signoff/frp_top.toml -j 8``.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 263 s
           fail slew/func/SS: 1 pins over; worst hop_midway48615/A 0.5649 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 273 s
   PASS  rtl          6 of 6 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 731 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 2227 s
   OPEN  drc          3 of 5 items passed, 3518 s
           fail rule/M4.W.2: 2443 of 'Max. vertical width of M4 : 480nm' at (6.10, 530.60) in frp_top, ...
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (187.10, 412.26) in frp_top, ...
   SIGNOFF FAIL frp_top (not signed off): 27 passed; failed: electrical; open: drc, record

Setup is +13.8 ps and hold +6.7 ps at the worst corner. The drop is 0.766%
on VDD and 0.761% on VSS, and with the partition's it adds to 1.053% and
1.037% against 3% (``scripts/ir_share.py``). The one slew pin is the input of a midway
repeater in the top row's stage strip, reached from the repeater before it,
51 um away, over 379 um of wire. The two DRC rules are those of run
``top_signoff_2``, inside the partitions.

Layout of commit ea209f1
------------------------

The ECO at commit ea209f1 routes such a detour again instead of splitting
it, counts what its rounds leave, and gives the config decoder's ring
responses the band's hold margin. It was run again on the same routed
database (rounds of 365, 44, 17 and 0 nets) and judged first by the quick
groups, ``--only slack,electrical,parasitics``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 366 s
           fail pending/slew/*: nothing fails under the pending row frp_top:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  slack        36 of 36 items passed, 370 s
   figures: period_ns=0.941 setup_slack_ns=0.010108 hold_slack_ns=0.00292

No pin is over the slew limit at any corner, and the row has gone from the
pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_2`` (724a156)
     - This run (f0e7392)
     - ea209f1
   * - Setup, hold at the worst corner (ps)
     - +7.6, +3.1
     - +13.8, +6.7
     - +10.1, +2.9
   * - Slew over 320 ps at SS
     - 306 pins
     - 1 pin
     - 0
   * - Static drop VDD, VSS
     - 2.01%, 1.96%
     - 0.77%, 0.76%
     - 0.77%, 0.76%
   * - Hold buffers, share of the top's cell area
     - 11.8%
     - 7.8%
     - 7.2%
   * - Cell area, power
     - 11,790 um2, 594 mW
     - 11,348 um2, 593 mW
     - 11,280 um2 (own metrics), power not yet reported

The whole run of this layout (``signoff run signoff/frp_top.toml -j 6``)
was then started. When this record was first committed it had passed every
group up to ``sdc``, and its ``mutants`` and ``drc`` groups were still
running:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 401 s
   PASS  rtl          6 of 6 items passed, 625 s
   PASS  electrical   13 of 13 items passed, 750 s
   PASS  slack        36 of 36 items passed, 753 s
   PASS  lvs          7 of 7 items passed, 773 s
   PASS  routing      6 of 6 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  gatesim      24 of 24 items passed, 1367 s
   PASS  clocks       10 of 10 items passed, 2225 s
   PASS  sdc          20 of 20 items passed, 2232 s

Its drop, read from the run's voltage files, is 5.36 mV (0.766%) on VDD at
a pin node of ``u_port7`` and 5.33 mV (0.761%) on VSS in the band, the
points of the run on commit f0e7392.

That run was stopped with the session. It was run again in whole on the
same layout, with the same command, and ended OPEN. Its DRC items are the
two rows then pending, the ``M4.W.2`` fault of the command tried again:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2984 s
   OPEN  drc          3 of 5 items passed, 4548 s
           fail rule/M4.W.2: 2468 of 'Max. vertical width of M4 : 480nm' at (6.10, 530.60) in frp_top, ...
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (187.10, 412.26) in frp_top, ...
   SIGNOFF OPEN frp_top (not signed off): 28 passed; open: drc, record; not applicable: frozen, antenna, rebuilt, faults

Setup +10.1 ps, hold +2.9 ps, drop 0.766% on VDD, mutants 28 of 30 (one
more proved equivalent) and 19 of 20. The ``V0.M1.AUX.3`` markers are
mended in the partition by run ``port_pin_arms``.
