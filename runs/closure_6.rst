Closure run 6: release loop held to four cycles, both levels rebuilt
=====================================================================

The release-order fix of run ``closure_5`` (review row R43) held the next
decision after every release while the released venue's next record was on
its way to its leaf. A record that landed just before its venue's release
therefore stretched the release loop to as much as thirteen cycles, and
later-due heads of other venues went late (review row R45). The third
waiting header of that fix had also taken the partition's starting
utilization over its target (row R46). Both levels were laid out again from
the RTL of commit a9b972f and signed off.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Row
     - Cause
     - Fix (commit)
   * - R45
     - Header fetch raised ``refill_hold`` after every release while the
       released venue had a record claimed, unfetched or landing, until one
       of its headers was in the lookahead and for a cycle more, and the
       pacer took no decision meanwhile. A record needs about nine cycles
       from its fetch to its leaf.
     - The hold is gone, so one selection to the next is four cycles in
       every case. The three waiting headers and the fetch priority of the
       winning venue keep the release order (a9b972f).
   * - R46
     - The third waiting header added 600 flops and their selection
       (2,079 synthesis cells).
     - The release address no longer travels with each header through the
       rescale pipeline and the lookahead slots. The leaf always holds the
       venue's oldest unreleased record, so header fetch hands each venue's
       release pointer to the pacer. This removes 403 registers (a9b972f).

Testbench
---------

The run ``landing_loop`` (``runs/tb_landing_loop.rst``) lands a record in
the winning venue a few cycles before its head is due, on port 0 of two
otherwise equal ports. It fails on the RTL of commit 4697d70 with five
errors (C's first beat 13, 12, 8 and 13 cycles after A's first, ``LATE`` 8
against 6 on port 0) and passes on a9b972f, at 8 and 21 venues. Round 1,
B's header at S + 1,031 with A due 1,032, passes on both RTLs in this
bench's count of edges; round 5 takes B one edge earlier and fails on
4697d70.

The run ``landing_figure`` (``runs/tb_landing_figure.rst``) measures the
cycles from a record's header lane to its first decision that the
interface specification now gives: 19 on ports 0 and 4, 20 on 1 and 5, 21
on 2 and 6 and 22 on 3 and 7, at 8 and 21 venues, for a record landing in
an empty venue and behind a released head alike. It reads two signals
inside the ports, so it is built only by ``scripts/bench_venues.sh`` and
not by the sign-off's bench.

