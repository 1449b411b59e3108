Own checks on the placed databases
==================================

The sign-off command leaves some targets of the specification to the
project. Six checks of its own cover them, and ``make signoff-own`` runs all
of them. Each check prints its progress, fails when an input is missing or a
run stops early, and has a bad input that it was seen to fail on
(``make own-bad``).

No level was routed when these runs were made. You can run every check on the
placed databases with ``OWN_VIEWS=placed``. The netlists and parasitics then
come from ``build/port/placed.def`` and ``build/top/htree.def``, and the wires
are estimated from the placement. Without that setting the checks read the
final netlists and extracted parasitics that the sign-off runs write, and the
figures below must be taken again on them.

.. list-table:: Checks
   :header-rows: 1

   * - Target
     - Check
     - Limit
   * - ``own-flat``
     - Setup and hold WNS and TNS for each neighbour pair, over the flat design with both levels' parasitics, in func and shift at SS and FF
     - no negative slack
   * - ``own-clock``
     - Insertion delay to every flop and SRAM clock pin, skew, arrival spread at the eight partition ``clk`` pins, and clock-tree slew where a constraint limits it
     - 595 ps, 100 ps, 25 ps
   * - ``own-metrics``
     - SLVT share of cells at each level, hold buffers against standard-cell area, partition utilization, channels between partitions
     - 32%, under 10%, 52% at the start, 12 um
   * - ``own-scan``
     - Shift of a random pattern through every chain, in a gate-level simulation with the kit's cell models
     - every chain repeats its input, and the chains hold every scan flop
   * - ``own-reset``
     - Four-state simulation of the testbench's reset case, with a watcher on every valid, ready, ``tlast``, ``tkeep`` and the kind field of ``prefetch_tdata``
     - no unknown after a reset
   * - ``own-ir``
     - Sum of the two levels' ``ir_drop_pct`` from their sign-off reports
     - 3%, the sum of the two limits files

Flat timing
-----------

A pair is the set of paths through the partition pins between two
neighbours: a row stage and its partition (``spine_``, ``rst_n``), the row
stage's time registers and the partition (``time_``), the request handshake
(``request_``), each ring hop and the ring's return to the top, and the scan
pins. A last row covers every path. The runs failed in both modes at both
corners, because the placed partition has no clock tree yet. Its ``clk`` net
drives about 10,000 sinks, so the clock reaches them several nanoseconds
after the tap.

.. code-block:: text

   flat: u_port0 -> u_port1 ring                      setup WNS  -3631.2 ps  TNS  -135322.0 ps     46 failing
   flat: u_port0 -> u_port1 ring                      hold  WNS   -661.3 ps  TNS   -12882.9 ps     43 failing
   flat: all paths                                    setup WNS  -6690.6 ps  TNS -285001422.8 ps  157784 failing
   flat: FAIL, 74 checks with negative slack in func at SS

.. list-table:: Flat runs on the placed databases
   :header-rows: 1

   * - Mode, corner
     - Checks with negative slack
   * - func, SS
     - 74
   * - func, FF
     - 66
   * - shift, SS
     - 41
   * - shift, FF
     - 41

The kit's clock gates pass the clock only under an enable condition, which
the timer reads as a stopped clock while ``scan_en`` holds the test enable
high. The runs therefore read copies of the sequential libraries without that
condition, made under ``build/checks/liberty``.

The bad input ``tests/cases/flat_late_port.sdc`` gives the row 1 tap
repeater a fixed delay. It moved the setup WNS of the hop into ``u_port1``
from -3631.2 ps to -3825.2 ps and its hold WNS from -661.3 ps to -258.4 ps,
and the run failed. A run with the top's parasitics missing stopped with an
error.

With the partition's clock tree
-------------------------------

The partition later reached global routing with its clock tree built. A DEF
of that database, written by the target ``build/checks/views/port_layout.def`` with ``OWN_PORT_ODB`` set, gave
views with placement parasitics, and the flat and clock runs were repeated
in func mode with the top's placed H-tree.

