Bungalow-FRP design review
==========================

Before design work began, the plan was reviewed by engineers who had no part
in writing it. They worked concrete cases through it by hand and recomputed
its budgets. Every finding below is a case that fails under the plan as it
was then, with the fix that the specification now contains and the run that
is meant to cover it. Rows R1 to R10 come from that review. Rows R11 to R15
come from a second review of the specification with those fixes in, and
rows R16 to R20 from a third review of the changed floorplan (the partition
outline sized with its scan flops, the supply pieces in the bank channels,
the 40 um north band and the 910.71 um die). Rows R21 to R28 come from a
review of the first full pass and of the upright bank arrangement that
followed it (R31 too), and rows R29 and R30 from verification, from the
survivors of a mutant draw and from a measured run. Rows R32 and R33 come
from a review of the closure plan, and rows R34 and R35 from the top's
sign-off on the upright partition. Rows R36 to R38 come from run
``closure_1``, and row R39 from run ``closure_3``. Rows R40 to R48 come
from simulation of ``frp_top``, and of ``frp_port`` at 21 venues, from their
pins against the specification. A run still open is named as such.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pacer takes the head of venue B (due in 1 ms) and holds it. A
       refill of venue A then arrives with packets due in 2,000 cycles.
       They wait behind B and leave about 48,000 cycles late, out of order.
     - high
     - The head stays in the tree until it is released, and the pacer
       compares the root with the time base in every cycle. The release
       loop is release, refill and two tree stages.
     - bench run ``overtake``, a late venue with earlier due times;
       release order and ``LATE`` checked, passes
   * - R2
     - A reset in mid-grant clears the claims while the DMA finishes the
       old grant and then sends the new one, 210 lines into a 128-line
       ring. A dropped record's lines stay claimed. A venue 4 record inside
       a venue 3 grant overwrites the ring of venue 4.
     - high
     - The DMA answers each half's grants in order and marks the last
       header. The ingest unit keeps the open grants in a FIFO, checks
       every record against the head grant and releases unused and dropped
       lines at the grant's end. After reset a flush request goes out, and
       ingest is discarded until the flush marker returns.
     - bench runs ``reset`` (mid-grant with the DMA model still sending,
       first access after reset) and ``bad_records`` (bad type and wrong
       venue inside a grant), both pass
   * - R3
     - At 24 venues a ring is 80 words and a 1,518-byte record needs 96, so
       the venue stalls for good. Above 16 venues a tree of five levels in
       three stages takes five cycles a decision, 200 per 1,000 cycles.
     - high
     - ``VENUES`` is held to 8 to 21 by an elaboration check, with the
       reason in the specification. The tree has two stages at every
       ``VENUES``.
     - ``make venues-check`` (7 and 22 refused, run ``venues_check``),
       trial synthesis at 8 to 21 venues (run ``port_venues``), placed
       timing at 8 venues (run ``port_place``), 1,518-byte records in
       ``workload``
   * - R4
     - With writes winning the bank and one read a cycle, the streamer
       loses about one read in eight while the spine writes into its port.
       It delivers about 0.875 beats a cycle, 211 to 219 decisions per
       1,000 cycles, and four-lane grant bursts halve its read rate.
     - high
     - The streamer reads up to two words a cycle from a window of eight,
       one in each bank, into a 16-entry FIFO. The ingest unit writes no
       bank in two cycles in a row, and a packet's first beat waits until
       the packet, or its first eight words, is in the FIFO, so a started
       packet never pauses.
     - bench run ``workload``, both throughput figures with full-rate
       spine writes into the same ports: 750 and 250. Bench run
       ``spine_stall`` fails on the earlier RTL and passes.
   * - R5
     - With one small grant per freed packet, every 5-lane record is
       followed by a 1-lane marker. The spine then needs 4.5 lanes a cycle
       (112%), and a port reaches about 667 beats per 1,000 cycles.
     - high
     - The grant's last header carries the end-of-grant flag, a bare marker
       answers only an empty grant, and a request asks for at least 32
       lines.
     - bench run ``workload`` at 64-byte packets on every port: spine busy
       in 995 of 1,000 cycles, ``port_beats_per_kcycle`` 750
   * - R6
     - Rings and headers fill while stopped at a ratio of 1.0625. The ratio
       is then changed and replay starts. The first 48 packets of each port
       keep their old due times and interleave wrongly.
     - medium
     - A ratio or origin write while stopped empties the leaves, the waiting
       headers and the rescale pipeline, and header fetch restarts from the
       read pointers. A status bit shows when the refill is done.
     - bench run ``ratio``, every due time checked by the model, passes
   * - R7
     - The kit's macro model ORs a write into the old word. At the first
       ring wrap a length of 60 ORed with 64 reads as 124, and header fetch
       walks into payload.
     - medium
     - The project's simulations use a plain-write model of the macro, and
       the sign-off configurations name it as the macro's model.
     - bench run ``workload``, every ring wrapped at least three times,
       passes
   * - R8
     - In an unrotated 4 x 2 SRAM array the 1,602 pins of the inner columns
       and the 147 MAC wires must cross east to west in the 29 um between
       SRAM rows, where M2 and M4 give 1,409 tracks.
     - high
     - The SRAMs are turned R90 in four facing pairs along the outer edge.
       Each pair's pin channel opens onto the logic strip and holds the
       bank registers, and the MAC pins sit at a channel.
     - routed trial of one pin channel (run ``port_channel_trial``: clean
       only with the macro's M4 obstruction pulled back from its pin edge),
       floorplan check in CI (run ``port_floorplan_check``); partition
       global route with no edge short and detailed route with no
       violation (run ``port_rebuild``)
   * - R9
     - With ``ring_out_`` at 400 ps out and ``ring_in_`` at 350 ps in, the
       two partitions may spend 511 + 561 ps on a hop that has 911 ps,
       163 ps too much in the flat run.
     - medium
     - Every partition port is registered next to its pin. Outputs have
       650 ps out and inputs 300 ps in, and a hop sums to 892 ps before the
       clock terms.
     - flat timing run per neighbor pair at SS and FF, for ring hops, spine
       to partition and requests: every pair met on the routed design (run
       ``own_checks_routed``)
   * - R10
     - The die is 858 um tall with the bands as drawn and the trunk is
       590 um. With LVT repeaters, driver, trunk, tree and partition add up
       to 600 ps against the 595 ps insertion limit.
     - medium
     - The north band is 24 um (850 um die). The trunk is budgeted at
       590 um plus the 25 ps port driver, trunk and tree use SLVT
       ``BUFx12f``, the root sits at the equal-branch point and the
       partition tree has 210 ps.
     - insertion, skew and tap-spread script on the routed top at SS and
       FF, SLVT share script (run ``own_checks_routed``): skew, tap spread
       and SLVT share pass, insertion 673.4 ps at SS is open (R16)
   * - R11
     - Split claims on one venue lock a 1,518-byte record out for good.
       Four 32-line claims are each answered by an empty marker and sent
       again, and no claim is ever large enough for the record.
     - high
     - A venue has at most one open request, which asks for all of its free
       lines. After an empty grant the next request waits for at least 96
       free lines.
     - bench run ``review``, a 1,518-byte record behind drained small
       packets, passes
   * - R12
     - A beat holds two grant ends (two adjacent markers, or the last lane
       of a grant and a marker) while the spine has one grant-end field.
       One end is lost and its claim is never released.
     - high
     - The ingest unit splits such a beat, one grant end per spine beat.
     - bench run ``review``, two markers of one port in one beat, passes
   * - R13
     - After a reset in mid-record the ingest unit parses payload as a
       header and can step over the flush marker.
     - high
     - ``tlast`` is reserved for the flush marker, which travels alone in
       its beat. After reset every beat is discarded unparsed until
       ``tlast``.
     - bench run ``reset``, reset in mid-record with the beat held across
       it, passes
   * - R14
     - Due times in ns are compared with a time base in cycles, so a ratio
       of 1.0 replays 6.25% fast.
     - medium
     - ``RATIO`` counts replay cycles per captured ns (8.8). 0x0110
       (1.0625) is real time, and a larger value is slower.
     - bench run ``overtake``, the gap for 1,000 ns at 0x0110 lies within
       1,059 to 1,066 cycles, passes
   * - R15
     - The port budgets do not say which clock phase the outside registers
       use.
     - medium
     - Every port budget counts from the mean clock arrival at the port
       registers, which the SDC takes as a reference pin after the tree
       (``at_mean_arrival``). The integration notes require the outside
       clocks to be aligned to it at each corner.
     - budgets written with ``at_mean_arrival`` (sign-off's early sdc check
       passes at both levels); the whole run and the flat timing run are
       still open
   * - R16
     - With the taller die the trunk is about 607 um and the tree about
       327 um. At the plan's rates with the partition's measured mean
       arrival (233 ps at SS) the sum is 591 to 595 ps, and the limit
       holds for the latest register, not the mean.
     - high
     - The budget is judged on the routed top from the clock pin to every
       register and SRAM clock pin, the partition's latest register
       included. The trunk and tree are SLVT ``BUFx16f`` and ``BUFx24``.
     - insertion, skew and tap-spread script on the routed top at SS and
       FF (``make own-clock``)
   * - R17
     - The M5 straps over two back-to-back banks are cut at both pin edges,
       which leaves pieces of about 31.6 um that lie over the SRAMs only.
       The plan names no feed for them, and each SRAM draws 3 mW.
     - high
     - Every M5 piece of the partition, over the banks and in the channels,
       is a supply pin, and the top lands a stack on each.
     - partition sign-off ``ir`` with 3 mW on each SRAM (0.29%, passes),
       the top's stack check over every supply pin
       (``flow/frp_top/check_supply_pins.py``)
   * - R18
     - The MAC channel carries the 147 MAC wires besides its 532 bank
       nets, about 92% of its tracks at 16.80 um.
     - medium
     - No change. The MAC pins and their registers sit at that channel's
       west end, and the routed partition holds the channel's wires.
     - partition global route (0 edges short) and detailed route with no
       violation (run ``port_rebuild``)
   * - R19
     - The spine's stated width and the die width's sum do not agree with
       21 router grid cells (11.97 um) and the 343.71 um die.
     - low
     - The margins are 6.048 and 6.054 um and the spine 11.928 um after
       the placer snaps the partitions to tracks, and the floorplan script
       prints each edge.
     - metrics script on the routed top: spine 11.928 um, passes
   * - R20
     - Figures left from the smaller die: OCV below the common point of
       about 33 ps (36 ps now), the time base hop of about 720 um (747 to
       787 um now).
     - low
     - The figures are updated. The ring hop's first cut is 892 + 36 =
       928 ps against 911 ps before the register next to each pin, so the
       flat run, not the first cut, decides.
     - flat timing per neighbour pair at SS and FF (``make own-flat``):
       every pair met, ring hops +91.6 ps hold at SS and +45.0 ps at FF
   * - R21
     - Found in the first full pass. The banks stood turned R90, so every
       M4 pin and supply stripe was entered across M4's east-west
       direction. The partition routed only with an edited copy of the
       memory's abstract, and the top's DRC found 2,383 ``M4.W.2`` markers
       (M4 taller than 480 nm) on the via ends along the turned stripes. A
       memory turned by 90 degrees cannot be built in a FinFET process.
     - high
     - The banks stand upright (MY, R0, MY, R0 from the outer edge, flush
       with the north and south edges, a 40.15 um street between them),
       and every step reads the kit's abstract as it is.
     - run ``port_upright`` (0 router violations with the kit's view), the
       partition's DRC and LVS, and the floorplan check in CI, which
       refuses a turned bank and an edited view
       (``make check-floorplan-port-bad``)
   * - R22
     - With each channel selecting only its own banks, both channels send
       3 x 128 read wires and the street carries about 1,515 wires on about
       1,770 M2 and M4 tracks. Synthesis also built each read selection
       across both channels.
     - high
     - Each channel's selection is a module of its own
       (``frp_bank_select``) that synthesis keeps, and the inner channel
       adds the outer channel's words to its own, so one 384-bit read bus
       reaches the strip.
     - run ``port_upright``: every gcell edge within its free tracks, and
       the placed netlist proved equal to the RTL
   * - R23
     - With the lane selection beside each bank's write pins, the whole
       lane bus runs along the channels (836 wires in a 20 um channel).
     - medium
     - The lane and read selection stand at each channel's junction with
       the street, so a channel carries its own banks' 532 wires.
     - runs ``port_pair_trial`` and ``port_upright``
   * - R24
     - The first strap pair near the outer edge puts a via stack every row
       down the street, in front of the MAC pins' M4 exits.
     - low
     - The straps and their stacks are cleared within 1.2 um of the outer
       edge over the street.
     - run ``port_upright``: no router violation at the MAC pins
   * - R25
     - Found in layout. Every bus to the outer channel passes the inner
       junction (lane bus, the outer channel's read words and the MAC
       wires, about 1,100 in all). Where the inner junction's cells filled
       the street, their pins took its M2 tracks, and 5,357 to 7,027 router
       violations were left there.
     - high
     - The inner channel is 28 um and the outer 20 um. The inner lane
       selection stands in the channel's two mouths beside the street, its
       read selection in an 8 um band across the street, and the rest of
       that stretch of street holds no cells.
     - run ``port_upright``
   * - R26
     - Run ``port_place`` kept the best of eight placement draws (-38.4 to
       +14.7 ps), so the closure rested on a draw chosen by its result.
     - low
     - The draw stays at 1 and the build runs at a fixed six threads, at
       which the runs repeat exactly.
     - run ``port_upright`` at the committed draw
   * - R27
     - The top's own logic is 37,000 cells against the first estimate of
       14,000 (two 512-bit ingest paths and eight row stages of four
       147-bit lanes, about 16,300 registers, and about 8,000 inverters
       behind the scan flops' inverted outputs).
     - low
     - The top's planned size is 37,000 and its limit 74,000. No function
       is cut and nothing is added.
     - the cell count against the limit in every sign-off run
   * - R28
     - The ``tool:`` reason for sign-off's insertion delay of the top's
       clock trunk (690.1 ps against 595.6 ps with the flow's extraction)
       rested on the width of the trunk's wires, which the record did not
       show.
     - medium
     - The record shows the non-default rule in the DEF that sign-off
       reads, the 0.16 um width in the GDS and the two resistances of one
       trunk net (583.6 and 2,195.5 ohm).
     - run ``top_trunk_extraction``
   * - R29
     - A streamer that holds two released packets instead of three, and a
       MAC port whose ``tlast`` resets to 1, pass every run, because the
       specification says only that the streamer has room for another
       packet and nothing of the MAC outputs while ``tvalid`` is low. The
       model also wraps a due time whose product reaches 2^56, where the
       rescale unit saturates.
     - medium
     - The specification gives the release queue of three packets, the 19
       beats read ahead of the MAC pins, the MAC outputs held while
       ``tvalid`` is low (``tkeep`` and ``tlast`` 0 after reset) and the
       due time's saturation. The model judges ``RELEASED`` exactly behind
       a stalled MAC port, checks the MAC outputs in every cycle and
       saturates the due time.
     - bench runs ``pause`` (release queues behind stalled MAC ports),
       ``due`` (timestamps, origins and ratios at the ends of their ranges)
       and every run (MAC outputs), mutants 29 of 30 and 19 of 20 at the
       top (run ``tb_survivors``); the last carry term at bit 54 is proved
       equivalent and bit 23 of ``REQUESTS`` needs 8.4 million cycles
   * - R30
     - Empty venues ask again after every empty grant. The ``review`` run
       carried 2,122 and 2,139 grant markers in 7,219 cycles on the two
       streams, each ending a grant, which could take spine beats and
       prefetch slots from a port with data.
     - medium
     - No change. Beside empty venues on all seven other ports (976 empty
       grants per 1,000 cycles) port 0 keeps 750 beats per 1,000 cycles,
       as beside full rings, and the west spine's load rises from 252 to
       652 beats per 1,000 cycles (986 with six busy ports).
     - bench run ``review``, each busy port at least 750 beats per 1,000
       cycles (run ``tb_empty_venues``)
   * - R31
     - Found in the first full pass. The partition's mean register arrival
       was 233 ps against its 210 ps share, and the latest register was
       reached at 595.6 ps at SS against 595 ps.
     - medium
     - Open. On the upright partition the latest register is reached at
       621.5 ps at SS with the flow's extraction, about 287 ps of it in the
       partition's own tree. Scripted upper levels (group, region and tap
       drivers), a tree scripted to the leaves, clock gates sized and
       copied for their registers, and wide upper nets were tried. None
       brought the latest register near the 245 ps that 15 ps of margin
       needs with a layout that routes, so the stock tree stays.
     - clock script on the routed top at SS and FF (runs
       ``port_clock_latency``, ``port_clock_scripted`` and
       ``closure_1``); listed in ``signoff/pending``
   * - R32
     - Review of the closure plan. With the IR shares at 1.5% each, the
       partition's 0.12 um M5 supply pins carry about 2.4 mA each at the
       nodes where sign-off feeds the partition's current. The pin loses
       13.9 mV over 1.5 um at 3.9 ohm/um, and the single-column stack of
       7.05 ohm another 16.9 mV (30.8 mV against 30.5 mV measured). Twenty
       rows of cuts still leave about 11 mV (1.58%) and cover about 25 M6
       tracks a stack.
     - high
     - The partition's M5 straps, and so its supply pins, are 0.408 um
       wide (1.1 ohm/um) and the top's stacks on them take five columns
       of cuts. A stack at every M8 crossing on the spine-side halves of
       the pins too left the top's ECO reroute at 3,402 markers among the
       hops, so those halves keep one stack every 10.8 um.
     - sign-off ``ir`` at both levels and the own check over both levels
       at 3% (runs ``top_ir_pins`` and ``closure_1``)
   * - R33
     - Review of the closure plan. Clock wires of the default width, which
       both extractions price alike, put the insertion near the 724 ps
       that sign-off already reads, and parallel default-width strands
       add capacitance (the 0.288 um trial made the taps 29 ps later), so
       either misses 595 ps with a 210 ps partition tree. The hand-set
       hold adders of the top's ECO (10 and 20 ps) follow the gap between
       the two extractions and were short by 13.0 ps at FF into the
       prefetch queue.
     - high
     - The wide wires stay, and the insertion is judged on the flow's
       extraction under the listed fault of the command. The top's ECO
       derives each capture register's hold margin from the two
       extractions' clock arrivals at its launch and capture branches.
     - own clock check at SS and FF, sign-off hold at SS and FF in both
       modes, flat timing per neighbour pair (runs
       ``top_hold_extraction`` and ``closure_1``)
   * - R34
     - Found in the top's DRC of run ``make_signoff_2``. In the SRAM's
       abstract, 67 of the 267 signal pins share an M4 track with a supply
       stripe, 24 nm tip to tip against the 40 nm of ``M4.S.2``. The top's
       GDS drew the bank from that abstract, and DRC found 654 markers on
       a fifth of the windows, all between two shapes of the abstract.
     - high
     - The SRAM stays an empty reference cell in the top's GDS, as in the
       partition's, and the integration notes say that the memory's layout
       is merged at chip assembly and that the 24 nm gap must be checked
       against it.
     - top DRC on the default windows and two more draws with no
       ``M4.S.2`` marker, and top LVS with the empty cell (runs
       ``top_gds_sram`` and ``closure_1``)
   * - R35
     - Found in run ``make_signoff_2``. The first row's east stage drives
       ``u_port4/spine_data[508]`` at 334.4 ps at SS and 309.7 ps at TT
       against 302 ps. The ECO had placed the hop's repeater at the mean
       of its loads, which lie north and south of the driver, so the
       repeater stood beside the driver and both long arms stayed on it.
     - medium
     - The ECO splits such a hop's far loads into a north and a south
       group, each with its own repeater, and splits every held hop over
       285 ps (5% under the limit).
     - sign-off ``electrical`` at SS and TT in both modes (runs
       ``top_hold_extraction`` and ``closure_1``)
   * - R36
     - Found in the top's DRC of run ``closure_1``. The partition's vias
       from its 0.408 um M5 straps onto the bank stripes carry M4 pads of
       0.408 x 0.096 um, whose 96 nm height M4.W.3 bars under 0.48 um of
       length. In the partition's own run the bank's abstract stripe is
       drawn under each pad, so no marker shows, but the top's GDS leaves
       the bank an empty cell: 8,846 markers on a fifth of the windows. The
       218 partial vias where a strap crosses a stripe's pin end left pads
       24 nm from the router's pin wires (68 ``M4.S.2`` markers).
     - high
     - Each pad onto a bank stripe is drawn 0.504 um long, inside the
       stripe, and the partial vias at the stripes' pin ends are removed.
     - top DRC on the default windows and two more draws, partition DRC
       (runs ``closure_2`` and ``make_signoff_3``)
   * - R37
     - Found in run ``closure_1``. A split round's route in the top's ECO
       ended with 13,193 markers, and the next round's route rerouted the
       spine's hops around them, so 14 held nets came out over 285 ps
       after a round that split one, and ``hop_split11032`` reached
       399.5 ps at SS in sign-off.
     - medium
     - A round whose route leaves over 50 markers routes on from its wires
       (up to four calls), and the rest are mended before the next round's
       extraction; up to eleven rounds run.
     - sign-off ``electrical`` at SS and TT in both modes (runs
       ``closure_2`` and ``make_signoff_3``)
   * - R38
     - Found in the flat timing of run ``closure_1``. The flat run took the
       outside reference register as the mean over both levels' registers,
       6.8 ps earlier at FF than the register that the top's sign-off
       takes, so the ingest inputs read -2.8 ps of hold where the top's
       sign-off reads +4.0 ps. With the top's register the flat run's
       timer takes the register's late arrival for the hold of the MAC
       outputs (516.3 ps), where sign-off's takes its early arrival
       (453.6 ps), and three outputs of ``u_port6`` read -0.9 ps against
       +36.4 ps in sign-off.
     - medium
     - The flat run takes the reference register of the top's sign-off at
       each mode and corner, as the hand-off's constraints do. The
       difference between the two timers at the outputs is listed.
     - flat timing at SS and FF in both modes (runs ``closure_2`` and
       ``make_signoff_3``)

   * - R39
     - Found in run ``closure_3``. The top's ECO derived the outside inputs'
       hold margins from each register's clock arrival midway between early
       and late, while a hold check takes the capture register's late and
       the reference register's early arrival, with no common branch
       credited. Sign-off's extraction makes the clock paths about 120 ps
       longer at FF, so the derates spread the two ends further apart there:
       126 ingest ends missed hold at FF by up to 4.4 ps. The ECO also named
       the register nearest the mean arrival as sign-off's reference, but
       about 1,300 registers lie within 1 ps of the mean and sign-off took
       another one, and it took its own session's reference from a second
       call on the extracted wires, while its SDC had taken one before
       extraction.
     - high
     - The ECO derives each input's hold margin from the capture's late and
       the reference's early arrival (setup: the reverse) in both
       extractions, takes the worst of every register within 1 ps of the
       mean as sign-off's reference, and reads its own session's reference
       back from a hold report. The flat check's output hold, which takes
       the reference's late arrival, gets its margin from each output's
       slack in both extractions.
     - sign-off hold at SS and FF and setup at SS in both modes, flat timing
       at SS and FF (run ``closure_4``)

   * - R40
     - A DMA that answers a request in the cycle after it: the record's first
       lane reached the ingest check three edges later, while the grant was
       still on its way from the queue to the head, so the record was
       dropped. An empty grant's marker was ignored, so its grant never
       ended, and every later record of the half was dropped.
     - high
     - A grant that finds the ingest queue empty loads straight behind the
       head, so a record taken at any edge after its request's meets it.
     - testbench run ``grant_latency``, at 8 and 21 venues (run
       ``closure_5``)

   * - R41
     - A grant marker or a flush marker with a length field above 0 took
       ceil(length / 16) payload lanes, so the lanes after it were lost or
       parsed out of step, and a grant marker ended its grant late.
     - high
     - Both marker types take one lane whatever their length field.
     - testbench run ``marker_length`` (run ``closure_5``)

   * - R42
     - The ingest unit sent every segment of a beat that wrote a lane or
       ended a grant as a spine beat of its own, so beats that the split
       rule keeps whole (a marker and a written header, a config record
       between writes) took two or three spine beats.
     - low
     - The segments of a beat gather into one spine beat, which is split
       only for two writes to one bank of one port or two grant ends.
     - testbench run ``split_rule``, and exact ``SPLIT_BEATS`` and
       ``SPINE_BEATS`` reads in every run (run ``closure_5``)

   * - R43
     - A venue that won decision after decision: its next head took nine
       cycles from the decision to its leaf, against the eight cycles that
       two waiting headers covered, so a cycle lost on the header's bank
       left the leaf empty when the tree formed the next root, and a
       later-due head of another venue was released first.
     - high
     - Each venue keeps three waiting headers, and header fetch serves the
       venue of a decision first.
     - testbench run ``release_order`` at 8 and 21 venues, and the model's
       order rule in every run (run ``closure_6``)

   * - R44
     - ``STATUS`` bit 0 read 1 in the ring slot right after an accepted
       protected write, since the flush reached header fetch a cycle after
       the write.
     - low
     - The node clears the bit while its flush is pending.
     - testbench run ``status_flush`` (run ``closure_5``)

   * - R45
     - The next decision waited while the released venue's next record was
       on its way to its leaf, so a record that landed just before its
       venue's release stretched the release loop to as much as thirteen
       cycles and made later-due heads of other venues late.
     - medium
     - No decision waits for a record. One that is not in its leaf when the
       loop closes takes part in a later decision, and the interface
       specification gives the cycles from its header lane to its first
       decision. Each cycle that the record's header read waits adds to
       that figure.
     - testbench run ``landing_loop`` fails on the earlier RTL and passes
       (run ``closure_6``)

   * - R46
     - The third waiting header of every venue took the partition's
       starting utilization to 52.93%, over the 52% target.
     - low
     - The release address no longer travels with each header (52.33%).
       Clock gates of up to 12 registers and stored lengths of 11 bits
       bring it to 51.85%.
     - own utilization check (run ``closure_7``)

   * - R47
     - A venue's next header address came from the length of the header
       being read, so its reads came at most one every four cycles, the
       decision rate, and each cycle that a read waited for a payload read,
       a spine write or another venue's read was lost for the rest of a run
       of wins. With spine writes into port 0, venue 1's record (due 1,010)
       was released after 5 to 15 of venue 0's sixteen records due by 1,000.
     - high
     - The next address is taken from the bank's output a cycle early, so a
       venue's reads follow each other every three cycles and make up lost
       cycles. The venue of the last decision and a venue that has just won
       one have a request register of their own, whose reads go ahead of
       payload reads and wait only for a spine write. The ingest unit writes
       no bank in two cycles in a row, so such a read waits one cycle at
       most and a winning venue's reads keep up with its decisions.
     - testbench run ``contention_order`` fails on the earlier RTL and
       passes (run ``closure_7``). Run ``winner_refill`` at 21 venues fails
       on the earlier RTL and passes.

   * - R48
     - The interface specification's 22 cycles from a record's header lane
       to its first decision left out the grant ends ahead of it in the
       ingest unit. With 9 to 11 bare markers ahead, the figure reached 33
       cycles on port 7, where 22 plus the spine beats ahead gave 32.
     - low
     - Each grant end that the ingest unit has not sent when the header
       lane is taken adds a cycle, whether or not it shares a spine beat.
     - measured on ports 0 to 7 with 0 to 11 markers ahead, an uncommitted
       copy of the testbench (run ``closure_7``)

The reviewers also checked these and found them sound: the 94% spine load,
bank striping across a ring wrap, the 48-bit time base (73 hours before it
wraps), three equal time-base stages to every port, the time-base hop of
about 720 um in one cycle, the partition area at 52% and 1.3:1, pin counts
against edge tracks, the row-stage paths, the SRAM read path, and the top
port budgets with registers next to the pins.
