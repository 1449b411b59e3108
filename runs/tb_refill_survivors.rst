Testbench, survivors around the refill and the decision hold
============================================================

The mutant checks of both levels (``signoff run signoff/frp_port.toml --only
mutants -j 3`` and the same for ``frp_top.toml``) were run on commit
38e633e before any change. The partition kept one survivor and the top
five:

.. code-block:: text

   frp_port:
           note: survivor 1 (all): rtl/frp_header_fetch.sv:287: '(unfetched[v] == '0) & (claimed[v] == held[v])' stuck at 1 in '(held[v] == 3'(LOOKAHEAD)) | ((unfetched[v] == '0) & (claimed[v] == held[v]))', in the logic of u_release.u_header_fetch.settled
   frp_top:
           note: survivor 1 (all): rtl/frp_header_fetch.sv:241: u_port4.u_release.gen_lookahead[0].u_lookahead.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_port4.u_release.u_header_fetch.urgent
           note: survivor 29 (all): rtl/frp_rescale.sv:97: u_port4.u_release.u_rescale.reduced[118] stuck at 0 in 'b & c', in the logic of u_port4.u_release.u_rescale.final_carry (Yosys's $and, pin A, bit 54 of 63)
           note: survivor 97 (control): rtl/frp_ingest.sv:536: '3'(lane) < beat_lanes' stuck at 1, in the logic of u_ingest_west.lane_address
           note: survivor 105 (control): rtl/frp_ring_node.sv:183: u_port2.u_ring_node.request_count[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 32)
           note: survivor 106 (control): rtl/frp_header_fetch.sv:334: 'hold_held != '0' inverted, in the logic of u_port0.u_release.u_header_fetch.hold_settle

Refill after a protected write
------------------------------

The partition's survivor 1 holds one venue's term of the refill check at 1
(venue 7 in the drawn netlist), so ``STATUS`` bit 0 rises and releases may
start once the other venues hold their headers, with that venue's head
still on its way to its leaf. The ``status_flush`` run started replay only
after the refill, so every head was in the tree by then.

The new run ``refill_order`` gives each port in turn one record in every
venue, with one venue's record landing last and due a cycle before the
others. Header fetch serves that venue last after the write. A config
record writes ``RATIO``, an ``ORIGIN_LO`` or an ``ORIGIN_HI`` and reads
``STATUS``, and replay starts as soon as that read answers, which shows
that the write was taken. The releases must follow the merge by due time
from the first on. A start behind the write meets the refill on every
port: ``STATUS`` bit 0 read 0 behind the write at all 64 starts.

The term was held at 1 by hand in a copy of the RTL, for one venue at a
time and for all venues. Each one-venue copy fails the run once on every
port, in the case where that venue lands last, and the all-venue copy fails
all 64 cases:

.. code-block:: text

   ERROR cycle 4695: refill_order: port 0, venue 7 landed last and due first: port 0 packet 1 of 8 is venue 0 (due 1), expected venue 7 (due 0)

An earlier form of the run, with five records a venue on a port pair and a
STATUS read of both ports behind the writes, started replay 28 cycles after
the write reached port 0, when every head was back in its leaf, and the
sign-off's mutant passed it.

Decision hold
-------------

Survivor 106 ends the decision hold a cycle early, in the cycle after the
released venue's next record reaches its leaf, so the next decision can use
a root that does not hold that record yet. The hold waits only for a record
that reached the ring shortly before the release.

A copy of the bench that reads the port's signals swept that landing. Port
0 holds three released packets of venue 2 (1,518, 64 and 64 bytes) behind
``tready`` held low, venue 0's head due at 10 and venue 1's due at 11, and
venue 0's grant waits. ``tready`` rises at cycle 0, and at the offset the
grant is answered with venue 0's next record, due at 0. Cycles count from
the rise of ``tready``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Last lane taken
     - Record in ring
     - Venue 0 asks again
     - Beat 76 of the first packet taken
     - Venue 0's head released
     - Next release, RTL
     - Next release, mutant
   * - 62
     - 64
     - 70
     - 80
     - 76
     - 78
     - venue 0
     - venue 0
   * - 63 to 65
     - 65 to 67
     - 71 to 73
     - 80
     - 76
     - 78
     - venue 0
     - venue 1
   * - 66 to 71
     - 68 to 73
     - 74 to 79
     - 88
     - 76
     - 78
     - venue 0
     - venue 1
   * - 72, 73
     - 74, 75
     - 80, 81
     - 88
     - 76
     - 78
     - venue 1
     - venue 1

The mutant differs only where the record reached the ring in the 8 cycles
up to the release. From the pins, the earliest sign that a record is in the
ring is its venue's next request, 7 to 14 cycles after it is written, and
the earliest bound on the release is the beat that lets the packet in front
be read to its end (19 beats ahead, so beat 76 of 95), 2 cycles before the
release. No case can be judged: every request in the window comes after
that bound. Nor can the ingest lanes stand in for the ring, because the
interface gives no time between them, and at offsets 72 and 73 the RTL
itself lets venue 1 go first for a record whose last lane was taken before
the bound. The bench's allowance of 64 cycles for a landed record stays.

Survivors left
--------------

Survivor 1 of the top leaves the ``urgent`` flags of header fetch out of the
reset, so a venue that had just won a decision before a reset keeps its
place ahead of the round robin of header reads. Header reads in another
order change only when a record reaches its leaf, by a few cycles, which
the interface leaves open. The RTL itself keeps the flag set until the
venue's next header read where the venue won a decision with no record
left to fetch, so the order after such a reset is one that it also takes
without one.

Survivor 97 changes the address of a lane past the beat's last lane. That
lane is never written, because its write bit comes from the unchanged
term, and every user of a lane's address (the bank clash check, the merge
register and the spine writer) takes it only with the lane's write bit, so
no pin can change.

