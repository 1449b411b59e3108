Bungalow-FRP design plan
========================

Bungalow-FRP is the replay engine of a market-data replay appliance. It
plays recorded exchange feeds out of eight 100G MAC client ports, and
merges the venues of each port in replay-time order at a speed that you set. A capture DMA engine outside the block delivers the
recorded packets and serves the block's prefetch requests. The block runs on
one clock, ``clk``, at 1.0625 GHz (941 ps) in the ASAP7 PDK.

The design has two levels. The top, ``frp_top``, contains about 37,000 cells
of its own and eight instances (``u_port0`` to ``u_port7``) of one hardened
partition, ``frp_port``, of about 27,000 cells and eight SRAM macros each.
The block has about 230,000 cells and 64 SRAMs in all. What you see at the
ports and registers is defined in the interface specification
(*Bungalow-FRP interface*). This plan gives the units, the pipeline, the
memories, the floorplan, the clock and the budgets.

.. list-table:: Names
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``frp_top``
   * - Partition, hardened, eight instances
     - ``frp_port`` (``u_port0`` to ``u_port7``)
   * - Clock, the only one
     - ``clk``
   * - Reset, synchronous, active low
     - ``rst_n``
   * - Functional mode
     - ``func`` (941 ps, ``scan_en`` = 0, ``test_mode`` = 0)
   * - Scan shift mode
     - ``shift`` (10 ns, ``scan_en`` = 1, ``test_mode`` = 1)
   * - Venues per port
     - ``VENUES`` (8 in this design, from trial synthesis; 8 to 21 accepted)
   * - SRAM wrapper
     - ``frp_sram_bank``
   * - Sign-off configurations
     - ``signoff/frp_top.toml``, ``signoff/frp_port.toml``
   * - Locked limits
     - ``signoff/frp_top.limits.toml``, ``signoff/frp_port.limits.toml``

A partition has no identity of its own. The top tags each spine lane and
each request with the port number, and a config access finds its port by
hop count on a ring. One netlist and one layout therefore serve all eight
instances.

Data flow
---------

The DMA sends records on two 512-bit streams, ``ingest_west`` for ports 0
to 3 and ``ingest_east`` for ports 4 to 7. A record is a 16-byte header
followed by its payload in 16-byte lanes, and records are packed lane by
lane, so one beat can end one record and start the next. Each port asks the
DMA for data one venue at a time. The DMA answers the requests of a half,
in order, with a *grant* of whole records that fit the lines asked for.

The top checks each record against the grant that it answers and writes it
over its half's spine into the SRAM of its port. The port converts the
capture timestamp of each header into a due time in replay cycles, keeps the
head record of each venue in a tournament tree and releases the earliest
one when it is due and the pacing limits allow. The payload then streams
from SRAM to the MAC port. As records leave, their ring space is freed and
the port asks for more.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Place
     - Function
   * - Ingest, one per half
     - north band
     - Takes beats through a two-entry skid buffer, so ``tready`` comes
       from a register. Parses headers, checks each record against the
       head of the grant FIFO and keeps the write pointer of each venue
       ring in its four ports. Tags each lane with the port's row, the
       venue and the word address.
   * - Grant FIFO, one per half
     - north band
     - Holds the open grants of the half in request order. It is filled
       from the requests that the arbiter sends to the DMA.
   * - Spine stages
     - spine, beside the middle of each row
     - One register stage per row in each half. A beat for the south row
       passes four stages.
   * - Request path and prefetch arbiter
     - row stages, north band
     - One register stage per row on the way up. Round robin over the
       ports, adds the port number and sends on ``prefetch_tdata``. Config
       read responses share the stream.
   * - Config decoder
     - north band
     - Decodes config records, holds the top registers and drives the west
       and east register rings.
   * - Time base
     - north band
     - Captures ``replay_start`` next to its pin and counts replay cycles
       (48 bits). Sends time and state to each port through three
       registers.
   * - Reset pipeline
     - north band, row stages
     - Three register stages from ``rst_n`` to the ports.

