Bungalow-FRP integration notes
==============================

Bungalow-FRP is delivered as one hard block, ``frp_top``, of 343.71 x 910.71 um
with its eight ``frp_port`` partitions (``u_port0`` to ``u_port7``) inside.
It runs on one clock, ``clk``, at 1.0625 GHz (941 ps) in the ASAP7 PDK. The
DMA, reset and timing-unit pins are on the north edge, each MAC port is on
the outer edge of its partition (west for ports 0 to 3, east for ports 4 to
7), and the clock and scan pins are on the south edge. What the ports carry
is defined in the interface specification (*Bungalow-FRP interface*). These
notes give what you need to place the block in the chip and time it.

Every measured figure below comes from run ``make_signoff`` (``make
signoff`` from a clean checkout of commit 676ebdc, ``runs/make_signoff.rst``)
unless a table names another run. That layout stood the partition's SRAM
banks turned; the partition now stands them upright (run
``make_signoff_2``), which moves its MAC pins across the street on the
outer edge, its ring pins over the logic strip and its supply pins onto
full-height M5 straps, and the figures here are still to be regenerated
from that run. The block is not signed off (see the README). Figures on paths
through an SRAM, and every power and IR figure, rest on the SRAM's
typical-only view and are estimates. After the next closure run you
regenerate the tables of measured figures with ``make budgets`` (clock
arrival, partition budgets, latency and IR shares) and ``python3
scripts/pin_map.py build/top/final.def`` (port map).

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

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - north
     - M5
     - ``ingest_west_tkeep``, ``_tlast``, ``_tdata``, ``_tvalid``, ``_tready``
     - 50.41
     - 130.19
   * - north
     - M5
     - ``replay_start``
     - 148.04
     - 148.04
   * - north
     - M5
     - ``prefetch_tdata``, ``prefetch_tready``, ``prefetch_tvalid``
     - 159.95
     - 189.42
   * - north
     - M5
     - ``rst_n``
     - 168.20
     - 168.20
   * - north
     - M5
     - ``ingest_east_tdata``, ``_tkeep``, ``_tlast``, ``_tvalid``, ``_tready``
     - 212.36
     - 291.18
   * - west and east
     - M4
     - ``mac3_*`` and ``mac7_*``
     - 76.62
     - 94.76
   * - west and east
     - M4
     - ``mac2_*`` and ``mac6_*``
     - 290.80
     - 308.94
   * - west and east
     - M4
     - ``mac1_*`` and ``mac5_*``
     - 504.97
     - 523.12
   * - west and east
     - M4
     - ``mac0_*`` and ``mac4_*``
     - 719.05
     - 737.20
   * - south
     - M5
     - ``clk``
     - 2.99
     - 2.99
   * - south
     - M5
     - ``scan_in``
     - 132.01
     - 178.28
   * - south
     - M5
     - ``scan_out``
     - 165.04
     - 178.67
   * - south
     - M5
     - ``scan_en``, ``test_mode``
     - 171.28
     - 171.85

Clock
-----

``clk`` enters at the south-west corner and must come from the chip's clock
generator. The block has no other functional clock, and scan shift uses the
same pin at 100 MHz. Inside, a trunk runs to the spine and an H-tree to the
eight partitions, with an insertion delay of at most 595 ps from the pin to
any register.

Every port budget counts from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. The SDC takes that arrival as a
reference register after the tree (the written SDC of each corner in the
hand-off names it). The registers in the DMA engine, the MACs and the
appliance timing unit that face the block must therefore be clocked at that
arrival at each corner. You align their clocks to the block's mean
register arrival below, for example by balancing the chip's clock tree to
it, and not to the ``clk`` pin.

.. list-table:: Clock arrival after the ``clk`` pin
   :header-rows: 1

   * - Corner
     - Mean at the 3,548 port registers (ps)
     - Port registers off the mean (ps)
     - Every register, late (ps)
     - Partition clock pins, late (ps)
   * - SS
     - 625.1
     - 21.0 at most
     - 637.6 to 690.1
     - 415.8 to 430.0
   * - TT
     - 521.1
     - 20.7 at most
     - not measured
     - not measured
   * - FF
     - 466.2
     - 21.7 at most
     - 471.0 to 517.8
     - 330.3 to 343.6