Survivors 29 and 105 are those of run ``tb_survivors``.

Result
------

The same checks with ``refill_order`` in:

.. code-block:: text

   frp_port:
   PASS  mutants      2 of 2 items passed, 206 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   frp_top:
   PASS  mutants      2 of 2 items passed, 1171 s
           note: survivor 1 (all): rtl/frp_header_fetch.sv:241: u_port4.u_release.gen_lookahead[0].u_lookahead.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_port4.u_release.u_header_fetch.urgent
           note: survivor 29 (all): rtl/frp_rescale.sv:97: u_port4.u_release.u_rescale.reduced[118] stuck at 0 in 'b & c', in the logic of u_port4.u_release.u_rescale.final_carry (Yosys's $and, pin A, bit 54 of 63)
           note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 105 (control): rtl/frp_ring_node.sv:183: u_port2.u_ring_node.request_count[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 32)
           note: survivor 106 (control): rtl/frp_header_fetch.sv:334: 'hold_held != '0' inverted, in the logic of u_port0.u_release.u_header_fetch.hold_settle

.. list-table::
   :header-rows: 1

   * - Level, draw
     - 38e633e
     - With ``refill_order``
   * - Partition, all
     - 29 of 30, 1 set aside
     - 30 of 30, 1 set aside
   * - Partition, control
     - 20 of 20
     - 20 of 20
   * - Top, all
     - 28 of 30, 1 equivalent
     - 28 of 30, 1 equivalent
   * - Top, control
     - 17 of 20
     - 18 of 20, 1 set aside

The partition's survivor 1 is now caught by
``+test=config,status_flush,refill_order``. Mutant 97 of the top was set
aside in the second run only, because sign-off's analysis of it finished
there, and the mutant drawn in its place was caught. It is not a gain of
the bench.

The changed bench entry, ``+test=config,status_flush,refill_order``, takes
47,068 cycles. In sign-off's build of the top with its mutants (none on) it
takes 3.4 s of wall time, against 9,355 cycles and 0.8 s for
``+test=config,status_flush`` before, and 2.0 s in a plain Verilator build.
All twelve entries pass in Verilator and in the four-state simulator.

The sweep's copy of the bench and of header fetch is not part of the
repository. Coverage and the gate-level runs were not repeated.
