Top, earlier aim for the top's clock roots (trial, not kept)
============================================================

The layout of run ``make_signoff`` misses the insertion limit by 0.6 ps at
SS with the flow's extraction, at a north band register. The H-tree aims the
top's seven clock roots 15 ps ahead of the partitions' registers
(``routing_share`` in ``flow/frp_top/htree.tcl``). This trial aimed them
25 ps ahead and rebuilt the top from its floorplan against the partition of
that run, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``make_signoff``, 15 ps
     - This trial, 25 ps
   * - Latest top register, flow's report
     - 595.6 ps
     - 567.5 ps
   * - Insertion to any register, flow's extraction
     - 595.6 ps
     - 594.3 ps, now in ``u_port1``
   * - Tap spread, flow's extraction
     - 13.7 ps
     - 10.6 ps
   * - Setup, sign-off's ``--only slack``
     - +18.4 ps
     - -7.4 ps, 3 endpoints

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 233 s
           fail setup/func/SS: -0.007439 ns (at least 0), ingest_east_tdata[259] to u_ingest_east.buffer_data[0][259]$_DFFE_PP_/D; 3 of 39695 endpoints miss, by 0.009153 ns in all

An earlier clock at the ingest registers takes the same time from their
375 ps input budget, so the aim cannot move without breaking the ports.
The change was not kept.

The margin went instead at the partition taps. At the tree's own stage the
eight taps lie within 0.2 ps in both layouts, and after routing and the
ECO those of ``u_port1`` and ``u_port5`` arrive about 10 ps after the
others (336.0 against 322.3 to 323.7 ps late in ``make_signoff``), which
the layout of commit ea209f1 did not show (318.9 to 322.5 ps). The latest
partition register then sits at the limit. The next step is to find what
loads or lengthens the two row-1 tap nets after the tree is built.