The ingest unit needs no write queue at the ports because of the bank
striping described under `Memories`_. The lanes of one record always fall in
different banks. The ingest unit sends the lanes of one beat as one spine
beat, unless two records of the beat would write one bank of one port, or
the beat holds the ends of two grants (two adjacent markers, or the last
record of a grant and a marker), which the spine's one grant field cannot
carry. Such a beat goes as two or more spine beats in stream order. A spine
beat that would write a bank of a port that the previous spine beat wrote
waits one cycle in a hold register, and parsing stops while it waits. The
beats of one grant write different banks in turn, so the wait comes only
where a new grant of the same port starts on a bank just written. Every bank
therefore takes at most one write in any two cycles, which bounds the wait
of every read in the ports, and the partitions do not stall the spine.
Config accesses are taken one a cycle, so a beat that holds
several is parsed over as many cycles, and its spine beat leaves when its
last lane is parsed.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Spine input
     - Registers ``spine_`` and ``time_`` at the pins. Each valid lane is
       written into its bank in the next cycle.
   * - SRAM banks
     - Eight ``frp_sram_bank`` instances. A write wins its bank, and a read
       that loses retries in the next cycle. No bank is written in two
       cycles in a row.
   * - Request unit
     - Counts the free lines of each venue and applies the request rules
       of the interface specification.
   * - Header fetch
     - One fetch unit shared by the venues, which reads the next header
       from SRAM.
   * - Rescale
     - Computes the due time from the capture timestamp, the venue origin
       and the 16-bit ratio by a pipelined 48 x 16 multiply, four cycles
       deep.
   * - Leaves
     - One leaf per venue with the head record's due time, and three
       rescaled headers waiting behind it. An empty leaf does not win and
       does not block another venue.
   * - Tournament tree
     - Two register stages at every ``VENUES``. Above 16 venues the first
       stage holds three compare levels.
   * - Pacer
     - Compares the root with the time base in each cycle and releases it
       when it is due and the minimum gap, burst compression and token
       bucket allow. Counts late releases.
   * - Payload streamer
     - Reads the released record's words into a 16-entry FIFO, up to two
       words a cycle from any of the eight banks.
   * - MAC output buffer
     - Two entries ahead of the registered ``mac_`` outputs.
   * - Config node
     - Ring node of the port, and the port registers.

Release loop
~~~~~~~~~~~~

The head record stays in the tree until the pacer releases it. A record that
arrives later with an earlier due time therefore overtakes a head that is
still waiting. One release to the next takes four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - the pacer releases the root
   * - 2
     - the winning leaf loads its first waiting header
   * - 3
     - first tree stage
   * - 4
     - second tree stage, new root valid

Four cycles a decision give exactly 250 decisions per 1,000 cycles, the
target, so the loop must not grow at any ``VENUES``. A replacement header
takes nine cycles from the decision to its leaf: one to issue the fetch,
one for the bank grant, three for the read and four for the rescale. Three
waiting headers cover three decisions, twelve cycles, which leaves three
cycles to spare.

A venue has one header read at a time, because the next header's address
comes from the length of the one being read. Header fetch takes that length
from the bank's output a cycle before the word returns, so a venue's reads
can follow each other every three cycles while its decisions come every
four. A venue that wins decision after decision therefore makes up a cycle
with each read that does not wait, and the cycles lost to waits do not add
up over the run. The venue of the last decision and every venue that has
just won one use a request register of their own, ahead of the round robin
in which the other venues' refills share the second register. A read from
this leading register goes ahead of payload reads and waits only for a
spine write. No bank is written in two cycles in a row, so the read waits
one cycle at most, and the winning venue's reads come at least once every
four cycles, the decision rate. Its three waiting headers and three spare
cycles therefore last however long the run of wins is. A read of another
venue that has just won can hold the leading register when the run begins,
which costs the run at most three cycles once, within the spare cycles.
Reads from the second register also yield to payload reads.

No decision waits for a header on its way to its leaf. A record that is not
in its leaf when the loop closes takes part in a later decision. The
interface specification (Release and pacing) gives the cycles from a
record's header lane on the ingest stream to its first decision. Nine of
them are the fetch to the leaf and two the tree stages, and the rest are
the ingest path to the ring and the spine hops to the port. The ingest unit
sends one grant end a spine beat, so every grant end still ahead of the
record in the ingest unit adds a cycle, and so do every cycle that a spine
beat ahead of the record, or of its own, waits for a bank just written and
every cycle that its header read waits.

