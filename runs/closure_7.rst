Closure run 7: refill under bank contention, starting utilization
=================================================================

Simulation of ``frp_top`` from its pins at commit d81b4ac showed port 0
releasing a later-due head of venue 1 in the middle of venue 0's run of
wins while port 0's banks took spine writes for other venues (review row
R47). The partition's starting utilization was also still over 52% (row
R46), and the landing figure of the interface specification left out the
grant ends ahead of a record in the ingest unit (row R48). This run
changed the header fetch, laid the partition out again and started the top,
but no layout of the final RTL was completed in the session.

Cause and fix
-------------

A venue's next header address came from the length of the header being
read. With one cycle in the request register and three for the read, a
venue's reads came at most one every four cycles, exactly the decision
rate, so every cycle that one of them waited for a payload read, a spine
write or another venue's read in the single request register was lost for
the rest of the run. The three waiting headers then ran dry and the tree
released venue 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - 0d68392
     - The header's payload words come from the bank's output a cycle before
       the word returns (8 wires a bank), and the next address's terms are
       prepared a cycle earlier, so a venue's reads follow each other every
       three cycles. Two request registers: the venue of the last decision
       and a venue that has just won one use the leading register, the
       others share the second in round robin. Stored lengths are 11 bits.
       Header reads held their banks against payload reads.
   * - 08acc07
     - Payload reads kept off a header read's bank only in the cycle it is
       granted, after ``contention_order`` at 21 venues showed two idle
       cycles inside a packet on ``mac0`` in three rounds.
   * - (this commit)
     - Header reads yield to payload reads again, except that the leading
       register's reads go first while the streamer holds six or more
       words buffered or on their way. The partition sign-off of the
       0d68392 layout failed ``reset`` with an idle cycle inside a packet
       on ``mac2`` (cycle 385), and so did 08acc07 and a form with only the
       leading register's reads ahead of payload reads. With every header
       read yielding, ``reset`` passed but ``contention_order`` failed in 3
       of 11 rounds at 8 venues (venue 1's record after 8 to 12 of venue
       0's).
   * - 378e240
     - Clock gates of up to 12 registers (478 gates instead of 895).

Testbench
---------

The run ``contention_order`` (``tb/README.rst``) gives ports 0 and 1 the
case of row R47 and lets the held west grants through at eleven edges from
S + 971 to S + 1,040. On d81b4ac it fails at 8 and at 21 venues: port 0
releases venue 1's record after 5 to 15 of venue 0's sixteen records in 9
of 11 rounds, and port 1 is right in every round. On 0d68392 and 08acc07
every round passes at 8 venues with venue 1's record after all sixteen on
both ports, and so it does on a8a8e3f at 8 and 21 venues.

.. list-table::
   :header-rows: 1

   * - Traffic from
     - S + 971
     - 980
     - 989
     - 998
     - 1,004
     - 1,010
     - 1,016
     - 1,022
     - 1,031
     - 1,037
     - 1,040
   * - d81b4ac, port 0, 8 venues
     - 7
     - 8
     - 6
     - 8
     - 7
     - 11
     - 10
     - 12
     - 15
     - 16
     - 16
   * - 0d68392, port 0, 8 venues
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16

The landing figure with grant ends ahead was measured with an uncommitted
copy of the testbench on 378e240, on every port, with 0 to 11 bare markers
ahead of record X and X's header lane at S + 561 to S + 587 (T = 600). The
first decision that X can take part in came 19, 20, 21 and 22 edges after
its header lane on the ports of rows 0 to 3, plus exactly one edge for
each marker ahead. With 9 to 11 markers, 22 plus the spine beats ahead
undercounts by one on ports 3 and 7, because the last marker of X's own
beat shares X's spine beat. The specification now counts every grant end
ahead in the ingest unit.

Starting utilization
--------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Synthesis cells, area
     - Starting utilization
   * - d81b4ac (run ``closure_6``)
     - 34,138, 16,454.0 um2
     - 52.33%
   * - 0d68392 with the former clock gating
     - 34,286, 16,499.1 um2
     - 52.48%
   * - with lengths of 11 bits
     - 33,522, 16,424.6 um2
     - 52.21%
   * - and clock gates of up to 12 registers (layout ``new4``)
     - 33,052, 16,299.5 um2
     - 51.84% (52.29% with the well taps)

Layouts
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - 0d68392, partition
     - routed with 0 violations after 18 rounds; flow's slack +35.2 ps
       setup at SS, +6.3 ps hold at FF; ``final.def`` 7d48fdf8ed318dd7
   * - 0d68392, the same netlist with the early-length select registers
       held at the junctions
     - global routing fails (1,135 nets across 1,143 tracks by banks 5
       and 7); the flow leaves them to the placer
   * - 08acc07, partition
     - stopped in detailed routing: 67,976 violations after the third
       round, setup -38.8 ps at global routing, the grant now in the
       payload read path
   * - this commit's arbiter of the intermediate form (leading request's
       bank held from its register, the other granted only while the
       leading register is empty)
     - global routing fails, 1,919 nets across 1,793 tracks at the strip's
       south end
   * - 0d68392, top
     - the ECO stage stopped: no register's clock within 1.0 ps of the
       mean arrival; fixed in a424d60 (nearest registers, 6.8 ps off at FF
       and 5.5 ps at SS); run again from the ECO stage to the GDS (about 50
       min): flow's slack +9.2 ps setup at SS, +2.7 ps hold at FF, 0 router
       markers, the last slew stage split 10 nets; ``final.def``
       30e635e8798025d4

The routing of the partition is at its limit: small changes of the netlist
move the placement between a clean route and a failed global route.

Sign-off
--------

Partition, ``signoff run signoff/frp_port.toml -j 6 --record`` from a clean
clone of commit f8430e3 on the 0d68392 layout (41 min): ``SIGNOFF FAIL
frp_port (not signed off): 23 passed; failed: bench, coverage, mutants,
gatesim, clocks``. The record it wrote was not kept.

.. code-block:: text

   fail run/test=reset: BENCH FAIL test reset, 2 errors, after: ERROR cycle 385: mac2: idle cycle inside a packet
   fail slew/func/TT: 66.758 ps (at most 60), u_streamer.fifo_data[9][48]$_DFFE_PP_/CLK; 3 of 9883 pins over
   figures: ... synth_cells=33044 die_area_um2=33274 cell_area_um2=7112.5 power_mw=66.881 period_ns=0.941 setup_slack_ns=0.044017 hold_slack_ns=0.005282

Setup (+44.0 ps), hold (+5.3 ps), routing, LVS, DRC, IR and equivalence
passed. The bench failure is the RTL's idle cycle, fixed since. The clock
slew at TT is over its limit at three register clock pins of the payload
FIFO and was not repaired.

On the RTL of a8a8e3f all twelve sign-off bench entries pass at 8 venues
(``scripts/bench_venues.sh``, the runs of each entry in one build), and
``reset``, ``contention_order``, ``workload``, ``landing_loop``,
``release_order`` and ``landing_figure`` at 21 venues, with venue 1's
record after all sixteen of venue 0's on both ports in every round of
``contention_order``.

The partition of a8a8e3f reached global routing at the end of the
session: starting utilization 51.87% (52.32% with the well taps), global
routing passed with setup +29.5 ps and hold +22.2 ps at SS, and detailed
routing was stopped at its fifth round with 2,791 violations, still
falling, to leave the machine to the CI run.

Not run: the top's sign-off, the own checks and a complete layout of the
RTL of a8a8e3f.
