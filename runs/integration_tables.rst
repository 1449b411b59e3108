Integration tables from the closure_1 build
===========================================

The measured tables of ``doc/integration.rst`` came from the turned-bank
layout of run ``make_signoff``. They are now written by ``make
integration-tables`` into ``doc/integration_tables.rst``, which the notes
include, and this run wrote them from a copy of the build of run
``closure_1``. Nothing in its layouts was rebuilt, and no layout stage or
sign-off ran.

Own checks added to the build
-----------------------------

The four flat boundary sessions of ``make budgets`` (``func`` and ``shift``
at SS and FF, ``THREADS=4``, one after the other) ran on sign-off's
netlists and parasitics. Each finds 9,788 clock pins in every partition,
and no interface has a negative slack:

.. code-block:: text

   boundary: u_port0 tap 433.2 / 383.2 ps, 9788 registers at a mean of 681.5 / 595.6 ps, late / early
   boundary: 0 interfaces with a negative slack in func at SS
   boundary: 0 interfaces with a negative slack in func at FF
   boundary: 0 interfaces with a negative slack in shift at SS
   boundary: 0 interfaces with a negative slack in shift at FF

``make budgets HANDOFF_RUN=closure_1`` then passed, and printed the same
tables before and after its readers were made usable by the new script.

``make handoff`` could not be used on the copy, because make finds the RTL
and scripts newer than its layouts and would rebuild the top from
synthesis. ``scripts/handoff.py`` was run by itself instead, with its
output in a folder outside the build, and the tables were written with
``HANDOFF`` pointing there:

.. code-block:: text

   handoff: 31 views found
   handoff: 11 views compared with the files that sign-off read
   handoff: frp_port netlist has 9780 scan flops
   handoff: frp_top netlist has 16283 scan flops
   handoff: MANIFEST lists 32 files, 1519974768 bytes
   handoff: PASS

Tables
------

.. code-block:: text

   make integration-tables BUILD=<copy of the closure_1 build> HANDOFF=<that folder> \
     HANDOFF_RUN=closure_1 HANDOFF_COMMIT=4600f8e

wrote the 12 tables in about 12 s. ``make integration-tables-bad`` failed on the
FF clock check removed from a linked copy of the build and on chain 5
removed from the scan verdict, and wrote no tables in either case:

.. code-block:: text

   tables: FAIL, cannot read .../tables_bad/build/checks/clock/func_FF.log (make own-clock writes it): No such file or directory
   tables: FAIL, .../tables_bad/build/checks/scan_top/verdict.log lists 17 chains of 18

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff`` (turned banks)
     - ``closure_1``
   * - Mean arrival at the 3,548 port registers, SS
     - 625.1 ps
     - 651.1 ps
   * - Latest register, SS, sign-off's extraction
     - 690.1 ps
     - 729.7 ps
   * - Least hold slack at the partition pins, FF
     - 6.2 ps (MAC ready)
     - 5.3 ps (request out, ``u_port1``)
   * - Spine data after the partition registers' clock, SS
     - up to 340.8 ps
     - up to 468.0 ps (budget 300 ps)
   * - Partition chains
     - 4,883 inverted and 4,882 true
     - 4,890, all true
   * - Top chains
     - 8,189 inverted and 8,094 true
     - 8,236 true and 8,047 inverted

Findings
--------

``build/top/check_scan.log`` and ``check_supply_pins.log`` of the copy are
older than the top's floorplan of this build, so ``make check-top`` was not
run again on its final layout. The old log gives the top chains 8,219 and 8,064
flops, where the chain check and the scan shift on the final netlist both
give 8,236 and 8,047. The tables read the chain check that
``make integration-tables`` runs on sign-off's netlist.

The top spends up to 468.0 ps of the spine's 300 ps budget at ``u_port0``
and ``u_port4``, against 340.8 ps on the turned-bank layout. The spine
paths still close in the flat run, with 117.8 ps of setup slack at least.

Neither final DEF holds a shape on the Pad layer, so the layer table leaves
it to the chip. The earlier notes said that the block uses every routing
layer. The GDS was not read for it.

Not run: the own clock check at TT (the own checks run at SS and FF), and
``make handoff`` itself on this build.