Payload streamer
~~~~~~~~~~~~~~~~

A MAC beat is one word, and the streamer needs one read a cycle on average.
It reads up to two words a cycle from a window of the next eight words of
the head packet, one word in each bank, and skips the banks that a spine
write or a leading header read takes in that cycle. A word waits only while
its bank takes such an access. Neither comes to one bank in two cycles in a
row, and leading reads come about once a decision, so a word waits a few
cycles at most, while the other words of the window are read meanwhile.
The window slides past the words read in order one cycle after their
reads, so that the slide starts from registers. A bank is then read at
most every other cycle, and two reads a cycle from eight banks still keep
the average of one.

A packet's first beat waits until the whole packet is in the FIFO, or its
first eight words for a longer packet. From then on the reads stay ahead of
the beats, so no beat of a started packet comes late. After an idle beat, a
short packet also waits for the words of the next one while more are on
their way, so that the FIFO runs ahead of the MAC port again. Back-to-back
packets leave with no idle beat while ``tready`` is high and each packet's
words are in when the one before it ends. Where spine writes and header
reads delay those reads, idle beats come between packets, never inside one,
and the backlog that they leave keeps the later packets back to back. The
16-entry FIFO also absorbs the spine's write bursts.

Time base and config
~~~~~~~~~~~~~~~~~~~~

The time base runs from start, holds while paused and returns to 0 at stop.
Its value goes from the north band register to a register at each row stage
and then to the partition's input register, three cycles for each port. The
longest of these hops, to the south row, is 747 to 787 um and fits in one
cycle.

The ratio and the venue origins are protected registers. An accepted write
empties the leaves, the waiting headers and the rescale pipeline of the
port, and header fetch restarts from each venue's oldest unreleased record.
No due time computed with the old value survives. ``STATUS`` bit 0 shows
when the refill is done. A start before then runs the time base, and
releases wait for the refill.

``RATIO`` counts replay cycles per captured nanosecond in 8.8 fixed point,
because the due time is compared with a time base in cycles. The reset value
0x0110 (1.0625) replays in real time at 1.0625 GHz, and a larger value
replays slower.

The config decoder drives two rings. The west ring runs from the north band
to the north edge of ``u_port0``, through each partition from its north edge
to its south edge and across each row channel, and back up the spine from
the south edge of ``u_port3``. The east ring does the same through
``u_port4`` to ``u_port7``. Each node takes the access whose hop count is
zero and decrements the others.

Reset and flush
~~~~~~~~~~~~~~~

``rst_n`` reaches the ports through the three-stage reset pipeline. You hold
it low for at least 16 cycles, which clears that pipeline and the longest one
behind it. No port accepts or offers a transfer while the logic behind it is
in reset.

The DMA is not reset with the block. After reset the top sends a flush
request before anything else, and each ingest unit discards all beats
unparsed until the DMA's flush marker returns. ``tlast`` is set only on the
flush marker, which travels alone in its beat. A record cut short by the
reset is therefore not parsed as a header. The ports may request data only
after both markers have returned, and no grant from before the reset is
written.

Memories
--------

Each partition has eight single-port ``fakeram_256x128`` macros behind the
``frp_sram_bank`` wrapper. A macro is 16.72 x 84 um with 267 signal pins on
M4 along its left edge and obstructions on M1 to M4. It stands upright, in
the kit's orientations only (R0, MX, MY or R180): fins and poly run one way
in the process and M4 runs east-west, so a memory turned by 90 degrees could
not be built and its M4 pins would be entered across M4's direction. Every
step reads the kit's abstract as it is.

The 2,048 words of a port are shared out as one ring per venue:

``RING_WORDS = floor(2048 / VENUES / 8) * 8``

Word W is held in bank ``W mod 8``. Because each ring size is a multiple of
8, each ring starts in bank 0 and the striping holds across a wrap.

