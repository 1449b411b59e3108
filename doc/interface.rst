Bungalow-FRP interface
======================

Bungalow-FRP replays recorded exchange feeds out of eight 100G MAC client
ports. This document defines what you see at its ports and registers. It is
the reference for the testbench and the reference model, and for anyone who
drives the block from a DMA engine or a MAC. Everything runs on one clock,
``clk`` (941 ps), and every port is sampled or driven on its rising edge.

Units: a *line* (or word) is 16 bytes. Times in headers are nanoseconds.
Replay time is counted in ``clk`` cycles. ``VENUES`` is the number of venues
per port (8 in this design, chosen by trial synthesis from the 8 to 21 that the ring size allows).

Normal operation
----------------

#. After reset the block sends a flush request on ``prefetch_tdata`` and
   discards ingest beats until the flush marker returns on each stream.
#. Each port then asks the DMA for data, one venue at a time, by a request
   for a number of free lines in that venue's ring.
#. The DMA answers the requests of each half in order, with the records that
   fit, and marks the last header of each grant.
#. Software sets the speed ratio, venue origins and pacing limits by config
   records while replay is not running, then starts replay with ``replay_start``
   or the ``TB_CONTROL`` register.
#. Each port releases its venues' packets in due-time order and streams them
   out of its MAC port.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the only functional clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 16 cycles
   * - ``ingest_west_tdata``, ``ingest_east_tdata``
     - in
     - 512
     - record stream of the west half (ports 0 to 3) and the east half (ports 4 to 7)
   * - ``ingest_*_tkeep``
     - in
     - 64
     - byte enables, whole lanes only
   * - ``ingest_*_tlast``
     - in
     - 1
     - marks the flush marker beat, and nothing else
   * - ``ingest_*_tvalid``, ``ingest_*_tready``
     - in, out
     - 1
     - AXI4-Stream handshake
   * - ``prefetch_tdata``
     - out
     - 64
     - requests, flush requests and config read responses
   * - ``prefetch_tvalid``, ``prefetch_tready``
     - out, in
     - 1
     - AXI4-Stream handshake
   * - ``replay_start``
     - in
     - 1
     - start strobe from the appliance timing unit
   * - ``mac0_tdata`` to ``mac7_tdata``
     - out
     - 128
     - MAC client data of port N, payload byte 0 in bits 7:0
   * - ``macN_tkeep``, ``macN_tlast``
     - out
     - 16, 1
     - byte enables (contiguous from byte 0) and end of packet
   * - ``macN_tvalid``, ``macN_tready``
     - out, in
     - 1
     - AXI4-Stream handshake
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - scan chains, bits 2N+1:2N through port N, bits 17:16 the top's own
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, held at 0 in functional operation

Every output comes straight from a register, and every input other than a
ready is captured in a register next to its pin. The ready inputs
(``macN_tready``, ``prefetch_tready``) drive only the load enables of a
two-entry output buffer beside their pins, so no output depends
combinationally on an input.

Records
-------

The DMA sends records lane-packed on each ingest stream. Lane J of a beat is
``tdata[128*J+127:128*J]``, with its byte I in bits ``8*I+7:8*I``. The valid
lanes of a beat are a contiguous run from lane 0, and ``tkeep`` has all 16
bits of a lane set or clear. A beat with no valid lane is ignored.

A record is a one-lane header followed by ``ceil(length / 16)`` payload
lanes, except that a grant marker and a flush marker take their header lane
alone, whatever their length field says. A record starts on any lane, and
one beat can hold the end of one record and the start of the next.

.. list-table:: Header lane
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``timestamp``
     - capture time in ns
   * - 63:48
     - ``length``
     - payload length in bytes
   * - 66:64
     - ``port``
     - destination port, 0 to 7
   * - 71:67
     - ``venue``
     - venue within the port, 0 to ``VENUES`` - 1
   * - 75:72
     - ``type``
     - 1 data, 2 config, 3 grant marker, 4 flush marker, any other value invalid
   * - 76
     - ``end_of_grant``
     - this record is the last of its grant
   * - 127:77
     - reserved
     - sent as 0, ignored

