Closure run 5: ingest, release order and STATUS, both levels rebuilt
====================================================================

Simulation of ``frp_top``, and of ``frp_port`` at 21 venues, from their
pins against the interface specification found five defects in the RTL of
commit 331d475 (review rows R40 to R44). The RTL was fixed at each cause,
the testbench got one directed run for each, and both levels were laid out
again from commit 17e2d37 and signed off. Later commits change only the
testbench, the model and the documents.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Cause
     - Fix (commit)
   * - R40
     - ``sent_request`` rises a cycle after the request's handshake, and the
       grant then took one cycle into the queue, one into the register
       behind the head and one to the head. A record taken at the next edge
       reached the check while the head was still empty.
     - A grant that finds the queue empty loads straight into the register
       behind the head; the queue still writes the entry and its read
       pointer steps over it (2b5af87).
   * - R41
     - The lane decode computed ``ceil(length / 16) + 1`` lanes for every
       record type, so markers took payload lanes.
     - Types 3 and 4 take one lane (2b5af87).
   * - R42
     - Each parse segment (the tail of a record and one header) that wrote a
       lane or ended a grant left as a spine beat of its own.
     - The segments of one beat gather into one spine beat, which leaves
       when the beat is parsed. A segment that would add a second write to
       a bank of one port or a second grant end sends what has gathered
       first. When that happens on the beat's last segment, that segment
       leaves in the next cycle from the held data register, and the next
       beat waits one cycle (2b5af87).
   * - R43
     - With two waiting headers a venue, the next fetch issued only after the
       decision that freed a slot, and took nine cycles to the leaf against
       the eight that two decisions cover.
     - Three waiting headers (twelve cycles covered), fetch for the venue of
       a decision ahead of the round robin, and a hold on the next decision
       while the released venue's next record in the ring is on its way to
       its leaf, plus one cycle for the tree to take it in (05da9df,
       17e2d37). The payload read keeps its bank ahead of header fetch: a
       trial that gave the header read the bank first left an idle cycle
       inside a packet in the ``reset`` run.
   * - R44
     - The node registered its flush a cycle after the accepted write, and
       header fetch cleared ``refill_done`` at that flush.
     - ``STATUS`` bit 0 reads ``refill_done`` while no flush is pending
       (2b3684d).

Testbench
---------

Each defect has a directed run (``tb/README.rst``), written from the
specification. Each fails on the RTL of commit 331d475 and passes on the
fixed RTL, at 8 venues and, through ``make bench-venues``, at 21:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - First failure on 331d475
     - Fixed RTL
   * - ``grant_latency``
     - ``DROP_WEST: read 1, expected 0 to 0``; with every request answered in
       the cycle after it, ``DROP 32 and 32, GRANTS 0 and 0``
     - pass, 0.5 s
   * - ``marker_length``
     - ``grant marker with length field 1 on the west stream: the INFO read
       in the lanes after it got no response``, and every length from 1 up
     - pass, 1.3 s
   * - ``split_rule``
     - ``[marker of grant a, end][header of grant b]...: SPINE_BEATS_WEST
       grew by 3 and SPLIT_BEATS_WEST by 1, expected 2 and 0``
     - pass, 0.7 s
   * - ``release_order``
     - ``port 0 packet 5 of 7 is venue 1 (due 1010), expected venue 0 (due
       0)``
     - pass, 1.9 s (3.1 s at 21 venues)
   * - ``status_flush``
     - ``port 4 STATUS read 1 after an accepted write of 01 reads 00000001,
       expected bit 0 clear``, on every port
     - pass, 0.4 s

The model now counts a beat that the split rule keeps whole as one spine
beat, reads ``SPLIT_BEATS`` exactly, and holds the release order for a
record that landed 64 cycles before its predecessor could be released, so
nine of the twelve older runs also fail on 331d475 at their counter reads.
The twelve bench entries of the design descriptions pass on the fixed RTL.
Throughput is unchanged: 750 beats and 250 decisions per 1,000 cycles per
port (``workload``), and 750 beats for each busy port in ``review``. The
west spine's load falls where beats stay whole (``review`` with empty
venues, 653 to 626 spine beats per 1,000 cycles).