.. list-table:: Ring size against VENUES
   :header-rows: 1

   * - ``VENUES``
     - ``RING_WORDS``
     - Bytes
     - Accepted
   * - 8
     - 256
     - 4,096
     - yes, this design
   * - 16
     - 128
     - 2,048
     - yes
   * - 21
     - 96
     - 1,536
     - yes
   * - 22
     - 88
     - 1,408
     - no

A ring must hold the largest record, a header and 1,518 bytes of payload in
96 words. At 22 venues or more a ring is too small, and a venue holding such
a record would stall for good. Trial synthesis may choose 8 to 24 venues per
port, and this design narrows the range to 8 to 21. An elaboration check
refuses a larger value.

The kit's simulation model of the macro ORs a write into the old word. A
header written over an old one on a ring wrap would then read wrongly (a
length of 60 ORed with 64 reads as 124). The project's simulations use a
plain-write model with the same ports, and the sign-off configurations name
it as the macro's model.

The macro's Liberty view is typical only. Paths through the SRAM are timed
with a 10% derate, and each figure that rests on that view is an estimate.

Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn for the west column, with the spine on its east
edge. The east instances are placed mirrored (MY). Utilization counts the
macros with the cells.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Figure
   * - SRAM, 8 x 16.72 x 84 um
     - 11,236 um2
   * - Standard cells, about 27,000
     - about 4,300 um2
   * - Sum
     - about 15,540 um2
   * - Outline at 52% utilization
     - 15,540 / 0.52, about 29,900 um2
   * - Width at 1.3:1, sqrt(29,900 / 1.3)
     - 152 um
   * - Height, 29,900 / 152
     - 197 um (152 x 197 = 29,944 um2)

At 8 venues synthesis gives 31,677 cells and 16,254 um2 with the macros
(run ``port_venues``). The flow swaps the flops for scan flops after the
floorplan, which adds 940 um2, and the taps add about 80 um2, so the netlist
that enters placement holds about 17,275 um2. Starting utilization is
counted on that netlist, as a flow that inserts scan in synthesis would
count it. At 52% it needs 33,220 um2, and at 1.3:1 that is 159.6 x 207.8 um.
Rounded up to whole sites, M5 tracks and rows, the outline is 159.84 x
208.17 um (2,960 sites of 0.054 um, 771 rows of 0.27 um, 33,275 um2). The
first outline, 152.064 x 197.1 um, was sized for 27,000 cells and started
at 58% with scan.

The banks stand in four columns of two, as two facing pairs: from the outer
edge a column in MY (pins east), the outer channel, a column in R0 (pins
west), a column in MY back to back with it, the inner channel and a column
in R0. The banks are flush with the south edge and the north edge (the
north bank at y 124.152 um, the highest place where its flipped pins land
on M4 tracks), so the street between the two banks of each column is
40.15 um tall. Each south bank keeps its address and control pins at its
north end and each north bank is flipped, so every bank's controls face the
street. The four columns take 4 x 16.72 = 66.88 um of the width.

The street carries every wire between the spine-side strip and the banks:
the 528-wire lane bus, one 384-bit read bus (two stream words and the header
word), the banks' addresses and the 147 MAC wires to the outer edge, about
1,130 in all on about 1,770 M2 and M4 tracks. Each channel's lane and read
selection stands at its junction with the street (module
``frp_bank_select``), so a channel carries only its own banks' wires, 532
for each facing pair (128 write data, 128 read data, address and controls
of each bank). The inner channel adds the outer channel's three words to
its own, so one read bus reaches the strip.

The widths come from the routed trial of one pair (run
``port_pair_trial``) and the whole partition (run ``port_upright``). A
pair's 532 wires route clean in a 20 um channel. Every bus to the outer
channel passes the inner junction, though, and where the inner junction's
cells filled the street their pins took its M2 tracks and the router left
thousands of violations there. The inner channel is therefore 28 um, its
lane selection stands in the channel's two 8 um mouths beside the street,
next to the banks that it writes, and its read selection in an 8 um band
across the street, whose rest holds no cells. The outer channel is 20 um
and its selection fills the street over it, 2 um back from the columns,
because only the MAC wires pass it. The strip keeps 159.84 - 66.88 - 20 -
28 = 44.96 um, and the cells at the street's mouth into it are thinned to
40%, since every bus fans out there. The street stretches over the columns
hold no cells, and the channels outside the junctions hold their banks'
registers only.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - spine side
     - M4
     - ``spine_``, ``time_``, ``request_``, ``clk`` (mid-height), ``rst_n``,
       ``scan_`` (south half)
   * - outer
     - M4
     - ``mac_``, across the street, with their registers next to them
   * - north
     - M5
     - ``ring_in_``
   * - south
     - M5
     - ``ring_out_``