A data record carries 60 to 1,518 bytes of payload, so it spans 5 to 96
lines. A grant marker with ``end_of_grant`` clear changes nothing. Once a
half is flushed, ``tlast`` is ignored and the beat is parsed as usual.
A config record carries one register access in each payload lane, and its
length is 16 times the number of accesses (1 to 16).

.. list-table:: Config access lane
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``data``
     - write data
   * - 39:32
     - ``address``
     - register address
   * - 40
     - ``write``
     - 1 write, 0 read
   * - 44:41
     - ``target``
     - 0 to 7 port N, 8 the top, 9 to 15 no target
   * - 127:45
     - reserved
     - sent as 0, ignored

Prefetch messages
-----------------

.. list-table:: ``prefetch_tdata``
   :header-rows: 1

   * - Kind (bits 63:60)
     - Message
     - Other fields
   * - 1
     - data request
     - port in 58:56, venue in 52:48, lines in 11:0
   * - 2
     - config read response
     - target in 59:56, address in 47:40, data in 31:0
   * - 3
     - flush request
     - none
   * - other
     - never sent
     -

Unused bits are 0. The DMA answers the requests of ports 0 to 3 on the west
stream and those of ports 4 to 7 on the east stream.

A config record waits on its ingest stream until its read responses have
room, and the responses queue behind the data requests already on
``prefetch_tdata``. The DMA must therefore take every prefetch message
without waiting on its ingest streams, which needs room for 32 open requests
a half and for the responses of its own reads. A DMA that holds
``prefetch_tready`` low until it has answered requests deadlocks the block.

Grants
------

A data request asks for ``lines`` lines of one venue's ring. The DMA answers
each half's requests in the order they left on ``prefetch_tdata`` (the
*grants* of that half). It sends only whole data records of that port and
venue whose lines together fit the grant, and sets ``end_of_grant`` in the
header of the grant's last record. A grant with nothing to send is answered
by one grant marker with ``end_of_grant`` set.

Each port follows these rules for its requests:

* At most one request is open per venue, and at most 8 per port.
* A request asks for all of the venue's free lines, and is sent only when
  those are at least 32.
* After a grant of that venue came back empty (0 lines written), the next
  request waits until the venue has at least 96 free lines, the largest
  record, so that a large record is never locked out by small claims.
* A venue that may ask does so. The port visits its venues in turn, one a
  cycle, and a venue that may ask sends its request at its visit. It waits
  there while the port has 8 requests open, or until data requests start
  after the flush.

A request is open from the cycle it leaves on ``prefetch_tdata`` until its
grant ends. A record whose header lane is taken at any edge after the one at
which its request was taken on ``prefetch_tdata`` meets that grant. A record
taken at or before that edge is checked without it. Free lines are the ring
size less the lines written and not yet freed, less the claim of the open
request. A record's lines are freed once the payload streamer has read its
last word.

The top keeps each half's open grants in a FIFO in the order of the
requests, and checks every record against the grant at its head.

.. list-table:: Ingest checks against the head grant
   :header-rows: 1

   * - Record
     - Condition
     - Outcome
   * - data
     - FIFO not empty, port and venue equal the head's, length 60 to 1,518,
       lines fit the head's remaining lines
     - written to the venue's ring, remaining lines reduced
   * - data
     - any condition above not met
     - dropped and counted in ``DROP_WEST`` or ``DROP_EAST``
   * - grant marker
     - any
     - not written
   * - config
     - any
     - its accesses go to the config decoder, outside every grant
   * - flush marker, invalid type
     - any
     - dropped and counted

The grant at the head ends after any record whose ``end_of_grant`` is set
and whose port and venue equal the head's, whether that record was written
or dropped (config records aside). The port is then told how many lines
were written under the grant, and the rest of its claim is released. A
record with ``end_of_grant`` that does not match the head leaves the grant
open.

The ingest unit sends the lanes of one beat to the partitions as one spine
beat, unless that beat would carry two writes to one bank of one port or the
ends of two grants. Such a beat is sent as two or more spine beats, in
stream order. A spine beat that would write a bank of a port that the
previous spine beat wrote is sent a cycle later, so no bank takes writes in
two cycles in a row.

