Bungalow-FRP integration notes
==============================

.. include:: integration_tables.rst
   :end-before: .. begin arrival

Bungalow-FRP is delivered as one hard block, ``frp_top``, of |die|
with its eight ``frp_port`` partitions (``u_port0`` to ``u_port7``) inside.
It runs on one clock, ``clk``, at 1.0625 GHz (941 ps) in the ASAP7 PDK. The
DMA, reset and timing-unit pins are on the north edge, each MAC port is on
the outer edge of its partition (west for ports 0 to 3, east for ports 4 to
7), and the clock and scan pins are on the south edge. What the ports carry
is defined in the interface specification (*Bungalow-FRP interface*). These
notes give what you need to place the block in the chip and time it.

Every measured table below is generated from the build of one run, whose
name stands in the table's title, and is kept in
``doc/integration_tables.rst``. The tables of this revision come from run
|run| (its record is in ``runs/``), in which the partition stands its SRAM
banks upright. The block is not signed off (see the README). Figures on
paths through an SRAM, and every power and IR figure, rest on the SRAM's
typical-only view and are estimates.

After the closing layout run, one command regenerates every measured table
from its build:

.. code-block:: text

   make integration-tables BUILD=build HANDOFF_RUN=name HANDOFF_COMMIT=commit

It reads sign-off's reports of both levels, the final DEFs, the hand-off
(``make handoff``) and the own checks of the same build (``make
own-clock``, ``make own-scan-top`` and the clock check on the flow's
extraction, ``make CHECKS=build/checks_flow OWN_VIEWS=flow own-clock``),
and runs the flat boundary timing of ``make budgets`` where it is missing.
The command fails, naming the file or report section, when a figure is
missing or a report is older than the layout it measured, and it then
leaves the last tables in place. ``make integration-tables-bad`` shows it
failing on a missing clock check and on a chain missing from the scan
verdict.

Ports and budgets
-----------------

Budgets are in the ``func`` mode at SS (0.63 V, 100 C) with 5% OCV. An
input budget is the latest that data may arrive at the pin after the clock
edge. An output budget is the time that the outside needs from the pin to
the next edge. The minimum delay is 0 ps on all ports in both
directions. All ports are timed with a ``BUFx4_ASAP7_75t_R`` driver and a
5 fF load. If your driver is weaker or your load larger, the budgets do not
hold.

.. list-table::
   :header-rows: 1
   :widths: 34 8 9 25 24

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - south, west corner
     -
   * - ``rst_n``
     - in
     - 1
     - north
     - 515 ps in
   * - ``ingest_west_tdata``, ``ingest_east_tdata``
     - in
     - 512
     - north
     - 375 ps in
   * - ``ingest_*_tkeep``
     - in
     - 64
     - north
     - 375 ps in
   * - ``ingest_*_tlast``, ``ingest_*_tvalid``
     - in
     - 1
     - north
     - 375 ps in
   * - ``ingest_*_tready``
     - out
     - 1
     - north
     - 420 ps out
   * - ``prefetch_tdata``
     - out
     - 64
     - north
     - 420 ps out
   * - ``prefetch_tvalid``
     - out
     - 1
     - north
     - 420 ps out
   * - ``prefetch_tready``
     - in
     - 1
     - north
     - 375 ps in
   * - ``replay_start``
     - in
     - 1
     - north
     - 515 ps in
   * - ``mac0_tdata`` to ``mac7_tdata``
     - out
     - 128
     - outer edge of the port's partition
     - 330 ps out
   * - ``macN_tkeep``, ``macN_tlast``, ``macN_tvalid``
     - out
     - 16, 1, 1
     - the same
     - 330 ps out
   * - ``macN_tready``
     - in
     - 1
     - the same
     - 375 ps in
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - south
     - 3 ns in ``shift``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - 3 ns in ``shift``, constant in ``func``

The budgets of ``ingest_*_tready``, ``prefetch_tready`` and ``rst_n`` are
this design's own. They follow the nearest named budget: the other
DMA-bound output, the other DMA-bound input and the timing unit's strobe.

Every port is registered at its pin. Each output comes straight from a
register, and each data or valid input is captured in a register next to its
pin. The ready inputs (``macN_tready``, ``prefetch_tready``) drive only the
load select of the output buffer register beside their pin. No output,
``ingest_*_tready`` and the MAC outputs included, depends combinationally on
an input. A DMA engine or a MAC whose ready logic is combinational can be
connected without forming a combinational loop.

Port map
~~~~~~~~