Ingest, header fetch, rescale, tree and pacer are placed in the logic strip.
The partition routes on M1 to M5, and its supply straps end on M5.

The M5 straps (a VDD and VSS pair every 5.376 um) run the height of the
partition and cross the banks' horizontal M4 supply stripes, with vias onto
every stripe of their own net. Within 1.2 um of the outer edge they are
cleared over the street, because their via stacks would block the MAC pins'
M4 exits, and those rows are fed from the next pair. The straps are the
partition's supply pins, and are 0.408 um wide for the current that the
top feeds into them (see Budgets). The vias from the rails up to the
straps stay three cuts wide, so that the wider straps take no more M3
tracks.

Top
~~~

The eight partitions sit in four rows of two about a north-south spine.
``u_port0`` to ``u_port3`` form the west column from north to south, and
``u_port4`` to ``u_port7`` the east column. Ingest and prefetch pins are at
the north end of the spine beside the DMA engine, and each MAC port is on
its partition's outer edge.

.. list-table:: Die size
   :header-rows: 1

   * - Direction
     - Sum
     - Size
   * - width
     - 6 margin + 159.84 + 11.93 spine + 159.84 + 6 margin
     - 343.71 um
   * - height
     - 10 south band + 4 x 208.17 + 3 x 6 channels + 40 north band + 10
       margin
     - 910.71 um

The north band holds the ingest units, the config decoder, the time base
and the prefetch arbiter. The south band carries the clock trunk and the
scan pins. The first plan gave the north band 24 um. There its units were
47% full after placement and spilled into the head of the spine, and the
junction of the band, the spine and the first row held nearly every
violation of the detailed route (run ``top_route_junction``). At 40 um the
band is 37% full and the junction routes.

The spine's edges lie on the global router's 0.57 um grid, so the spine is
21 grid cells wide and measures 11.93 um once the partitions are snapped to
their tracks. An edge inside a grid cell left the router one to three tracks
across it, and the hops then took M7 in the spine. Synthesis gave the top 37,715 cells of its own (6,933 um2),
against the first estimate of 14,000, which counted neither the two 512-bit
ingest paths with their three-entry buffers nor the eight row stages of four
147-bit lanes. Those hold about 16,300 registers, and because the kit's scan
flops have an inverted output only, about 8,000 inverters stand behind
them. The top's planned size is therefore 37,000 cells, and its limit
74,000, twice that. No function was cut and none was added. They take about a quarter of the roughly
26,600 um2 of spine, bands and channels. The bands are sized for wiring and
the clock, not for cells.

The two spine buses have about 1,160 wires, and a 12 um spine has about 190
M7 tracks at 64 nm. Each half's bus therefore runs on M7 over the spine-side
logic strips of its own column, about 1,060 tracks wide, and drops into the
spine at each row stage. Top signals route up to M7, and M8 and M9 carry the
supply grid. The M8 straps run every 5.4 um for each net, so that the
partition's M5 straps meet a strap of each net and get stacks down to them.
Each stack on a partition strap has five columns of cuts in four rows,
about 1.4 ohm from M5 to M8. Over the spine-side halves of the partitions,
where the spine buses and the hops run on M6 and M7, a full-height strap
keeps one stack every 10.8 um, because a stack at every crossing there left
the top's ECO unable to route the hops (run ``top_ir_pins``).

The row stages draw up to 40 uA/um2 across the spine, so a wide M5 pair
(0.408 um, five columns of cuts in each stack) runs down the spine 1.5 um
west of its middle, clear of the clock trunk on M7. The top's M5 straps
stand back 1 um from each ring crossing at the partitions' north and south
edges, and the rows are cut out of the crossings (in the band up to one M8
pitch above them), since rows there would be fed only from the straps
21.6 um apart on either side.