Each venue's ring is ``RING_WORDS = floor(2048 / VENUES / 8) * 8`` words of
the port's memory (256 at 8 venues), from word ``venue * RING_WORDS``.
Records are written at consecutive words and wrap within the ring. Word W is
held in bank ``W mod 8``.

Flush after reset
-----------------

The DMA is not reset by ``rst_n``, and a reset of the DMA alone must be
followed by a reset of the block. After ``rst_n`` rises, the first prefetch
message is a flush request. The DMA then forgets every grant and sends a
flush marker alone in a beat, in lane 0 with ``tlast`` set, on each stream.
Until that beat arrives, the ingest unit of that half accepts and discards
every beat without parsing it, so a record cut by the reset never counts.
Data requests start once both halves have seen their flush marker.

Config accesses
---------------

Config records may arrive on either stream, between any records. Their
accesses are taken in stream order within one stream, and the order between
the two streams is free. A read of the top (target 8) or of a port (targets 0
to 7) sends one read response with the target, address and data. Responses
of one target keep the order of their reads, and the order between targets
is free. A read of an unused address returns 0, and a write to it, or to a
read-only register, is ignored. An access with target 9 to 15 is dropped and
counted in ``CONFIG_ERRORS``.

Port accesses travel on two register rings: the west ring from the top
through ports 0, 1, 2 and 3 and back, and the east ring through ports 4 to 7.

A port access is performed when it reaches its port on the ring, and port
writes are posted. A later ``TB_CONTROL`` write can therefore take effect
first: a start right behind a ``RATIO`` write can start replay before the
write reaches a far port, which then refuses it. A later read of the same
port on the same stream orders the write, because responses of one target
keep order. Before you start replay, read each protected write back, and
before you write a protected register, read ``TB_STATUS`` until it shows
stopped or paused.

.. list-table:: Ring message (``ring_in_*`` and ``ring_out_*``)
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - a message is present
   * - ``hop``
     - 3
     - nodes still to pass before the target
   * - ``write``
     - 1
     - write access
   * - ``response``
     - 1
     - read response on its way back to the top
   * - ``address``
     - 8
     - register address
   * - ``data``
     - 32
     - write data, or read data in a response

A node takes a message with ``valid`` set, ``response`` clear and ``hop``
equal to 0. It performs a write and removes the message, or turns a read into
a response with its data. Every other message passes with ``hop`` reduced by
one (responses unchanged). Each node adds two cycles, one at its input pins and one at its output.

Port registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``INFO``
     - RO
     - fixed
     - ``VENUES`` in 7:0, ``RING_WORDS`` in 23:8
   * - 0x01
     - ``RATIO``
     - RW, protected
     - 0x0110
     - speed ratio in 15:0, replay cycles per captured ns, 8.8 fixed point
   * - 0x02
     - ``MIN_GAP``
     - RW
     - 0
     - least cycles from one release to the next, 15:0
   * - 0x03
     - ``BURST_WINDOW``
     - RW
     - 0
     - burst compression window in cycles, 15:0
   * - 0x04
     - ``BUCKET_RATE``
     - RW
     - 0x1000
     - tokens added per cycle in bytes, 8.8 fixed point, 15:0
   * - 0x05
     - ``BUCKET_DEPTH``
     - RW
     - 0x04000
     - bucket size in bytes, 19:0
   * - 0x06
     - ``CONTROL``
     - RW
     - 0
     - bit 0 enables the token bucket
   * - 0x07
     - ``STATUS``
     - RO, bit 1 W1C
     - 1
     - bit 0 refill done, bit 1 a protected write was refused
   * - 0x08
     - ``RELEASED``
     - RO
     - 0
     - packets released
   * - 0x09
     - ``LATE``
     - RO
     - 0
     - packets released after their due time
   * - 0x0A
     - ``BEATS``
     - RO
     - 0
     - MAC beats accepted
   * - 0x0B
     - ``REQUESTS``
     - RO
     - 0
     - data requests sent
   * - 0x0C
     - ``EMPTY_GRANTS``
     - RO
     - 0
     - grants that ended with no line written
   * - 0x40 + V
     - ``ORIGIN_LO``
     - RW, protected
     - 0
     - bits 31:0 of venue V's origin in ns
   * - 0x60 + V
     - ``ORIGIN_HI``
     - RW, protected
     - 0
     - bits 47:32 of venue V's origin, in 15:0