The first two columns are sign-off's clock check of the top, whose mean is
the reference of the budgets. The last two come from the own clock check
over both levels (``make own-clock``), which reads the arrivals with the
SDC's 5% late derate, on sign-off's extraction. That check finds the
latest register 690.1 ps after the pin at SS, over the 595 ps insertion
target, which is open (see the README).

The figures rest on sign-off's extraction. With the layout flow's own
extraction the latest register comes 595.6 ps after the pin at SS, against
690.1 ps with sign-off's, because the two extract the wide trunk wires
differently. Re-measure the arrival in your own timing run with the
hand-off's SPEF before you balance the chip's tree.

Reset
-----

``rst_n`` is synchronous and active low. You hold it low for at least 16
cycles with ``clk`` running. While it is low, and until the flush starts,
``ingest_*_tready``, ``prefetch_tvalid`` and each ``macN_tvalid`` are 0.
``rst_n`` is timed as a data input with a 515 ps budget, so it must come
from a register of the chip's reset synchronizer that is clocked at the
block's mean arrival, like the other inputs.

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
fit, as the interface specification describes under Grants. The block
cannot tell that the DMA was reset on its own. Reset the block whenever you
reset the DMA, so that the flush clears the grants on both sides.

Power
-----

The block's supply pins are its M9 straps, and the chip's grid connects to
them on M9. Each net has 16 vertical straps, 1.6 um wide at a 21.6 um
pitch, over the full height of the die (y from 1.07 to 909.64 um). The
``VSS`` straps start at x = 4.28 um and the ``VDD`` straps at x = 15.08 um.
Below them the block's own M8 straps, 1.6 um wide at a 5.4 um pitch for
each net, connect M9 to the top's M5 straps and to the partitions' supply
pins, which end on M5. Those pins are the partitions' full-height M5
straps, 0.408 um wide. Each crossing of a pin with an M8 strap of its net
has a stack of five columns of cuts, except over the spine-side half of a
full-height pin, which keeps one every 10.8 um. M6 and M7 carry no supply,
because the clock tree and the spine buses need them.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Power in the workload run
     - 593.5 mW in all, 64.8 mW in each partition (estimate)
   * - Supply current at 0.70 V
     - 848 mA in all, 92.6 mA in each partition (estimate)
   * - Static IR drop per rail, top
     - 0.828% ``VDD``, 0.773% ``VSS`` (limit 1.0%)
   * - Static IR drop per rail, partition
     - 0.287% ``VDD``, 0.276% ``VSS`` (limit 2.0%)
   * - Static IR drop per rail, block
     - 1.115% ``VDD``, 1.049% ``VSS`` (limit 3%)
   * - Share of the 3% left to the chip
     - 1.885% ``VDD`` (13.2 mV), 1.951% ``VSS`` (13.7 mV)

The block's drops are counted from its own M9 pins, with each partition
drawing its own sign-off power. The drop in the chip's grid up to those pins is not in the block's
figures. If your supply budget counts the whole 3% per rail at the block's
cells, the chip's grid may spend at most the share in the last row. The
drop of each partition at its own supply pins is listed per instance under
Partition budgets.

Keep-outs and routing over the block
------------------------------------

The block uses every routing layer of the PDK over its area. The
partitions route on M1 to M5, the top's signals on M2 to M7 (the clock
trunk and H-tree on M6 and M7), and the supply grid takes M8 and M9. The
chip may therefore route no signal over the block, and may not place cells,
fill or wires inside the die outline, except M9 supply straps that lie on
the block's M9 pins.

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
those that the own scan shift simulation counted on the routed netlists.
A chain marked inverted delivers the complement of the bits shifted in, so
your patterns must expect it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Flops in each
     - Output
   * - 2N, for N from 0 to 7
     - partition ``u_portN``
     - 4,883
     - inverted
   * - 2N+1, for N from 0 to 7
     - partition ``u_portN``
     - 4,882
     - true
   * - 16
     - the top's own logic
     - 8,189
     - inverted
   * - 17
     - the top's own logic
     - 8,094
     - true

