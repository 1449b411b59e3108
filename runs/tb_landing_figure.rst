Testbench, the landing figure
=============================

The interface specification gives a port's release loop a fixed landing
figure. A record takes part in every decision made 22 or more cycles after
the edge at which its header lane is taken on its ingest stream, whether it
lands in a venue with no head or behind a head that is being released. This
holds where its lanes come in two beats back to back and its header read
finds its bank free. The new run ``landing_figure`` measures that figure on
every port and checks that 22 is both a bound and reached.

The run
-------

Every port has ``RATIO`` 0x0100 and origins 0, so a record's due time is
its timestamp. No pacing limit is set and ``tready`` is high. Unlike the
rest of the bench, the run reads two signals inside each port, ``decision``
and ``root_venue`` of ``u_release`` (instances ``u_port0`` to ``u_port7``).
A decision is counted at the edge at which ``decision`` is sampled high.
Each record is 64 bytes (five lanes), and the DMA model's beat plan splits
its lanes into beats of 1 and 4, 2 and 3, 3 and 2 or 4 and 1 lanes. The
bench checks from the ingest handshakes that the record's lanes came in
exactly those two beats at consecutive edges, header in lane 0, and fails
the case as a bench fault if not.

The run is compiled only where ``FRP_INTERNAL_WATCH`` is defined, which
``scripts/bench_venues.sh`` does. The sign-off's gate-level and mutant
builds have no ``u_release`` to read, and an earlier form of the bench that
always compiled the watch failed to build there, so the sign-off's bench
list leaves the run out and ``make bench-venues`` runs it at 21 venues.

In the first part replay runs and every venue is empty. For each port, two
venues and all four splits, the venue's next grant is held at the head of
its half until the stream is idle. The grant is then answered with one
record due long ago (timestamps 1 to 64), and the figure is the edges from
its header lane to the first decision for its venue. That must be the
port's only decision, and it must come at most 22 edges after the header.
The largest figure over all ports must be exactly 22.

In the second part ports 0 and 4 (venues 0 and 1, split 1 and 4) and then
ports 3 and 7 (the last two venues, split 4 and 1) each hold A (due 300) on
one venue and C (due 308) on another, written while stopped. The grant that
A's venue asks for after A's is held, as in ``landing_loop``, and answered
with B (due 302) so that B's header is taken at a chosen edge after S. A
first round takes B at S + 240, which gives A's decision edge. The next 17
rounds take B's header 24 to 8 edges before that edge. C's decision would
come 8 edges after A's, and a round in which C goes first must show it
there. Where B's header is taken 22 or more edges before that, B must be
released ahead of C, at most 22 edges after its header or at the decision
four edges after A's, whichever is later.

The first build of the run had the half of the watched port in a variable
declared with an initializer inside the watch block. That initializer runs
once, so every port was looked for on the west stream, and the shape check
failed each east case as a bench fault:

.. code-block:: text

   ERROR cycle 4465: landing_figure: port 4 venue 4, empty, beats of 1 and 4 lanes: bench: lanes at edge:slot 0:-1 0:-1 0:-1 0:-1 0:-1, not two beats back to back
   ERROR cycle 9096: landing_figure: port 4, B taken at S + 240: bench: B's header taken at S + -1

Results
-------

The RTL meets the statement at 8 and 21 venues. The figure grows by one
edge a port along the spine of each half, and 22 is reached on ports 3 and
7 only. It does not depend on the split, the venue or the venue count.

.. list-table:: Edges from the header lane to the first decision
   :header-rows: 1

   * - Port
     - Empty venue, 8 venues
     - Empty venue, 21 venues
     - Behind a head, 8 venues
     - Behind a head, 21 venues
   * - 0
     - 19
     - 19
     - 19
     - 19
   * - 1
     - 20
     - 20
     -
     -
   * - 2
     - 21
     - 21
     -
     -
   * - 3
     - 22
     - 22
     - 22
     - 22
   * - 4
     - 19
     - 19
     - 19
     - 19
   * - 5
     - 20
     - 20
     -
     -
   * - 6
     - 21
     - 21
     -
     -
   * - 7
     - 22
     - 22
     - 22
     - 22

Behind a head, the figure is taken from the rounds in which B went ahead of
C later than four edges after A. On ports 3 and 7, B's header taken 14
edges before A's decision is exactly 22 edges ahead of C's, and B wins it.
One edge later B lands too late, and C goes first:

.. code-block:: text

   [27541] landing_figure: port 7, B taken at S + 291: A at S + 305, B's header 14 edges before A, B decided 22 edges after its header, ahead of C
   [28124] landing_figure: port 7, B taken at S + 292: A at S + 305, B's header 13 edges before A, B decided 25 edges after its header, behind C
   FIGURE landing_empty_port3 22
   FIGURE landing_empty_port7 22
   FIGURE cycles 31146
   BENCH PASS

To show that the check can fail, the bench was built once more at 8
venues from a scratch copy with the limit at 21 (not kept):

.. code-block:: text

   ERROR cycle 3436: landing_figure: port 3 venue 3, empty, beats of 1 and 4 lanes: first decision 22 edges after the header lane, limit 21
   ERROR cycle 8483: landing_figure: the largest figure of the empty venues is 22, expected 21 on some port
   ERROR cycle 25611: landing_figure: port 7, B taken at S + 288: B decided 22 edges after its header (ahead of C), expected by 21
   BENCH FAIL test landing_figure, 27 errors

The 27 errors are the 16 empty-venue cases of ports 3 and 7, the largest
figure, and the rounds of ports 3 and 7 with B's header 17 to 13 edges
before A's decision.

Runs
----

.. list-table::
   :header-rows: 1

   * - Venues
     - Plusargs
     - Result
     - Time
   * - 8
     - ``+test=landing_figure``
     - ``BENCH PASS``, 31,146 cycles
     - 2.1 s
   * - 8
     - ``+test=overtake,release_order,landing_loop,landing_figure``
     - ``BENCH PASS``, 90,989 cycles
     - 6.4 s
   * - 8
     - ``+test=refill_order``
     - ``BENCH PASS``, 37,711 cycles
     - 2.4 s
   * - 21
     - ``+test=landing_figure``
     - ``BENCH PASS``, 42,758 cycles
     - 4.2 s
   * - 8, limit 21
     - ``+test=landing_figure``
     - ``BENCH FAIL``, 27 errors, 31,146 cycles
     - 1.7 s

The bench was built with the commands of ``scripts/bench_venues.sh``, from a
copy of the script that writes into its own build folder. A build took
about 10 minutes with four threads, two builds at a time. The commands
were::

   scripts/bench_venues.sh 8 +test=landing_figure "+test=overtake,release_order,landing_loop,landing_figure" +test=refill_order
   scripts/bench_venues.sh 21 +test=landing_figure

Not run
-------

The sign-off's bench and mutant checks of either level were not run with
the new group, nor the other runs of ``make bench-venues`` at 21 venues,
another seed or the gate-level netlist, which lacks the two signals. The
header lane was always the first lane of its beat, and records of more than
two beats, a header read that waits for its bank and ports 1, 2, 5 and 6
behind a head were not measured.