Counters are 32 bits and wrap. A protected register is written only while
replay is not running (stopped or paused). A write while running is refused,
leaves the register unchanged and sets ``STATUS`` bit 1.

An accepted write to a protected register empties every leaf, every waiting
header and the rescale pipeline of that port, and header fetch starts again
from each venue's oldest unreleased record. ``STATUS`` bit 0 reads 0 from
the accepted write on, and rises again when every venue holds as many
rescaled headers as it has records buffered, up to four. Releases wait for
it.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``INFO``
     - RO
     - fixed
     - ``VENUES`` in 7:0, 8 ports in 15:8
   * - 0x01
     - ``TB_CONTROL``
     - WO
     -
     - write 1 to bit 0 start, bit 1 pause, bit 2 resume, bit 3 stop,
       reads as 0
   * - 0x02
     - ``TB_STATUS``
     - RO
     - 0
     - state in 1:0 (0 stopped, 1 running, 2 paused), bit 2 flush done
   * - 0x03, 0x04
     - ``TIME_LO``, ``TIME_HI``
     - RO
     - 0
     - replay time, bits 31:0 and 47:32
   * - 0x05, 0x06
     - ``DROP_WEST``, ``DROP_EAST``
     - RO
     - 0
     - records dropped by each ingest unit
   * - 0x07
     - ``CONFIG_ERRORS``
     - RO
     - 0
     - accesses with no target
   * - 0x08, 0x09
     - ``GRANTS_WEST``, ``GRANTS_EAST``
     - RO
     - 0
     - grants ended
   * - 0x0A, 0x0B
     - ``SPINE_BEATS_WEST``, ``SPINE_BEATS_EAST``
     - RO
     - 0
     - spine beats sent, split beats included
   * - 0x0C, 0x0D
     - ``SPLIT_BEATS_WEST``, ``SPLIT_BEATS_EAST``
     - RO
     - 0
     - ingest beats sent as more than one spine beat

Bits outside a register's fields, in the port registers and the top
registers alike, are ignored on write and read as 0.

Replay time base
----------------

The time base counts replay time in cycles. Stopped, it reads 0. Start
(``replay_start`` rising, or ``TB_CONTROL`` bit 0) from stopped makes it run
from 0, and is ignored otherwise. Pause holds it, resume from paused lets it
run on, and stop returns it to 0. Where a control write and a
``replay_start`` edge meet in one cycle, the write is taken. Its value and
state reach all eight ports through exactly three registers, so every port
sees the same time in the same cycle. A ``TB_CONTROL`` write reaches the
time base through the config decoder, so ``TB_STATUS`` shows its effect
within 16 cycles of the write's lane being accepted.

Release and pacing
------------------

Each record's due time is

``due = floor(max(timestamp - origin[venue], 0) * RATIO / 256)``

in replay cycles. Where the product of the difference and ``RATIO`` reaches
2^56, the due time is 2^48 - 1, so it saturates instead of wrapping. ``RATIO`` = 0x0110 (1.0625)
replays in real time, and a larger value replays slower.

