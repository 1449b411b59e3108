make signoff from a clean checkout of 00bc105, the top finished at 05f217c
==========================================================================

``make signoff SIGNOFF_TOP_FLAGS=--record`` ran in a clean clone of commit
00bc105, with ``build`` linked to an empty folder, at the Makefile's
defaults (six layout threads, ``SIGNOFF_CORES=4``), beside the trials of
run ``closure_4``. It started at 14:13.

Partition
---------

The partition was built and signed off in 43 minutes (its layout in ten).
Its DEF is that of runs ``closure_2`` and ``make_signoff_3``, byte for byte
(``build/port/final.def`` 0857f68ddde6341f, first 16 hex digits of
sha256):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1889 s
   PASS  mutants      2 of 2 items passed, 1936 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS frp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's steps up to the ECO ran from 14:56 to 16:38. While the ECO ran,
commits c30c7f8 to 05f217c (the last slew stage of run ``closure_4``) and
5b80065 (a later change of the ECO's input margins) were pulled into the
clone; the ECO process had read its script at its start. The final step,
now opening the new stage's database, stopped, and ``make signoff`` ended
there. The top was then finished from that ECO's database with the
scripts of 05f217c and signed off:

.. code-block:: text

   make -o build/top/eco.odb route-top
   make -o build/top/eco.odb signoff-top SIGNOFF_TOP_FLAGS=--record

``-o build/top/eco.odb`` kept the ECO of commit 00bc105, which the pulled
5b80065 would have run again. The top's final DEF is that of trial a of run
``closure_4`` byte for byte (d829e878c58c4ef0). Its whole sign-off ran from
16:49 to 18:39:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 651 s
   PASS  electrical   13 of 13 items passed, 647 s
   PASS  lvs          7 of 7 items passed, 750 s
   PASS  routing      6 of 6 items passed, 1437 s
   PASS  ir           2 of 2 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 3768 s
   PASS  drc          3 of 3 items passed, 6565 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first SIGNOFF PASS. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS (func)
     - +26.3 ps
   * - Hold at SS, TT, FF (func)
     - +26.3, +12.6, +1.4 ps (FF: ``prefetch_tready`` into ``clockgate$_202``)
   * - Slew, worst pin at SS
     - 289.2 ps at ``rebuffer4335/A`` (limit 320 ps), no pin over
   * - Static IR drop
     - 1.358% VDD at ``u_port6``, 1.418% VSS (limit 1.5% each)
   * - DRC
     - 0 markers on the default windows (258 rules)
   * - LVS, routing
     - 0 shorts, 0 opens of 70,902 nets, 0 of 2,443 ports without a label
   * - Clock slew and port skew
     - 29.2 ps clock slew at TT; port skew 25.9 to 31.5 ps (limit 47.05 ps)
   * - Power in the workload run at TT
     - 619.3 mW
   * - Cell area
     - 12,493 um2

The figures that ``--record`` wrote into the clone's ``runs/signoff.csv``
were not committed: the top that this commit builds is trial b of run
``closure_4``, whose setup slack differs by more than the record's 2% of the
period, so ``signoff/pending`` keeps the ``frp_top:record`` row until a run
of that top records its own.

``make -k signoff-own`` then ran on this build (commit 05f217c's scripts):

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Flat timing over both levels, SS and FF, both modes
     - pass; all paths +23.9 ps setup at SS, +1.4 ps hold at FF; every
       neighbour pair met
   * - Clock, flow's extraction (``own-clock-flow``)
     - pass; insertion 563.7 ps SS, 399.3 ps FF; skew 60.9 and 55.4 ps;
       tap spread 20.9 and 18.4 ps
   * - Clock, sign-off's extraction (``own-clock``)
     - fails at SS on insertion, 675.7 ps (517.6 ps at FF); skew 71.0 ps,
       tap spread 13.1 ps; the ``tool:`` row ``top_insertion``
   * - Metrics
     - partition pass (hold buffers 8.05%); top fails: 18,703 hold
       buffers, 11.86% of its cell area (limit under 10%)
   * - Scan
     - pass; 2 chains shift 9,780 flops in the partition, 18 chains shift
       94,523 flops over both levels
   * - Reset
     - pass; 5 resets, 0 unknown control outputs in 6,803 cycles after
       reset
   * - Static IR over both levels (3% per rail)
     - pass; VDD 1.358% + 0.397% = 1.755%, VSS 1.418% + 0.493% = 1.911%

The top's hold buffers are the one miss: trial b of run ``closure_4``,
which this commit builds, brings them to 9.79%.

This was not one ``make signoff`` from a clean checkout: the top's last
steps ran from a second make call after a pull. The ``--release`` runs were
not started.
