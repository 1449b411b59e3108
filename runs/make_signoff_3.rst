make signoff from a clean checkout of 20ee973
=============================================

``make signoff`` ran in a clean clone of commit 20ee973, with ``build``
linked to an empty folder, at the Makefile's defaults (six layout threads,
``SIGNOFF_CORES=4``), beside the runs of ``closure_2`` on the same machine.
It started at 09:27 and had reached the top's sign-off at 12:05.

Reproduction
------------

The clean build reproduces the layouts of run ``closure_2``:

.. code-block:: text

   0857f68ddde6341f  build/port/final.def        (both builds)
   fa8cbab2968bf282  build/port/views/fast.lib   (both builds)
   8bd04d3c8e017df7  build/top/final.def         (both builds)

(first 16 hex digits of sha256). The two top GDS files differ in their
bytes, since the GDS header carries the time of writing.

Partition
---------

.. code-block:: text

   SIGNOFF PASS frp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/frp_port.toml --release -j 4 --out
build/signoff/release_port`` then ran in the same checkout, in 34 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2032 s
   PASS  mutants      2 of 2 items passed, 2057 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS frp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's sign-off printed the same failing groups as run ``closure_2``,
with the same figures: slack (setup -2.5 ps at SS, hold -18.9 ps at FF on
the ingest inputs) and the stale pending rows of slew. Its DRC group and
the own checks had not ended when these results were written down; the
DEF is the one that ``closure_2`` signed off, whose DRC passed. The
``--release`` run of the top was not started, because the top does not
pass.