The 18 chains hold 94,403 flops, every flop of both levels, so a full load
takes 8,189 shift cycles.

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

Note that the top spends more than the partition's budget on four
interfaces. The spine data of the north row reaches ``u_port0`` and
``u_port4`` up to 341 ps after their registers' clock (budget 300 ps),
``macN_tready`` arrives 411 to 430 ps after it (budget 395 ps), the way
from the MAC output pins to the die edge takes 409 to 442 ps (budget
350 ps), and the scan pins take 3,047 to 3,735 ps in ``shift`` (budget
3,000 ps). These paths still close in the flat run, because the partition's
own side of each is shorter than its budget allowed, and that is why the
flat run, not the budgets alone, holds the block. The least hold slack is
6.2 ps on ``mac_tready`` at FF.

.. rubric:: Port budgets and flat slack per instance (ps)

========  ===============  ===========  ======  ========  =======  ======  ========  =======
Instance  Interface        Budget (ps)  Top SS  Setup SS  Hold SS  Top FF  Setup FF  Hold FF
========  ===============  ===========  ======  ========  =======  ======  ========  =======
u_port0   spine and reset  300          339.6   284.6     118.7    187.3   552.4     40.1
u_port0   time base        300          100.3   576.5     145.8    39.2    757.1     52.4
u_port0   request out      650          127.5   524.5     57.3     63.2    700.8     20.7
u_port0   request ready    300          78.8    622.2     149.2    32.0    776.6     55.4
u_port0   ring in          300          191.5   457.9     133.9    91.5    678.8     58.7
u_port0   ring out         650          237.3   464.9     90.5     127.2   653.5     42.7
u_port0   MAC out          350          434.0   164.3     52.6     379.1   395.0     34.4
u_port0   MAC ready        395          412.7   53.9      57.0     393.2   250.4     8.0
u_port0   scan in          3000         3550.7  6098.5    499.3    3368.6  6406.9    284.5
u_port0   scan out         3000         3613.5  6151.0    591.0    3380.8  6465.6    377.0
u_port1   spine and reset  300          161.3   302.8     102.0    89.2    562.3     32.1
u_port1   time base        300          86.4    593.0     138.1    34.9    762.6     49.0
u_port1   request out      650          130.7   509.1     76.7     67.7    688.9     38.6
u_port1   request ready    300          64.3    636.7     135.5    27.1    781.4     50.6
u_port1   ring in          300          204.0   464.9     90.5     97.7    653.5     42.7
u_port1   ring out         650          267.7   433.1     98.9     155.4   623.9     52.3
u_port1   MAC out          350          441.8   151.2     56.0     396.5   374.1     29.3
u_port1   MAC ready        395          429.3   40.8      65.7     395.0   248.4     7.1
u_port1   scan in          3000         3289.6  6371.7    293.1    3181.6  6604.6    156.6
u_port1   scan out         3000         3544.5  6221.8    419.2    3331.1  6519.6    273.9
u_port2   spine and reset  300          180.9   243.5     117.3    97.6    533.1     43.2
u_port2   time base        300          96.1    585.1     144.2    38.6    760.2     51.6
u_port2   request out      650          135.3   518.4     64.6     68.2    696.9     32.6
u_port2   request ready    300          76.5    623.6     148.6    30.4    777.7     54.5
u_port2   ring in          300          230.2   433.1     98.9     118.0   623.9     52.3
u_port2   ring out         650          250.0   452.0     105.4    140.7   639.8     56.9
u_port2   MAC out          350          408.8   181.9     78.1     398.5   374.2     16.2
u_port2   MAC ready        395          411.0   56.0      54.8     391.6   252.0     6.2
u_port2   scan in          3000         3125.8  6540.3    169.2    3073.1  6716.4    74.0
u_port2   scan out         3000         3292.2  6468.6    294.2    3192.6  6659.2    160.3
u_port3   spine and reset  300          161.8   275.5     117.2    70.2    549.2     41.7
u_port3   time base        300          98.9    580.1     144.0    36.7    760.0     49.9
u_port3   request out      650          227.7   417.9     63.3     97.8    661.5     33.9
u_port3   request ready    300          75.4    625.2     146.9    28.0    780.1     52.1
u_port3   ring in          300          219.8   452.0     105.4    112.1   639.8     56.9
u_port3   ring out         650          187.9   529.1     53.8     124.8   673.6     33.9
u_port3   MAC out          350          417.9   178.3     59.1     394.8   377.6     11.9
u_port3   MAC ready        395          414.5   53.1      58.0     394.9   249.1     9.3
u_port3   scan in          3000         3072.3  6636.9    84.6     3035.1  6793.6    13.5
u_port3   scan out         3000         3047.3  6712.1    132.6    3032.4  6807.6    55.4
u_port4   spine and reset  300          340.8   221.3     118.5    205.4   534.3     40.2
u_port4   time base        300          98.3    581.9     146.8    38.1    759.2     52.3
u_port4   request out      650          145.8   493.7     60.7     72.2    685.2     30.9
u_port4   request ready    300          80.2    620.5     150.9    31.9    776.6     55.5
u_port4   ring in          300          284.8   432.9     166.0    128.3   652.9     73.2
u_port4   ring out         650          237.9   464.3     90.9     127.4   653.3     43.1
u_port4   MAC out          350          432.2   164.9     52.0     382.5   390.5     29.1
u_port4   MAC ready        395          412.5   54.2      56.8     393.1   250.5     7.8
u_port4   scan in          3000         3511.8  6123.2    545.6    3337.2  6419.6    324.8
u_port4   scan out         3000         3735.1  6027.4    582.8    3450.5  6401.6    384.6
u_port5   spine and reset  300          165.5   265.8     100.6    84.5    540.1     33.9
u_port5   time base        300          89.4    587.3     138.3    36.2    760.3     48.2
u_port5   request out      650          165.2   477.9     78.5     84.0    674.2     39.7
u_port5   request ready    300          67.1    633.7     138.8    28.0    780.5     51.7
u_port5   ring in          300          205.7   464.3     90.9     98.1    653.3     43.1
u_port5   ring out         650          267.8   433.0     99.0     156.4   623.0     52.3
u_port5   MAC out          350          441.3   153.0     56.9     396.2   373.7     29.6
u_port5   MAC ready        395          430.2   39.7      66.8     395.5   247.8     7.7
u_port5   scan in          3000         3286.1  6377.0    294.8    3178.8  6607.6    151.7
u_port5   scan out         3000         3504.8  6262.3    453.5    3303.7  6547.1    291.9
u_port6   spine and reset  300          221.9   203.4     114.3    104.2   512.4     42.0
u_port6   time base        300          96.6    580.1     144.1    38.3    758.1     50.4
u_port6   request out      650          151.5   505.4     65.2     75.1    691.6     33.2
u_port6   request ready    300          72.5    628.2     144.5    28.4    780.2     52.4
u_port6   ring in          300          234.9   433.0     99.0     117.5   623.0     52.3
u_port6   ring out         650          251.1   450.9     105.7    141.5   639.1     57.2
u_port6   MAC out          350          414.5   181.8     70.2     397.5   374.4     16.3
u_port6   MAC ready        395          411.1   55.9      55.0     391.7   251.9     6.3
u_port6   scan in          3000         3126.8  6536.6    173.5    3075.4  6715.1    80.6
u_port6   scan out         3000         3252.8  6476.2    287.7    3141.0  6676.2    145.5
u_port7   spine and reset  300          200.7   233.2     114.6    91.4    526.7     41.0
u_port7   time base        300          98.4    580.9     145.1    36.6    760.2     50.3
u_port7   request out      650          175.9   496.5     62.0     77.7    696.9     33.1
u_port7   request ready    300          73.3    627.4     145.0    27.4    780.7     51.5
u_port7   ring in          300          215.7   450.9     105.7    112.0   639.1     57.2
u_port7   ring out         650          162.0   555.1     52.6     119.4   681.1     33.0
u_port7   MAC out          350          417.5   178.4     57.8     394.3   377.4     11.6
u_port7   MAC ready        395          415.4   51.4      59.7     395.4   248.3     10.2
u_port7   scan in          3000         3072.3  6637.5    84.1     3035.3  6793.8    14.1
u_port7   scan out         3000         3046.8  6710.9    132.9    3031.7  6806.7    54.8
========  ===============  ===========  ======  ========  =======  ======  ========  =======