The twelve entries of the sign-off's bench list pass at 8 venues on
a9b972f (``scripts/bench_venues.sh 8`` with all twelve, 0.6 to 4.0 s
each), and 750 beats and 250 decisions per 1,000 cycles per port hold
(``workload``, partition sign-off's bench).

Starting utilization
--------------------

The removed address storage brought the partition from 52.93% to 52.33%
of its synthesized cells and banks (16,625.9 to 16,454.0 um2, 35,089 to
34,138 synthesis cells) in the same 159.84 x 208.17 um outline. Three
further attempts, each laid out to global or detailed routing from the
same RTL, missed:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Attempt
     - Starting utilization
     - Outcome
   * - The payload FIFO's two write words share one select a slot lane
       (slot modulo 4), registered a cycle ahead
     - 51.79% (16,274.5 um2)
     - global routing fails, 4,182 overflows; part of the FIFO (255 of its
       2,048 registers) is pulled along the street toward the MAC pins, and
       1,633 nets must cross into the bank field against 1,593 tracks
   * - The same, with the FIFO and its write selection held in the north
       44 um of the strip
     - 51.79%
     - global routing fails, 18,160 overflows at the held area's west edge
   * - Clock gates of at most 12 registers in synthesis (918 gates of 5 or
       6 registers before, 511 after)
     - 51.90% (16,319.4 um2)
     - global routing passes (702 overflows before repair); detailed
       routing leaves 3 shorts after 21 rounds in 27 minutes, and the flow
       stops at extraction

The chosen netlist's own global route had 771 overflows before repair and
routed clean. At 52.33%, 52% needs about 160.4 x 208.8 um (33,485 um2) at
the same aspect, over the 33,400 um2 bound. The miss stays listed in
``signoff/pending``. The third attempt is the closest, and it changes only
the synthesis script.

Layout
------

Both levels ran with the scripts of 4697d70 (no flow change), six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Synthesis cells
     - 34,138 (35,089 before)
     - 38,280 (unchanged)
   * - Starting utilization
     - 52.33% of synthesized cells and banks (52.78% with the well taps),
       over the 52% target
     -
   * - Flow's last slack, setup / hold
     - +36.7 ps / +9.1 ps
     - +15.6 ps SS / +8.0 ps FF
   * - Router markers
     - 0
     - 0
   * - Wall time
     - 8 min to the GDS and views
     - 71 min to the GDS
   * - ``final.def`` (sha256, first 16 hex digits)
     - f2d93cef40a062f4
     - 0edc68dd4acbdd9b

The top's last slew stage found no net over its limits on this layout and
split none:

.. code-block:: text

   eco_slew: round 1, 0 nets over the limits
   eco_slew: 0 nets split, 0 left over 285 ps (held) or 300 ps
   eco_slew: slow setup 15.6 ps (total 0), hold 26.8 ps (total 0)
   eco_slew: fast setup 230.9 ps (total 0), hold 8.0 ps (total 0)

Sign-off
--------

Partition, ``signoff run signoff/frp_port.toml -j 6 --record`` from a clean
clone of commit 596960a on this layout (29 min): ``SIGNOFF PASS frp_port:
28 passed``. Setup +51.1 ps at SS, hold +16.8 ps at SS, +12.9 ps at TT and
+9.0 ps at FF, clock skew 42.5 ps, 66.8 mW.

.. code-block:: text

   figures: ... synth_cells=34130 die_area_um2=33274 core_area_um2=33274 cell_area_um2=7227 wire_length_um=6.7327e+05 power_mw=66.8 period_ns=0.941 setup_slack_ns=0.05108 hold_slack_ns=0.008959 timed_endpoints=44384

A first run from the working tree failed ``gatesim`` and ``mutants``: the
testbench then held a first form of ``landing_figure`` that read
``dut.u_port0.u_release``, which the gate-level and mutant builds do not
have. All other groups passed. That run's figures were not kept.

Top, ``signoff run signoff/frp_top.toml -j 10 --record`` from the same
clone at commit 3040f62, after the partition's run had ended and with
nothing else on its folders (69 min, the CI run of that commit beside it
for its first 32 minutes): ``SIGNOFF PASS frp_top: 29 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS (func)
     - +9.2 ps
   * - Hold at SS, TT, FF (func)
     - +27.5, +14.8, +7.3 ps
   * - Slew, worst pin at SS
     - 265.6 ps at ``u_port4/spine_data[507]`` (limit 278.7 ps), no pin over
   * - Static IR drop
     - 1.343% VDD at ``u_port6``, 1.348% VSS at ``u_port7`` (limit 1.5% each)
   * - DRC
     - 0 markers on the default windows (258 rules)
   * - LVS, routing
     - 0 shorts, 0 of 2,443 ports without a label
   * - Clock slew and port skew
     - 31.0 ps clock slew at TT; port skew 25.7 to 30.9 ps (limit 47.05 ps)
   * - Power in the workload run at TT
     - 611.8 mW
   * - Cell area, synthesis cells
     - 11,912 um2, 38,272

.. code-block:: text

   figures: ... synth_cells=38272 die_area_um2=3.1302e+05 core_area_um2=3.1032e+05 cell_area_um2=11912 wire_length_um=2.0072e+06 power_mw=611.82 period_ns=0.941 setup_slack_ns=0.009232 hold_slack_ns=0.007281 timed_endpoints=83144 exceptions=8 excepted_endpoints=72 multicycles=3

Own checks
----------

``make -k own-flat own-clock own-clock-flow own-metrics own-scan own-reset
own-ir`` on the sign-off folders of both levels (7 min):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes, SS and FF
     - pass; all paths setup +9.2 ps SS, hold +16.9 ps SS and +7.3 ps FF
   * - clock, flow's extraction
     - pass; insertion 567.2 ps SS and 388.5 ps FF, skew 61.4 and 39.3 ps,
       tap spread 10.5 and 8.8 ps
   * - clock, sign-off's extraction
     - fails at SS, insertion 676.2 ps (518.2 ps FF), skew 78.3 ps, tap
       spread 16.0 ps; the listed fault of the command
   * - metrics, partition
     - fails: starting utilization 52.33% (target 52%); SLVT 5.99%, hold
       buffers 7.27%
   * - metrics, top
     - pass: SLVT 10.32%, hold buffers 9.05%, channels 5.958 to 11.928 um
   * - scan
     - pass: partition 2 chains of 5,004 flops; top 18 chains shift 96,557
       flops
   * - reset
     - pass: 5 resets, no unknown control output
   * - static drop over both levels
     - pass: 1.749% VDD and 1.825% VSS (limit 3%)

Header reads under contention
-----------------------------

The 22 cycles hold where the header read finds its bank free. A copy of the
testbench (not committed) counted the longest run of cycles in which a
port's header read request waited for its bank, on the RTL of a9b972f at 8
venues:

.. list-table::
   :header-rows: 1

   * - Run
     - Longest wait, ports 0 to 7 (cycles)
   * - ``workload``
     - 3, 5, 4, 5, 3, 5, 5, 3
   * - ``review``
     - 3, 3, 5, 2, 3, 3, 3, 2
   * - ``random`` seeds 1 and 2
     - at most 3
   * - ``release_order``
     - at most 3
   * - ``overtake``
     - at most 1

Each such cycle adds to the figure, so under this traffic a record can
need up to 27 cycles. No arbitration bounds that wait, and no run drives
payload reads and spine writes onto one bank to find its worst case. It
stays open (review row R45).

Not run
-------

A ``make signoff`` from a clean checkout of a commit that holds these
layouts, and ``signoff run --release`` at either level.