Each port keeps its venues' head records in a tournament tree and releases
the one with the earliest due time (the lowest venue on a tie), in record
order within a venue. The head stays in the tree until it is released, so a
record that arrives later with an earlier due time goes first. A record
takes part in every decision made 22 or more cycles after the edge at which
its header lane is taken on its ingest stream. This holds for a venue's next
record behind a released head and for a record that lands in a venue with no
head, on every port and at every ``VENUES``, where the record's lanes come in
two beats back to back, no grant end is ahead of it in its half's ingest
unit and its header read finds its bank free. Each further beat of the
record adds a cycle, as does each grant end that the ingest unit of its
half has not yet sent on the spine when the header lane is taken (one in
the record's own beat included, and whether or not it shares a spine beat),
each cycle in which a spine beat ahead of the record, or of its own, waits
for a bank just written, and each cycle in which its header read waits for
a spine write, a payload read or another venue's header read. No decision waits for a record, so one
that is not in its leaf yet takes part in a later one. The port releases the
head in a cycle where replay is running, the refill is done and all of these hold:

* Its due time has come (``due <= time``), or a packet was released before
  and ``due <= last_release + BURST_WINDOW`` (burst compression).
* At least ``MIN_GAP`` cycles of replay time have passed since the last
  release. A stop forgets the last release (a pause keeps it), so the next
  run starts with no last release for this rule or for burst compression.
* With the bucket enabled, the bucket holds at least ``length`` bytes, which
  the release then takes. The bucket is full (``BUCKET_DEPTH``) while it is
  disabled. Once enabled, it gains ``BUCKET_RATE`` in every cycle up to
  ``BUCKET_DEPTH``, whether replay runs or not.
* The payload streamer holds fewer than three released packets.

Let S be the cycle in which the starting edge of ``replay_start`` (high
after low) is sampled at its pin, or in which the ``TB_CONTROL`` start write is taken. With
``BURST_WINDOW`` at 0, a packet's first MAC beat is never offered before
cycle S + due. Where no pacing limit, no other packet and no low ``tready``
holds it, it is offered by cycle S + due + 40.

One release to the next takes at least four cycles. A packet released when
``time > due`` counts in ``LATE``. A packet can therefore leave at most its
pacing constraints' delay after its due time, and never before
``due - BURST_WINDOW``.

The payload leaves on the MAC port in order, 16 bytes a beat, with
``tkeep`` set for the bytes of the last beat and ``tlast`` on it. Once the
first beat of a packet has been taken, every later beat of that packet is
offered in the cycle after the one before it was taken, whatever ``tready``
does, because a MAC client cannot stall a frame on the wire. A packet's
first beat is offered only once the whole packet has been read from the
ring, or its first eight beats for a longer packet. A packet of up to eight
beats that does not directly follow the one before it can also be held
while the next released packet is read, up to eight beats of the two, so
that the packets after it leave back to back. Back-to-back packets leave with no idle
beat while ``tready`` is high and no spine write or header read delays the
reads of the next packet. Where such accesses to the port's banks delay
them, idle beats come between packets, never inside one. A packet's ring
space is freed once it has been read.

While ``macN_tvalid`` is low, ``tdata``, ``tkeep`` and ``tlast`` hold the
values of the last beat that the port offered. A reset clears ``tkeep`` and
``tlast`` to 0 and leaves ``tdata`` as it was, so ``tdata`` is undefined
until the first beat after power-up.

Payload streamer
----------------

Each port's payload streamer keeps the packets released to it in a queue of
three. A packet leaves the queue once its last word has been read from the
ring, and a release waits while the queue is full. The streamer reads up to
19 beats ahead of the MAC pins: 16 in its own buffer, one in its output
register and two in the MAC output buffer. A port whose ``tready`` is held
low from the start of replay therefore releases the packets that lie wholly
within the first 19 beats, plus three, and then stops until ``tready``
rises. Once they are all due and no pacing limit is set, ``RELEASED`` has
grown by that count, as in these examples.

.. list-table:: Releases behind a stalled MAC port
   :header-rows: 1

   * - Packets in release order
     - Whole packets in 19 beats
     - Released
   * - 64 bytes (4 beats) each
     - 4
     - 7
   * - 304 bytes (19 beats) each
     - 1
     - 4
   * - 1,518 bytes (95 beats) each
     - 0
     - 3

Resets
------

``rst_n`` is the only reset and ``clk`` the only clock. Hold it low for at
least 16 cycles, which clears the reset pipeline to the ports (three stages)
and the longest pipeline behind it. The reset reaches every unit through
its pipeline within 4 cycles of ``rst_n`` falling. From then, while it is
low, and until the flush starts, ``ingest_*_tready``, ``prefetch_tvalid``
and every ``macN_tvalid`` are 0, so no port accepts or offers a transfer
while the logic behind it is in reset. A rise of ``replay_start`` is taken
when its high is sampled at the second or a later clock edge that samples
``rst_n`` high, and its low at the edge before. A high sampled at the first
such edge, or held through the reset, starts nothing. A reset clears every
grant, claim, ring, counter and register to its reset value. It does not
reach the DMA, which is why the flush follows it.

A reset ends a packet on a MAC port without ``tlast``, and config reads
taken before it get no response. Each MAC client must therefore be reset
with the block, or drop its open frame when the block's reset is asserted.

Partition ports
---------------

Each port is one instance of the hardened partition ``frp_port``. The
top's row stage passes it only the lanes and grant ends of its own port, so
it needs no port number of its own.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``clk`` from its row's tap
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``spine_valid``
     - in
     - 4
     - bit J set where lane J holds a lane of a written data record
   * - ``spine_data``
     - in
     - 512
     - lane J in bits ``128*J+127:128*J``
   * - ``spine_venue``
     - in
     - 20
     - venue of lane J in bits ``5*J+4:5*J``
   * - ``spine_addr``
     - in
     - 44
     - absolute word address of lane J in the port's memory, bits
       ``11*J+10:11*J``
   * - ``spine_start``
     - in
     - 4
     - lane J is a record's header (not used inside)
   * - ``spine_end``
     - in
     - 4
     - lane J is a record's last lane
   * - ``spine_grant_valid``
     - in
     - 1
     - a grant of this port ends, after the lanes of the same spine beat
   * - ``spine_grant_venue``, ``spine_grant_lines``
     - in
     - 5, 12
     - venue of that grant and the lines written under it
   * - ``time_now``
     - in
     - 48
     - replay time
   * - ``time_running``
     - in
     - 1
     - replay is running
   * - ``request_valid``
     - out
     - 1
     - one-cycle pulse for each data request
   * - ``request_venue``, ``request_lines``
     - out
     - 5, 12
     - venue and free lines of that request
   * - ``request_ready``
     - in
     - 1
     - level, requests may be sent
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 46
     - ring message (see Config accesses)
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``
     - out
     - 128, 16, 1
     - the port's ``macN_`` outputs
   * - ``mac_tvalid``, ``mac_tready``
     - out, in
     - 1
     - AXI4-Stream handshake of the MAC port
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the port's two scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top

A spine beat carries at most one grant end, which takes effect after that
beat's lanes are written. No bank of the port is written by two spine beats
in consecutive cycles, and the port's bounds on read waits rest on this. ``time_now`` and ``time_running`` pass the band
register and the row stage on their way from the time base. The request
port is not a valid and ready handshake. ``request_valid`` is a one-cycle
pulse that the top always takes, since a port never has more than 8
requests open. ``request_ready`` is a level that allows requests, and the
top holds it low until both flush markers are in.

Where the order is free or fixed
--------------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two records of one beat on one bank of one port
     - the beat is split, the earlier record's lanes go first
   * - two grant ends in one beat
     - the beat is split, one grant end per spine beat
   * - two spine beats in a row that write one bank of one port
     - the later beat is sent a cycle later, and the ingest stream waits
   * - a bank write and a read in one cycle
     - the write wins, the read retries the next cycle
   * - header read and payload read on one bank
     - a read for the venue of the last decision, or for a venue that has
       just won one, wins; any other header read yields to the payload read
   * - header reads of two venues
     - the venue of the last decision, then a venue that has just won a
       decision, goes first; the other venues' reads take turns
   * - two ports' requests in one cycle
     - round robin over the ports, except that the flush request comes first
       and read responses go ahead of data requests
   * - two venues due together
     - the lower venue number goes first
   * - config accesses from both streams
     - order between the streams free, stream order within one
   * - protected write while replay runs
     - refused and flagged, register unchanged
   * - ``TB_CONTROL`` write and ``replay_start`` together
     - the write is taken