The next table gives each instance's share of the clock latency and of the
IR drop, and its supply current. *Tap* is the late clock arrival at the
instance's ``clk`` pin, and *Inside* the mean late arrival at its registers
less the tap. *Top %* is the drop in the top's grid up to the instance's
supply pins, and *Own %* the worst drop inside the partition, from its own
sign-off. Every instance draws the partition's own sign-off power, 64.8 mW
at 0.70 V (estimate).

.. rubric:: Clock latency, IR drop and supply current per instance

========  ======  =========  ======  =========  =========  =========  =========  =========  ============
Instance  Tap SS  Inside SS  Tap FF  Inside FF  VDD top %  VDD own %  VSS top %  VSS own %  Current (mA)
========  ======  =========  ======  =========  =========  =========  =========  =========  ============
u_port0   419.0   243.2      332.9   159.7      0.741      0.287      0.742      0.276      92.6
u_port1   430.0   243.6      343.6   160.1      0.744      0.287      0.714      0.276      92.6
u_port2   419.9   243.4      334.1   159.9      0.695      0.287      0.753      0.276      92.6
u_port3   416.0   243.6      330.5   160.1      0.752      0.287      0.732      0.276      92.6
u_port4   419.1   243.2      332.9   159.8      0.756      0.287      0.738      0.276      92.6
u_port5   429.8   243.6      343.4   160.0      0.758      0.287      0.709      0.276      92.6
u_port6   419.8   243.4      334.0   159.9      0.710      0.287      0.750      0.276      92.6
u_port7   415.8   243.6      330.3   160.1      0.766      0.287      0.728      0.276      92.6
========  ======  =========  ======  =========  =========  =========  =========  =========  ============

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