The pins lie on the edges below, measured from the die's south-west corner
(x along the north and south edges, y along the west and east edges, at
the pin centres). The MAC pins of the west ports and of the east ports stand
at the same heights, because the east column is the west one mirrored.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Clock
-----

``clk`` enters at the south-west corner and must come from the chip's clock
generator. The block has no other functional clock, and scan shift uses the
same pin at 100 MHz. Inside, a trunk runs to the spine and an H-tree to the
eight partitions. The target for the insertion delay from the pin to any
register is 595 ps. In run |run| the latest register comes |latest_ss_flow|
after the pin at SS with the layout flow's extraction and |latest_ss| with
sign-off's, which takes the trunk's wide wires at the default width (see the
README).

Every port budget counts from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. The SDC takes that arrival as a
reference register after the tree, which the written SDC of each corner in
the hand-off names (second table). The registers in the DMA engine, the
MACs and the appliance timing unit that face the block must therefore be
clocked at that arrival at each corner. You align their clocks to the
block's mean register arrival below, for example by balancing the chip's
clock tree to it, and not to the ``clk`` pin.

.. include:: integration_tables.rst
   :start-after: .. begin arrival
   :end-before: .. end arrival

.. include:: integration_tables.rst
   :start-after: .. begin reference
   :end-before: .. end reference

The mean and the spread of the port registers come from sign-off's clock
check of the top, and the mean is the reference of the budgets. The
arrivals at every register and at the partition clock pins come from the
own clock check over both levels (``make own-clock``), which reads them
with the SDC's 5% late derate on sign-off's extraction. It runs at SS and
FF only. The last column is the same check on the layout flow's own
extraction.

The two extractions take the wide trunk wires differently, and sign-off's
gives the later arrivals. Re-measure the arrival in your own timing run with
the hand-off's SPEF before you balance the chip's tree.

Reset
-----

``rst_n`` is synchronous and active low. You hold it low for at least 16
cycles with ``clk`` running. While it is low, and until the flush starts,
``ingest_*_tready``, ``prefetch_tvalid`` and each ``macN_tvalid`` are 0.
``rst_n`` is timed as a data input with a 515 ps budget, so it must come
from a register of the chip's reset synchronizer that is clocked at the
block's mean arrival, like the other inputs.

A reset ends a packet on a MAC port without ``tlast``, and config reads
taken before it get no response. Reset each MAC client with the block, or
have it drop its open frame when the block's reset is asserted.

``rst_n`` does not reach the DMA engine, and the block and the DMA are
brought back into step by a flush:

#. After ``rst_n`` rises, the first message on ``prefetch_tdata`` is a flush
   request.
#. The DMA forgets all grants and sends one flush marker on each stream,
   alone in its beat, in lane 0 with ``tlast`` set.
#. Until that beat arrives, the ingest unit of the half accepts and
   discards each beat without parsing it.
#. Data requests start once both halves have seen their marker. The top
   register ``TB_STATUS`` bit 2 shows it.

The DMA must set ``tlast`` on the flush marker and on no other beat. It must
answer each half's requests in the order they left, with whole records that
fit, as the interface specification describes under Grants. It must also
take every prefetch message without waiting on its ingest streams, which
needs room for 32 open requests a half and for the responses of its own
reads. A config record waits on its ingest stream until its read responses
have room, and those responses queue behind the data requests on
``prefetch_tdata``. A DMA that holds ``prefetch_tready`` low until it has
answered requests therefore deadlocks the block. The block cannot tell that
the DMA was reset on its own. Reset the block whenever you reset the DMA, so
that the flush clears the grants on both sides.

Power
-----

The block's supply pins are its M9 straps, and the chip's grid connects to
them on M9. Each net has vertical M9 straps over the full height of the die,
and below them the block's own horizontal M8 straps connect M9 to the top's
M5 straps and to the partitions' supply pins, which end on M5. The first
table gives both layers as the top's final DEF draws them (edges of the
first and last strap across the die, and the extent along it). The
partitions' supply pins are their full-height M5 straps, 0.408 um wide.
Each crossing of a pin with an M8 strap of its net has a stack of five
columns of cuts, except over the spine-side half of a full-height pin,
which keeps one every 10.8 um. M6 and M7 carry no supply straps, only those
stacks, because the clock tree and the spine buses need them.

.. include:: integration_tables.rst
   :start-after: .. begin grid
   :end-before: .. end grid

