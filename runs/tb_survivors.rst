Testbench, mutant survivors of the top
======================================

The function checks of the top (``signoff run signoff/frp_top.toml --only
lock,design,bench,mutants -j 2``) were run on commit a702c3c before any
change. Three mutants survived, the same three as in every earlier draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1384 s
           note: survivor 4 (all): rtl/frp_streamer.sv:154: '!queue_valid[QUEUE-1] && !arrive_valid' inverted, in the logic of u_port3.u_release.u_pacer.release_ready
           note: survivor 26 (all): rtl/frp_rescale.sv:97: u_port4.u_release.u_rescale.reduced[118] stuck at 0 in 'b & c', in the logic of u_port4.u_release.u_rescale.final_carry (Yosys's $and, pin A, bit 54 of 63)
           note: survivor 104 (control): rtl/frp_ring_node.sv:183: u_port2.u_ring_node.request_count[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 32)

Release queue
-------------

Mutant 4 lets the streamer hold two released packets instead of three. The
beats leave at the same times, so only ``RELEASED`` and ``LATE`` move, and
the interface said only that the streamer must have room for another
packet. The interface now gives the queue of three, the 19 beats read
ahead of the MAC pins, and the count that ``RELEASED`` reaches behind a
stalled MAC port. The model computes that count from the records in
release order and judges ``RELEASED`` exactly once it has settled. The
``pause`` run ends with every port's MAC port stalled from the start of
replay, with packet sizes chosen to end the read-ahead inside a packet, on
a packet boundary and among mixed sizes:

.. list-table::
   :header-rows: 1

   * - Port
     - Packets
     - Released, RTL
     - Released, mutant 4
   * - 0
     - 64 bytes
     - 7
     - 6
   * - 1
     - 1,518 bytes
     - 3
     - 2
   * - 2
     - 304 bytes (19 beats)
     - 4
     - 3
   * - 3
     - 320 bytes
     - 3
     - 2
   * - 4
     - 288 bytes
     - 4
     - 3
   * - 5
     - 96 bytes
     - 6
     - 5
   * - 6
     - 200, 60 and 1,000 bytes in turn
     - 5
     - 4
   * - 7
     - 60 bytes
     - 7
     - 6

The mutant, applied by hand to a copy of the RTL, fails the run on every
port:

.. code-block:: text

   ERROR cycle 13255: target 0 RELEASED (08): read 00000056, expected 00000057 under mask ffffffff
   BENCH FAIL test pause, 8 errors

MAC outputs while tvalid is low
-------------------------------

The interface now says that ``tdata``, ``tkeep`` and ``tlast`` hold the last
beat while ``tvalid`` is low, and that a reset clears ``tkeep`` and ``tlast``
to 0 and leaves ``tdata``. The model checks this in every judged cycle of
every run. The earlier check compared ``tkeep`` and ``tlast`` after each
reset with their values in the first reset, which a ``tlast`` reset value of
1 passed. With that change made by hand, the ``config`` run now fails in
its first judged cycle:

.. code-block:: text

   ERROR cycle 9: mac0: tkeep 0000 and tlast 1 in reset, expected 0

Rescale at the ends of its ranges
---------------------------------

The ``due`` run now ends with a round at ratios 0x0001, 0x00FF, 0x0100,
0x0101, 0x7FFF, 0x8000, 0xFFFE and 0xFFFF, with timestamps and origins at 0
and 2^48 - 1. Records below their origin must leave at once and records
due within the run on time. Records whose products lie at 2^55, just below
2^56 and at 2^56 must stay, and they leave on time once their origins are
moved up to them. That round found a fault in the model, which kept bits
55:8 of the product instead of saturating the due time as the interface
and the rescale unit do. With the old model the round fails:

.. code-block:: text

   ERROR cycle 41036: port 2: venue 7 (due 0) released before venue 6 (due 0, landed 39547)

It also fails a rescale unit whose saturation is stuck at 0, where the
record at a product of 2^56 leaves at once.

Mutant 26 drops the term ``reduced[1][54] & reduced[2][54]`` from the last
carry row. It passes the new round, as it must if it is equivalent. A Z3
4.13.3 query over every 48-bit difference and 16-bit ratio, written from
the RTL's carry-save tree, found no input for which the due time changes
(unsat in a few seconds), and no input below a product of 2^57 for which
the product itself changes. The same query with the term dropped at bit 30
or 47 is satisfiable, so it can find a difference where there is one. At
bits 53 to 55 it finds none. No input reaches this mutant, and it stays a
survivor only because sign-off's own proof does not finish in its minute.

Mutant 104 holds bit 23 of the ``REQUESTS`` counter of port 2 at 0. It needs
2^23 data requests of one port, and the prefetch stream carries at most one
message a cycle, so at least 8.4 million cycles. The bench runs at about
18,000 cycles a second (``workload``: 12,687 cycles in 0.71 s), so that takes
about 470 s against the 40 s that all runs share. No run reaches it.

Result
------

The same checks with these tests in (``make function-top
SIGNOFF_CORES=3`` and ``make function-port SIGNOFF_CORES=3``):

.. list-table::
   :header-rows: 1

   * - Level, draw
     - a702c3c
     - With these tests
   * - Top, all
     - 28 of 30, 1 equivalent
     - 29 of 30, 1 equivalent
   * - Top, control
     - 19 of 20
     - 19 of 20
   * - Partition, all
     - 30 of 30, 1 set aside
     - 30 of 30, 1 set aside
   * - Partition, control
     - 20 of 20
     - 20 of 20

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 924 s
           note: survivor 26 (all): rtl/frp_rescale.sv:97: u_port4.u_release.u_rescale.reduced[118] stuck at 0 in 'b & c', in the logic of u_port4.u_release.u_rescale.final_carry (Yosys's $and, pin A, bit 54 of 63)
           note: survivor 104 (control): rtl/frp_ring_node.sv:183: u_port2.u_ring_node.request_count[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 32)

Mutant 4 is now caught by ``test=pause``. The four-state reset check
(``make own-reset``) still passes with the new MAC output check:

.. code-block:: text

   reset_watch: 5 resets, 6803 cycles after reset, 0 with an unknown control output, 0 of them with valid high

Another draw
------------

The same checks with ``--seed 2`` gave 26 of 30 and 18 of 20 before the
``bad_records`` run carried records longer than 2,047 bytes, and 27 of 30
and 18 of 20 after (mutant 6 now caught by ``test=bad_records``). Five
survivors of that draw are open:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - 12, ``frp_earliest.sv:46``, bit 43 of a tree entry's due time lost
     - Only a due time with bit 43 set and every higher bit clear leaves
       early under it, and no run places such a record on that venue. A
       round with a single high due bit per venue and bit would catch it.
   * - 14, ``frp_pacer.sv:131``, bit 17 of the full bucket stuck at 1
     - The disabled bucket then holds 512 bytes over its depth for the
       cycle after it is enabled again. No run checks the releases of the
       single-cycle bucket toggles on port 6 against the depth.
   * - 27, ``frp_ingest.sv:309``, lane 1 of the east stream taken for a
       marker
     - An invalid header in lane 1 of the east stream would then not count
       in ``DROP_EAST``. The invalid types of ``bad_records`` do not land
       in that lane.
   * - 99, ``frp_streamer.sv:386``, first-beat hold of 7 cycles instead of 3
     - Equivalent under the interface, which allows 40 cycles to a first
       beat.
   * - 108, ``frp_request.sv:84``, every request waits for 96 free lines
     - The interface says a request is sent only with at least 32 free
       lines, and sets no time by which such a venue must ask.

The Z3 query is not part of the repository. Coverage and the gate-level
runs were not repeated with these tests.
