Testbench, a busy port beside empty venues
==========================================

A venue whose ring is empty asks again straight after every empty grant,
because an empty ring always has the 96 free lines that the rule after an
empty grant asks for. The ``review`` run of commit a702c3c carried 2,122
and 2,139 grant markers in 7,219 cycles on the two streams. Each marker
ends a grant, a spine beat carries at most one grant end, and each request
takes a slot on ``prefetch_tdata``, so the question was whether these
markers take throughput from a port that has data.

The ``review`` run now ends with three cases. Port 0 streams 64-byte packets
due one cycle apart with ``tready`` high three cycles in four, as in the
workload, over a window of 3,000 cycles after 800 cycles of warm-up:

* beside full rings on every other port, due far out, which ask for nothing;
* beside every venue of the other seven ports empty and asking again;
* with ports 0 to 2 and 4 to 6 all busy beside empty ports 3 and 7, where
  the west spine is nearly full.

The run fails if a busy port takes fewer than 750 beats per 1,000 cycles,
the architecture's target. With the busy ports' ``tready`` made random at
70% in a copy of the bench, it failed, as it must:

.. code-block:: text

   ERROR cycle 39656: review: a busy port took 693 beats per 1,000 cycles in case 0, below 750
   ERROR cycle 39656: review: a busy port took 701 beats per 1,000 cycles in case 1, below 750
   ERROR cycle 39656: review: a busy port took 684 beats per 1,000 cycles in case 2, below 750
   BENCH FAIL test review, 3 errors

Figures from ``+test=review``, also printed by sign-off's bench run with
these tests:

.. code-block:: text

   FIGURE busy_port_beats_per_kcycle_full_rings 750
   FIGURE busy_port_beats_per_kcycle_empty_venues 750
   FIGURE busy_port_beats_per_kcycle_three_busy 750
   FIGURE spine_beats_per_kcycle_west_full_rings 252
   FIGURE spine_beats_per_kcycle_west_empty_venues 652
   FIGURE spine_beats_per_kcycle_west_three_busy 986
   FIGURE empty_grants_per_kcycle_empty_venues 976
   FIGURE empty_grants_per_kcycle_three_busy 130

.. list-table::
   :header-rows: 1

   * - Case
     - Busy port, beats per 1,000 cycles
     - West spine, beats per 1,000 cycles
     - Empty grants per 1,000 cycles
   * - Port 0 beside full rings
     - 750
     - 252
     - 0
   * - Port 0 beside empty venues on seven ports
     - 750
     - 652
     - 976
   * - Six busy ports beside empty ports 3 and 7
     - 750 (each)
     - 986
     - 130

The empty venues raise the west spine's load from 252 to 652 beats per
1,000 cycles, and the busy port keeps every beat that its ``tready``
allows. With three busy ports in the half the spine reaches 986 beats per
1,000 cycles, close to the 995 of the workload with every port busy, and
still no busy port loses a beat. A first version of the measurement, with
the busy port's ``tready`` held high and not kept in the bench, gave 1,000
beats per 1,000 cycles in both of the first two cases.

No throughput is lost, so the request unit keeps asking again at once, the
specification sets no back-off and the RTL is unchanged. The empty grants
do cost spine and prefetch activity, and so power, which this run does not
measure. Busy ports with ``tready`` high on every cycle while the spine is
full were not measured, because at 1.25 lanes a cycle for each such port
the spine's four lanes serve only about three of them in a half.