A copy of the RTL with a counter in header fetch (not committed) measured
how often the new hold waits: 360 cycles over 12,824 releases in
``workload``, 381 over 14,328 in ``review``, 503 and 568 over 720 in the
two random runs, none in ``overtake``, ``pause`` and ``ratio``. What
started each wait was not traced.

At 21 venues the older runs ``ratio``, ``due`` and ``review`` fail on their
own set-up (three 512-byte records a venue do not fit a ring of 96 words),
on 331d475 and on the fixed RTL alike.

Layout
------

Both levels ran from synthesis with the scripts of 331d475 (no flow
change), six threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Synthesis cells
     - 35,081 (33,002 before)
     - 38,280 (37,002 before)
   * - Starting utilization
     - 52.93% of synthesized cells and banks (51.83% before), over the 52%
       target
     - 
   * - Flow's last slack, setup SS / hold FF
     - +4.3 ps / +6.6 ps
     - +7.7 ps / +3.8 ps
   * - Router markers
     - 0
     - 0
   * - Wall time
     - 19 min to the routed database
     - 106 min to the GDS, about 95 of them in the ECO and its slew stage
   * - ``final.def`` (sha256, first 16 hex digits)
     - 60bc79eacf3ab65e
     - 7b605bb4e2549f50

The partition's cells grew by 2,079, most of them the third waiting header
of eight venues (600 flops and their selection). The outline is fixed by
the floorplan and by the 33,400 um2 bound on its area, so the starting
utilization is over its target; even 33,400 um2 would give 52.7%. It is
listed in ``signoff/pending``.

Sign-off
--------

Partition, ``signoff run signoff/frp_port.toml -j 6 --record`` on this
layout (37 min): ``SIGNOFF PASS frp_port: 28 passed``. Setup +31.6 ps at
SS, hold +17.6 ps at SS, +13.2 ps at TT and +5.7 ps at FF, clock skew
57.2 ps, 67.1 mW. Its bench ran the twelve entries of the testbench before
the directed runs were merged; ``--only lock,design,bench,mutants
--record`` then ran on the merged testbench.

.. code-block:: text

   figures: ... synth_cells=35081 die_area_um2=33274 core_area_um2=33274 cell_area_um2=7381.5 power_mw=67.139 period_ns=0.941 setup_slack_ns=0.031622 hold_slack_ns=0.005728 timed_endpoints=46126

Top, first layout. ``signoff run signoff/frp_top.toml -j 8 --record``
failed ``electrical`` on three pins of one net at SS (stopped after that):

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst _42263_/A 0.3629 ns (at most 0.32), g_row[0].u_east_stage.out_data[456]$_DFF_P_/SI 0.3527 ns (at most 0.32)

The net ``_03801_`` runs from a row stage's ``SDFHx1`` to an ``INVx6``
27 um away and to the next flop's scan input, over 110 um of wire for a
32 um span. It is held by nothing, so the last slew stage, which split only
held nets, left it to the ECO's repair, which reads the flow's extraction.
Commit 38e633e makes the last slew stage split every net over 300 ps in its
open extraction as well (held nets stay at 285 ps), and the stage ran again
on the ECO's database (``make build/top/final.gds``, 9 minutes):

.. code-block:: text

   eco_slew: round 1, 2 nets over the limits
   eco_slew: round 1, _22018_ split at (175.3, 780.0) um
   eco_slew: round 1, _03801_ split at (175.0, 810.0) um
   eco_slew: round 2, 0 nets over the limits
   eco_slew: 2 nets split, 0 left over 285 ps (held) or 300 ps
   eco_slew: slow setup 7.7 ps (total 0), hold 18.1 ps (total 0)
   eco_slew: fast setup 218.5 ps (total 0), hold 3.8 ps (total 0)
   eco_slew: 0 markers in the check