.. list-table:: Flat and clock figures with the partition's tree (func)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Checks with negative slack
     - 12
     - 9
   * - Setup WNS, all paths
     - -1915.3 ps
     - -1518.0 ps
   * - Hold WNS, all paths
     - -217.1 ps
     - -172.3 ps
   * - Insertion delay
     - 1036.7 ps
     - 841.5 ps
   * - Skew
     - 220.2 ps
     - 170.7 ps
   * - Tap spread
     - 1.0 ps
     - 1.0 ps

The worst setup paths run from the top's ``scan_in`` pins to the partitions'
scan inputs, which the functional constraints time at the 515 ps input budget
although ``scan_en`` holds them off (``top <-> u_port0 scan``, -1915.3 ps).
The row stage to partition pairs of row 0 miss by 20.2 ps (west) and 42.1 ps
(east). The latest sink is a register of the prefetch arbiter in the north
band (1036.7 ps), and the partition pins see the clock at 681.9 ps, against
358.5 ps in the top's own report, which loads each tap with the partition's
abstract only.

Clock
-----

.. list-table:: Clock figures on the placed databases
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Tap spread
   * - SS
     - 10860.1 ps
     - 8907.9 ps
     - 164.1 ps
   * - FF
     - 9398.8 ps
     - 8227.7 ps
     - 181.5 ps

The check found 94,909 sinks, 64 of them SRAM clock pins. These figures
also rest on the partition without a tree. No constraint sets
``set_max_transition -clock_path`` yet, so the slew at the 116,636 pins of the
tree was measured only with the bad input
``tests/cases/clock_slew_limit.sdc`` (5 ps), which failed at a worst slew of
23040.1 ps.

Level figures
-------------

.. list-table:: Level figures on the placed databases
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Limit
   * - SLVT share
     - 3.97% (1,378 of 34,698)
     - 4.26% (2,281 of 53,578)
     - 32%
   * - Hold buffers
     - 0
     - 35 (0.03% of area)
     - under 10%
   * - Utilization at the floorplan
     - 57.6%
     -
     - 52%
   * - Utilization after placement
     - 58.5%
     -
     -
   * - Spine channel
     -
     - 12.024 um
     - 12 um
   * - Row channels
     -
     - 5.988 to 6.036 um
     - 12 um

Two figures are over. The floorplan starts at 57.6% because the synthesized
and scan-swapped cells take 6,217 um2, against about 4,300 um2 in the
estimate that sized the partition. The east column sits at x = 170.088 um,
which leaves a spine of 12.024 um between the columns. The hold buffers of
the top are counted by their names (``hold*``).

Scan
----

The partition's chains shift on the placed netlist:

.. code-block:: text

   scan: chain  0 ok, 4883 flops, output inverted
   scan: chain  1 ok, 4882 flops, output true
   scan: PASS, 2 chains shift 9765 flops

On the top, with the partition netlist under each instance, chains 0 to 15
shift through the partitions (4,883 and 4,882 flops each), and chains 16 and
17 fail, because the top's own flops are not yet swapped or stitched and
``scan_out[17:16]`` stay constant. With the scan input of one flop tied low
(``make own-bad-scan``, which writes the cut netlist), chain 1 of the
partition failed and chain 0 passed.

Reset case
----------

The reset case of the testbench runs to its end (about 6,970 cycles, five resets,
``BENCH PASS``), but the watcher fails it. ``mac0_tlast`` to ``mac7_tlast``
and ``mac0_tkeep`` to ``mac7_tkeep`` stay unknown for 305 cycles after the
first reset, until the first beat is loaded, while every ``tvalid`` is 0.
Those registers of the MAC stage have no reset. No valid, ready or prefetch
kind was unknown. The bad input ``tests/cases/reset_unknown_valid.sv`` makes
``mac3_tvalid`` unknown 600 cycles after the first reset and raised the count
from 305 to 307.

IR drop
-------

No sign-off report holds an ``ir`` check yet, so ``own-ir`` fails on the
missing files. The two reports in ``tests/cases`` (1.2% at the top and 1.9%
in the partition) sum to 3.1% and fail.

Not yet run
-----------

Every figure above rests on placed databases with estimated wires. Flat
timing, the clock figures, the level figures, the scan shift and the IR sum
must be taken again on the routed levels, from the sign-off runs' final
netlists and ``SS`` and ``FF`` parasitics.