.. include:: integration_tables.rst
   :start-after: .. begin ir
   :end-before: .. end ir

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The block's drops are counted from its own M9 pins, with each partition
drawing its own sign-off power. The drop in the chip's grid up to those
pins is not in the block's figures. If your supply budget counts the whole
3% per rail at the block's cells, the chip's grid may spend at most the
share left to the chip, |chip_vdd| on ``VDD`` and |chip_vss| on ``VSS`` in
run |run|. The power is that of sign-off's workload run, in which each
partition counts with the power of its own sign-off. The drop of each
partition at its own supply pins is listed per instance under Partition
budgets.

Keep-outs and routing over the block
------------------------------------

The table gives, for each routing layer of the PDK, what the block holds on
it over its area: the partitions' wires and supply, the top's signal and
clock wires, and the top's supply straps or the stacks between them. The
partitions route on M1 to M5 and the top's signals on M2 to M7, with the
clock trunk and H-tree on M6 and M7, and the supply grid takes M8 and M9.
The chip may place no cells or fill inside the die outline, and may route
over the block only where the last column allows it. On M1 to M8 it may
route nothing, and on M9 only supply straps that lie on the block's M9
pins. A layer on which the block holds no shape is left to the chip.

.. include:: integration_tables.rst
   :start-after: .. begin layers
   :end-before: .. end layers

Reach the pins from outside the outline, on their own layer: M4 at the
west and east edges and M5 at the north and south edges. Keep the chip's
blockages and wide straps on M4 and M5 clear of the pin spans in the port
map, so that its router can enter every pin straight.

Scan
----

The block has full scan with 18 chains, shifted at 100 MHz (10 ns) in the
``shift`` mode. ``scan_en`` and ``test_mode`` are 1 in ``shift`` and must be
held at 0 in ``func``. Each clock gate has its test enable tied to
``scan_en``. ``test_mode`` enters each partition but has no function there.
After a scan load you hold ``rst_n`` low for at least 16 cycles before
functional use.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths below are
those that the own scan shift simulation counted on sign-off's netlists
(``make own-scan-top``), and each chain is placed by the chain check of the
top's netlist. A chain marked inverted delivers the complement of the bits
shifted in, so your patterns must expect it.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The |scan_chains| chains hold |scan_flops| flops, every flop of both
levels, so a full load takes |scan_cycles| shift cycles.

Partition budgets
-----------------