Top, final layout, first run (``signoff run signoff/frp_top.toml -j 8
--record``, 79 min): ``SIGNOFF FAIL frp_top: 28 passed; failed: levels,
record``. A second run of the partition's sign-off (``-j 4 --record``, on
the merged testbench) had started 20 s after it and emptied
``build/signoff/frp_port`` while the top read it, as far as the outcome
shows. ``levels`` then found no
passing run of the partition (``fail frp_port: no run of its own has judged
this GDS``), and the top's ``power`` and ``ir`` groups counted no partition
power (78.6 mW and 1.01% VDD, against 615.7 mW and 1.35% in the second
run, which counts them). ``record``
failed only on the row ``frp_top:record`` of ``signoff/pending``, which
the run made stale. Once the partition's run had ended, ``--only levels``
passed. The partition's run ended ``SIGNOFF PASS frp_port: 28 passed``.

Top, final layout, second run (``signoff run signoff/frp_top.toml -j 10
--record``, nothing else on its folders, started at commit 38e633e; the
testbench commits up to 95807ef landed in the working tree during it):
``SIGNOFF PASS frp_top: 29 passed`` in 58 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS (func)
     - +13.8 ps
   * - Hold at SS, TT, FF (func)
     - +17.4, +9.0, +1.1 ps (FF: a row stage's ``request_lines[11]`` into
       the scan input of ``g_row[0].u_east_stage.spine_valid[0]``)
   * - Slew, worst pin at SS
     - 269.9 ps at ``u_port0/spine_data[501]`` (limit 278.8 ps), no pin over
   * - Static IR drop
     - 1.350% VDD at ``u_port6``, 1.354% VSS at ``u_port7`` (limit 1.5% each)
   * - DRC
     - 0 markers on the default windows (258 rules)
   * - LVS, routing
     - 0 shorts, 0 opens of 65,426 nets, 0 of 2,443 ports without a label
   * - Clock slew and port skew
     - 31.5 ps clock slew at TT; port skew 29.3 to 30.9 ps (limit 47.05 ps)
   * - Power in the workload run at TT
     - 615.7 mW
   * - Cell area, synthesis cells
     - 11,847 um2, 38,272

The partition's recorded figures were written again by ``signoff run
signoff/frp_port.toml --only
bench,placement,exceptions,slack,power,size,constrained,routing -j 3
--record --out build/signoff/port_record``, equal to those of its whole
run.

Own checks (``make own-flat own-clock own-clock-flow own-metrics own-scan
own-reset own-ir`` on the sign-off folders of both levels):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes, SS and FF
     - pass; all paths setup +13.5 ps SS, hold +17.4 ps SS and +0.4 ps FF
   * - clock, flow's extraction
     - pass; insertion 581.3 ps SS and 401.7 ps FF, skew 71.0 and 50.0 ps,
       tap spread 5.0 and 5.4 ps
   * - clock, sign-off's extraction
     - fails at SS, insertion 680.9 ps (524.2 ps FF), skew 76.1 ps, tap
       spread 7.0 ps; the listed fault of the command
   * - metrics, partition
     - fails: starting utilization 52.93% (target 52%); SLVT 7.11%, hold
       buffers 6.73%
   * - metrics, top
     - pass: SLVT 10.95%, hold buffers 8.22%, channels 5.958 to 11.928 um
   * - scan
     - pass: 18 chains shift 99,781 flops
   * - reset
     - pass: 5 resets, no unknown control output
   * - static drop over both levels
     - pass: 1.854% VDD and 1.939% VSS (limit 3%), with the second top run's
       report

Not run
-------

A ``make signoff`` from a clean checkout of a commit that holds these
layouts, and ``signoff run --release`` at either level.