The hop repeaters draw about 10 uA/um2 in the row channels between the two
columns' ring crossings. Each channel therefore has a second M5 pair halfway
along the 5.4 um pattern and a pair 0.2 um outside each side of every
crossing, cut back to the channel, and the top row's stage has a pair 1.2 um
inside the spine's east edge. With these the top's static drop is 0.77% on
VDD and 0.75% on VSS.

A hop leaves the spine on M6 for a free M7 track over the partition strip,
crosses the row channel and comes back on M6 to the next row stage. With
1,160 wires fanning out over the strip, the routes of the hops between rows
are 350 to 700 um long, and held whole they reached up to 890 ps of slew at
the slow corner against the library's 320 ps. Each row hop whose global route
is longer than 300 um therefore gets a repeater (``BUFx6f``) in the row
channel, where its route crosses it, since the channels are the only rows
along its way. Both pieces stay held on M6 and M7.

The outer margins keep rows 3.9 um wide, fed by a pair of M5 straps of their
own. They hold the buffers of the MAC ports, which otherwise meet their
partition's pins with no cell between. Every other port also gets a buffer
right inside its pin.

Clock
-----

``clk`` enters at the south-west corner from the chip's clock generator.
A buffered trunk runs east on M6 along the south band to the spine, then
north on M7 up the spine to the root. The root is placed where the branches
to the north and south row pairs are of equal length. From there the H-tree
branches north and south to the middle of each row pair, again to the
middle of each row, and east and west on M6 to the ``clk`` pin of each
partition. Every branch has the same length and load.

The H-tree script places SLVT repeaters: ``BUFx24`` on the trunk, at the
root and at the two pair branch points, and ``BUFx16f`` at the row taps, on
the branch to the north band and at the roots of the top's own registers.
LVT repeaters would spend about 25 ps more on the trunk alone, most of the
margin in the budget below. The top's own registers in each row hang from
that row's tap through a local tree matched to the partition's internal
latency. The tree is placed and routed by a script that reads the
floorplan, and make rebuilds it.

.. list-table:: Insertion delay budget at SS
   :header-rows: 1

   * - Segment
     - Length
     - Planned
   * - port driver (the SDC's driving cell)
     -
     - 25 ps
   * - trunk, pin to root
     - about 607 um
     - 200 ps
   * - H-tree, root to partition pin, three branch points
     - about 327 um
     - 120 ps
   * - partition, pin to its mean register
     -
     - 210 ps
   * - margin
     -
     - 40 ps
   * - limit, pin to any register
     -
     - 595 ps

.. list-table:: Insertion to the latest register, run ``closure_5``
   :header-rows: 1

   * - Extraction
     - SS
     - FF
   * - layout flow's, which the target is judged on
     - 581.3 ps
     - 401.7 ps
   * - sign-off's
     - 680.9 ps
     - 524.2 ps

Both rows are late arrivals with the 5% OCV derate, read by the project's
own clock check on the routed top and partitions. The target is judged on
the layout flow's extraction, because sign-off's takes the trunk's 0.16 um
M6 and M7 wires at the rules file's one width (2,198.4 against 584.3 ohm
for ``clk_trunk_0_net``), a fault of the sign-off command that
``signoff/pending`` lists under ``top_insertion``.

Tap arrivals must lie within 25 ps of each other at SS and FF, and the skew
must be within 100 ps. Ring hops, spine-to-partition paths and request
paths launch and capture on different branches. Their hold is closed with
the OCV applied to the branches below the common point, at both corners.

Budgets
-------

.. list-table:: Levels
   :header-rows: 1

   * - Item
     - Top
     - Partition
   * - Cells, estimate
     - 37,000 (first estimate 14,000)
     - 27,000
   * - Cells after synthesis (8 venues)
     - 37,715
     - 31,677
   * - Cells, limit (twice the estimate)
     - 74,000
     - 54,000
   * - Die area, at most
     - 313,800 um2
     - 33,400 um2
   * - Static IR drop per rail
     - 1.5%
     - 1.5%
   * - Top routing layer
     - M7
     - M5
   * - Supply layers
     - M8, M9
     - up to M5
   * - SLVT share of cells
     - at most 32%
     - at most 32%
   * - Hold buffers, share of standard-cell area
     - under 10%
     - under 10%