Each partition was built and signed off against the budgets at its own
pins, counted from the mean clock arrival at its own registers. The tables
below show, for each instance as the top sees it, what the flat run over
both levels measured against those budgets (``make budgets``, flat timing
on sign-off's netlists and SPEF). The ``func`` mode gives every interface
but scan, which comes from the ``shift`` mode.

The *Top* columns count from the instance's own registers. For an input it
is the latest data arrival at the pin after their mean late clock arrival,
which is what the partition's input delay assumed. For an output it is the
time that the top takes from the pin to the next clock edge at their mean
early arrival, less the 30 ps setup uncertainty, which is what the
partition's output delay assumed. The *Setup* and *Hold* columns are the
worst slack of any path through the interface's pins in the flat run, and
they decide whether the interface closes.

.. include:: integration_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

Note that the top spends more than the partition's budget on some
interfaces, which the next table lists with the instances concerned. These
paths still close in the flat run when the partition's own side of each is
shorter than its budget allowed, as the least setup slack of each shows,
and that is why the flat run, not the budgets alone, holds the block. In
run |run| the least hold slack is |least_hold_ff| at FF and
|least_hold_ss| at SS. A negative figure here comes from the flat run's
timer, which takes the outside reference register's late arrival for an
output's hold, where sign-off's timer takes its early arrival and finds
these MAC outputs met.

.. include:: integration_tables.rst
   :start-after: .. begin over
   :end-before: .. end over

The next table gives each instance's share of the clock latency and of the
IR drop, and its supply current. *Tap* is the late clock arrival at the
instance's ``clk`` pin, and *Inside* the mean late arrival at its registers
less the tap. *Top %* is the drop in the top's grid up to the instance's
supply pins, and *Own %* the worst drop inside the partition, from its own
sign-off. Every instance draws the partition's own sign-off power,
|port_power| at 0.70 V (|port_current|, estimate).

.. include:: integration_tables.rst
   :start-after: .. begin shares
   :end-before: .. end shares

Hand-off views
--------------

``make handoff`` copies the views of the last closure run into
``build/handoff/`` and writes ``build/handoff/MANIFEST``, a list of every
file with its size in bytes and its sha256. It takes the layouts from the
build folder and the netlists, parasitics and written constraints from the
sign-off runs of the same layouts. The target fails when a view is missing
or empty, or when a view that sign-off read has changed since
(``make handoff-bad`` shows both). The GDS and the partition's views are
made by their own rules, so a newer layout rebuilds them first.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 32 20

   * - File
     - Level
     - Corner or mode
     - How it is made
     - Rests on
   * - ``gds/frp_top.gds``
     - both
     - 
     - final top DEF merged with the PDK's cell layouts and the partition's
       own GDS in each of the eight instances, with each SRAM bank an empty
       cell (``make gds-top``)
     - the memory's layout, merged at chip assembly
   * - ``lef/frp_port.lef``
     - partition
     - 
     - abstract written from the partition's final layout with the slow view
       (``make views-port``)
     - final layout
   * - ``lef/frp_port_clipped.lef``
     - partition
     - 
     - the same with its M5 obstruction clipped to the outline, which the
       top was laid out and signed off with
     - final layout
   * - ``lib/frp_port_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - partition
     - SS, FF, TT
     - timing model written from the final layout with the layout flow's
       extraction, one corner a session (``make views-port``)
     - the SRAM's typical-only view, so an estimate
   * - ``netlist/frp_port.v``, ``netlist/frp_top.v``
     - each
     - 
     - sign-off's export of the final DEF, after the ECO and fill, with the
       scan chains stitched (fill and tap cells left out)
     - final layout
   * - ``netlist/frp_port.pg.v``, ``netlist/frp_top.pg.v``
     - each
     - 
     - the same with the supply pins
     - final layout
   * - ``netlist/frp_top_flat.v``
     - both
     - 
     - both netlists in one file, as the flat timing reads them (link
       ``frp_top``, then read the partition's SPEF at each ``u_portN``)
     - final layouts
   * - ``spef/frp_port_ss.spef``, ``_ff.spef``, ``spef/frp_top_ss.spef``,
       ``_ff.spef``
     - each
     - SS, FF
     - sign-off's extraction of the final layout
     - the PDK's one set of extraction rules, so the SS and FF files are
       the same (one sha256 in the manifest)
   * - ``sdc/frp_port_func.sdc``, ``_shift.sdc`` with ``frp_port.sdc``,
       ``sdc/frp_top_func.sdc``, ``_shift.sdc``
     - each
     - func, shift
     - the constraint files that sign-off reads for each mode
     - sign-off's SDC helper for ``at_mean_arrival``, which you replace by
       the written files below
   * - ``sdc/frp_LEVEL_MODE_ss.sdc``, ``_ff.sdc``
     - each
     - func and shift at SS and FF
     - written by sign-off's timer from the mode's files, with the mean
       arrival resolved to a reference register of that corner
     - final layout
   * - ``db/frp_port.odb``, ``db/frp_top.odb``
     - each
     - 
     - the layout flow's final database (see ``tools/README.rst`` for the
       tool that reads it)
     - final layout
   * - ``db/frp_port.def``, ``db/frp_top.def``
     - each
     - 
     - final DEF with fill, which open tools read
     - final layout

Timing and power figures that you derive from these views on paths through
an SRAM rest on its typical-only view, which is timed with a 10% derate, and
are estimates. The hand-off has no abstract or timing model of ``frp_top``
itself. You place the block from the flat GDS and the final DEF, and time
it flat from the netlists, the SPEF and the written SDC.

SRAM layout
~~~~~~~~~~~

Each of the 64 SRAM banks is an empty cell, ``fakeram_256x128``, in the GDS,
as in the partition's own GDS, and sign-off checks the block with the bank
as a black box. The memory's layout is merged into that cell at chip
assembly, because the PDK has only the memory's abstract. The abstract is not
the memory's layout. On 67 of the 267 signal pins of each bank, the pin
shares an M4 track with a supply stripe and ends 24 nm from it
(``rd_out[0]`` is ``RECT 0.000 0.048 0.024 0.072`` and the VSS stripe beside
it ``RECT 0.048 0.000 16.672 0.096``), against the 40 nm of rule ``M4.S.2``.
When you merge the memory's layout, you must check that gap against it. The
partitions' M4 access wires end at the outer edge of each pin and never
reach into the gap (run ``top_gds_sram``).

The hand-off of run |run| holds these files. The SS and FF parasitics of
each level have one sha256, because the PDK gives sign-off one set of
extraction rules.

.. include:: integration_tables.rst
   :start-after: .. begin files
   :end-before: .. end files
