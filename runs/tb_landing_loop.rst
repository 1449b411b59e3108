Testbench, a record landing as its venue wins
=============================================

A port makes one decision every four cycles, and the refill of the winning
venue's leaf is part of those four cycles. In the RTL of commit 4697d70 a
record that reaches the winning venue a few cycles before its head is
released holds the port's next decision by up to nine cycles, so the next
head leaves after its due time and counts in ``LATE``. The RTL of commit
a9b972f keeps the next decision four cycles after the release. The new run
lands a record in that window.

The run
-------

The new run ``landing_loop`` sets ``RATIO`` to 0x0100 on every port, with
origins 0, no pacing limit and ``tready`` high, so the due time of a record
is its timestamp. Ports 0 and 1 each get three 64-byte records while
stopped: A on venue 0 and C and D on venue 1, due 1,036 and 1,040. Port
0's A is written last, and the grant that its venue asks for after A's
grant is held at the west DMA. Once ``STATUS`` reads the refill done, the
bench starts replay and answers the held grant with record B of venue 0
(64 bytes, due 6,032, ``end_of_grant`` set), so that its header lane is
taken on ``ingest_west`` at a chosen edge after S. Port 1 gets no B and is
the control.

The held grant must be the one that follows A's. After an empty grant a
venue asks again only for a whole ring of free lines, which a ring of 96
lines (21 venues) holding A never has. A first form of the run held venue
0's next grant after the refill, and at 21 venues that grant was not asked
for in two rounds. The bench check caught it:

.. code-block:: text

   ERROR cycle 15672: landing_loop: A due 1034, B at S + 1031: bench: venue 0 of port 0 is not at the head of the west grants
   ERROR cycle 22025: landing_loop: A due 1034, B at S + 1031: bench: B's header taken at S + 1193, expected S + 1031

Every round must release A, C and D (and B on port 0) in that order, and on
``mac0`` and ``mac1`` C's first beat must be taken at the edge after A's
last. ``LATE`` of ports 0 and 1 is read after each round. A round in which
B's header is not taken at its edge fails as a bench fault, so the run
cannot test another timing without saying so.

.. list-table:: Rounds
   :header-rows: 1

   * - Round
     - A due
     - B's header taken
     - ``LATE`` growth expected on ports 0 and 1
   * - 1
     - 1,032
     - S + 1,031
     - 0
   * - 2 to 4
     - 1,033 to 1,035
     - S + 1,031
     - 2
   * - 5
     - 1,032
     - S + 1,030
     - 0

In rounds 2 to 4, C and D can leave only four cycles after the packet
before them, which is after their due times, so ``LATE`` grows by exactly 2
on both ports with any RTL. Port 1, which gets no B, shows the same growth.

The bench starts replay by driving ``replay_start`` after the falling edge,
as it drives every other input. S is the next edge, and the run counts all
edges from there. ``pulse_start()`` drives it at the edge itself, which the
simulator runs as a blocking assignment, but both drives gave the same
first beats in this run.

Results
-------

The figures are the edges from A's last beat to C's first beat on
``mac0`` and the growth of ``LATE`` on ports 0 and 1. ``mac1`` took C at
the edge after A's last in every round on both RTLs.

.. list-table::
   :header-rows: 1

   * - Round
     - 4697d70, ``mac0``
     - 4697d70, ``LATE``
     - a9b972f, ``mac0``
     - a9b972f, ``LATE``
   * - 1 (1,032, S + 1,031)
     - 1
     - 0, 0
     - 1
     - 0, 0
   * - 2 (1,033, S + 1,031)
     - 10
     - 2, 2
     - 1
     - 2, 2
   * - 3 (1,034, S + 1,031)
     - 9
     - 2, 2
     - 1
     - 2, 2
   * - 4 (1,035, S + 1,031)
     - 5
     - 2, 2
     - 1
     - 2, 2
   * - 5 (1,032, S + 1,030)
     - 10
     - 2, 0
     - 1
     - 0, 0

On 4697d70 the run fails with five errors:

.. code-block:: text

   ERROR cycle 13224: landing_loop: A due 1033, B at S + 1031: mac0 C's first beat taken 10 edges after A's last and 13 after A's first, expected 1 after A's last
   [13224] landing_loop: A due 1033, B at S + 1031: mac1 A beats S + 1050 to S + 1053, C from S + 1054, D from S + 1058
   ERROR cycle 19854: landing_loop: A due 1034, B at S + 1031: mac0 C's first beat taken 9 edges after A's last and 12 after A's first, expected 1 after A's last
   ERROR cycle 26488: landing_loop: A due 1035, B at S + 1031: mac0 C's first beat taken 5 edges after A's last and 8 after A's first, expected 1 after A's last
   ERROR cycle 33118: landing_loop: A due 1032, B at S + 1030: mac0 C's first beat taken 10 edges after A's last and 13 after A's first, expected 1 after A's last
   ERROR cycle 33142: landing_loop: A due 1032, B at S + 1030: port 0 LATE reads 8, expected 6
   [33142] landing_loop: A due 1032, B at S + 1030: port 1 LATE reads 6
   BENCH FAIL test landing_loop, 5 errors

On a9b972f it passes:

.. code-block:: text

   [6597] landing_loop: A due 1032, B at S + 1031: mac0 A beats S + 1049 to S + 1052, C from S + 1053, D from S + 1057
   [6621] landing_loop: A due 1032, B at S + 1031: port 0 LATE reads 0
   [33118] landing_loop: A due 1032, B at S + 1030: mac0 A beats S + 1049 to S + 1052, C from S + 1053, D from S + 1057
   [33142] landing_loop: A due 1032, B at S + 1030: port 0 LATE reads 6
   BENCH PASS

Note that round 1 alone passes on 4697d70 as well. In this bench's count
of edges the old RTL loses the decision only where B's header is taken at
most two edges before A's due time, so at S + 1,031 it needs A due 1,033 or
later. Round 5 takes B one edge earlier and gives, with A due 1,032, the
failure that was expected of round 1: C's first beat 13 cycles after A's
first (C released at 1,045, D at 1,049) and ``LATE`` 2 on port 0 only. With
A due 1,035, C follows A's first beat by 8 cycles, not 7.

Runs
----

The bench was built at 8 venues from each tree with the commands of
``scripts/bench_venues.sh``, from a copy of the script that writes into its
own build folder. The bench of 4697d70 is that commit's tree with the new
``tb/frp_tb.sv`` copied in. The a9b972f runs were built from the working
tree just before that commit, whose RTL differs from 4697d70 exactly as the
commit does.

.. list-table::
   :header-rows: 1

   * - Tree
     - Venues
     - Plusargs
     - Result
     - Time
   * - 4697d70
     - 8
     - ``+test=landing_loop``
     - ``BENCH FAIL``, 5 errors, 33,000 cycles
     - 3.5 s
   * - a9b972f
     - 8
     - ``+test=landing_loop``
     - ``BENCH PASS``, 33,320 cycles
     - 2.9 s
   * - a9b972f
     - 8
     - ``+test=release_order``
     - ``BENCH PASS``
     - 1.9 s
   * - a9b972f
     - 8
     - ``+test=refill_order``
     - ``BENCH PASS``
     - 3.2 s
   * - a9b972f
     - 8
     - ``+test=overtake,release_order,landing_loop``
     - ``BENCH PASS``, 59,842 cycles
     - 5.4 s
   * - a9b972f
     - 21
     - ``+test=landing_loop``
     - ``BENCH PASS``, 34,285 cycles
     - 4.5 s

At 21 venues every round gives the same first beats as at 8. A build took
7 to 11 minutes with four threads, two builds at a time. The commands
were::

   scripts/bench_venues.sh 8 +test=landing_loop +test=release_order +test=refill_order
   scripts/bench_venues.sh 21 +test=landing_loop
   scripts/bench_venues.sh 8 +test=landing_loop      # in the tree of 4697d70
   build/bench_ll_8/obj/Vfrp_tb +test=overtake,release_order,landing_loop +period_ns=0.941

Not run
-------

The sign-off's bench and mutant checks of either level were not run with
the new group, nor any other seed or the gate-level netlist. The other
runs of ``make bench-venues`` were not run at 21 venues with this bench.