The two IR-drop shares add up to the 3% allowed per rail, because the drops
of the two levels add. The shares were first 1.0% for the top and 2.0% for
the partition. The partition measured 0.57% on its own straps (run
``make_signoff_2``), while the top's grid carries the current of all eight
partitions, about 96 mA each, from M9 down to their M5 pins, so the shares
are now 1.5% each. The drop over both levels is still held to 3%. In the IR
analysis each SRAM is taken at 3 mW.

Most of the top's share is spent between M8 and the partitions' own M5
pins. Each pin carries about 2.4 mA to its nearest stack, so the pins are
0.408 um wide (1.13 ohm/um) and their stacks have five columns of cuts.
With 0.12 um pins and single-column stacks (7.05 ohm), and every other stack
taken off over the spine-side halves, the top dropped 30.5 mV at a partition
node, 21.2 mV of it on the pin and 8.5 mV in the stack (run ``top_ir_pins``).
With the wider pins and the same thinning the node drops 9.6 mV (1.37%),
6.8 mV of it on the pin, and the partition's own drop is 0.38% (VDD) and
0.36% (VSS) (run ``closure_1``).

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
Setup uncertainty is 30 ps and hold uncertainty 8 ps, which leaves a path
911 ps of the 941 ps period.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered next to its pin. A path between the
levels, or between neighbors, has a register close to each end. The first
cut of the partition budgets is below. The MAC budgets are the top's plus
about 20 ps of wire to the die edge. The budgets are refined in
``signoff/frp_port.toml``.

.. list-table:: First-cut partition budgets (func)
   :header-rows: 1

   * - Ports
     - Budget
     - Left to the partition
   * - ``request_``, ``ring_out_`` (out)
     - 650 ps output delay
     - 261 ps, clock to pin
   * - ``spine_``, ``time_``, ``ring_in_``, request ready (in)
     - 300 ps input delay
     - 611 ps, pin to register
   * - ``mac_`` data, keep, last, valid (out)
     - 350 ps output delay
     - 561 ps, clock to pin
   * - ``mac_tready`` (in)
     - 395 ps input delay
     - 516 ps, pin to register

A ring hop sums to 261 ps + 20 ps of wire + 611 ps = 892 ps against the
911 ps available, which leaves 19 ps. The clock terms below the common
point are not in that sum. For a hop between row pairs (``u_port1`` to
``u_port2``) the common point is the root, and 5% OCV on the 360 ps below it
on each side is about 36 ps. The first cut is therefore an upper bound on
each side, not a closure. The real hop paths run from a register next to one
pin to a register next to the other and use far less than the budget. The
flat timing run holds each neighbor pair to the sum with the clock terms in.

Throughput
----------

The workload run measures two figures, each the minimum over the eight
ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Traffic
     - Target
   * - ``port_beats_per_kcycle``
     - 64-byte packets on all ports, each ``tready`` high three cycles of
       four, MAC beats accepted per 1,000 cycles
     - at least 750
   * - ``decisions_per_kcycle``
     - 64-byte packets prefilled while paused, ``tready`` high, packets
       released per 1,000 cycles
     - at least 250

A 64-byte packet is one header lane and four payload lanes, five lanes for
four MAC beats. Three MAC beats every four cycles on a port need
0.75 x 5 / 4 = 0.94 lanes a cycle, and four ports of a half need 3.75 of
the spine's four lanes, a load of 94%. The remainder pays for split beats,
config records and bare grant markers, which the 32-line minimum request
keeps rare. The workload run reports the spine load with the figures.

Test
----

The design has full scan with 18 chains, two through each partition
(``scan_in[2p+1:2p]`` for port p) and two in the top (bits 17:16). Shift
runs at 100 MHz in the ``shift`` mode. Every clock gate is an integrated
clock gate whose test enable is tied to ``scan_en``, and shift reaches all
registers. A scan load leaves an arbitrary state. Before functional operation
you hold ``rst_n`` low for at least 16 cycles.
