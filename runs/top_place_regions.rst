Top placement: unit regions
===========================

The top was placed with the partitions as macros (abstract only, no timing
view), so every figure here leaves out the paths into and out of the
partitions. Slack is at the slow corner on placement estimates with an ideal
clock.

The first placement, timing-driven and without guidance, spread the ingest
units over 430 um and put the prefetch arbiter's output registers in the
south band, 600 um from their pins:

.. code-block:: text

   u_ingest_east.next_offset  u_ingest_east.queue_read    -180.2  distance 431 um
   prefetch_tdata             u_prefetch_arbiter.prefetch_tdata  -122.6  distance 604 um

Each unit's registers were then collected into a region: the ingest units
over their halves of the north band, the prefetch arbiter, config decoder and
time base at the head of the spine, and each row stage in the spine beside
its row. Only registers carry their unit's name in the flat netlist, so the
logic between them joins the unit that holds two thirds of the grouped cells
on its nets (14,600 cells in four passes).

Keeping the regions through legalization failed (``DPL-0036 ... 86116 sites
short``), because repair buffers join no region and the regions cover the
whole north band and spine. The regions now steer global placement only and
are removed before repair. Timing-driven global placement under the regions
left chains of 30 inverters in repair (slack -906.7 ps); wire-length global
placement does not. SLVT cells are held back from repair for the clock tree.

.. list-table:: Placement runs
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
   * - timing-driven, no regions
     - -180.2
     - -11,228
   * - regions through legalization
     - failed
     -
   * - regions for timing-driven global placement
     - -906.7
     - -39,122
   * - no regions, SLVT held back
     - -318.5
     - -87,308
   * - regions for wire-length global placement, SLVT held back
     - +45.2
     - 0
   * - the same from make, placed partition abstract, current RTL
     - +21.7
     - 0

The last run has these worst slacks by unit: ``u_ingest_east`` +21.7,
``u_prefetch_arbiter`` +31.5, ``u_ingest_west`` +38.5, ``u_config_decoder``
+110.1, time base +201.4, row stages +168.1 to +433.6, and outputs to the DMA
+350.5 to +383.2. The MAC outputs, request and ring paths are unconstrained
until the partition has a timing view.

.. list-table:: Room in the last run
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cell area (um2)
     - Use
   * - north band and margin
     - 10,750
     - 5,182
     - 48.2%
   * - spine
     - 9,696
     - 3,106
     - 32.0%
   * - south band
     - 2,918
     - 8
     - 0.3%
   * - row channels
     - 1,880 to 1,895 each
     - 5 to 12
     - under 1%

No cell lies outside the spine, bands and channels. The early sign-off run on
this placement passed its placement (taps), sdc, constrained and exceptions
checks. Hold was not judged, as the clock is ideal.