From run ``make_signoff`` the hand-off holds these files (sizes in bytes):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``db/frp_port.def``
     - 65,825,773
   * - ``db/frp_port.odb``
     - 117,616,736
   * - ``db/frp_top.def``
     - 130,260,234
   * - ``db/frp_top.odb``
     - 250,789,112
   * - ``gds/frp_top.gds``
     - 221,931,220
   * - ``lef/frp_port.lef``
     - 170,462
   * - ``lef/frp_port_clipped.lef``
     - 170,456
   * - ``lib/frp_port_ff.lib``
     - 2,529,660
   * - ``lib/frp_port_ss.lib``
     - 2,506,658
   * - ``lib/frp_port_tt.lib``
     - 2,538,406
   * - ``netlist/frp_port.pg.v``
     - 6,494,392
   * - ``netlist/frp_port.v``
     - 5,234,740
   * - ``netlist/frp_top.pg.v``
     - 8,892,871
   * - ``netlist/frp_top.v``
     - 7,159,339
   * - ``netlist/frp_top_flat.v``
     - 12,394,079
   * - ``sdc/frp_port.sdc``
     - 615
   * - ``sdc/frp_port_func.sdc``
     - 1,925
   * - ``sdc/frp_port_func_ff.sdc``
     - 426,001
   * - ``sdc/frp_port_func_ss.sdc``
     - 422,329
   * - ``sdc/frp_port_shift.sdc``
     - 783
   * - ``sdc/frp_port_shift_ff.sdc``
     - 426,002
   * - ``sdc/frp_port_shift_ss.sdc``
     - 422,330
   * - ``sdc/frp_top_func.sdc``
     - 3,542
   * - ``sdc/frp_top_func_ff.sdc``
     - 1,109,186
   * - ``sdc/frp_top_func_ss.sdc``
     - 1,109,186
   * - ``sdc/frp_top_shift.sdc``
     - 2,185
   * - ``sdc/frp_top_shift_ff.sdc``
     - 1,106,321
   * - ``sdc/frp_top_shift_ss.sdc``
     - 1,106,321
   * - ``spef/frp_port_ff.spef``
     - 107,783,961
   * - ``spef/frp_port_ss.spef``
     - 107,783,961
   * - ``spef/frp_top_ff.spef``
     - 179,734,066
   * - ``spef/frp_top_ss.spef``
     - 179,734,066
