Upright banks in the partition
==============================

The partition's eight ``fakeram_256x128`` banks stood turned R90 until this
run, and the layout used a copy of the kit's abstract with its M4
obstruction and supply stripes moved back from the pin edge (run
``port_channel_trial``). A memory turned by 90 degrees cannot be built in
a FinFET process, where M4 runs east-west, and every via end along a
turned stripe is an M4 shape taller than the deck's 480 nm (the top's
2,383 ``M4.W.2`` markers in run ``make_signoff``). The banks now stand
upright and every step reads the kit's abstract as it is.

Arrangement
-----------

From the outer edge (west) the columns are MY, R0, MY and R0, two banks
each, flush with the south edge (y 0) and the north edge (y 124.152 um, the
highest place where the flipped pins land on M4 tracks). The street between
them is 40.152 um tall. Each south bank keeps its address and control pins
at its north end and each north bank is flipped, so all of them face the
street. The outer channel is 20 um and the inner one 28 um, so the strip
keeps 44.96 um (x 114.88 um to the spine side). The MAC pins cross the
outer edge over the street, and the straps there stand 1.2 um clear of
the edge.

.. list-table:: Bank places (run ``port_upright``)
   :header-rows: 1

   * - Banks
     - x (um)
     - Orientation, south and north
   * - ``g_bank[0]``, ``g_bank[1]``
     - 0
     - MY, R180
   * - ``g_bank[2]``, ``g_bank[3]``
     - 36.72
     - R0, MX
   * - ``g_bank[4]``, ``g_bank[5]``
     - 53.44
     - MY, R180
   * - ``g_bank[6]``, ``g_bank[7]``
     - 98.16
     - R0, MX

What the layout needed
----------------------

The first placement with the banks upright and no other change did not
route globally. 1,455 nets had to cross the street west of x 70.1 um,
where the router counted 1,058 tracks. Synthesis had built each read
selection across both channels (an ``OA332`` gate took ``g_bank[0]``,
``g_bank[1]`` and ``g_bank[6]``), so the selections could not sit at a
channel's junction. The lane and read selection of each channel now stand
in a module of their own, ``frp_bank_select``, which synthesis keeps as its
own hierarchy, and the second channel adds the first channel's words to
its own. The selects of the returning words are registered one-hot bits,
decoded a cycle ahead. The placed netlist is proved equal to the RTL, and
every bench run passes.

The floorplan script then holds the selection cells by name, and each
further fault led to the next step:

.. list-table:: Steps of the floorplan
   :header-rows: 1

   * - Fault seen
     - Fix
   * - The payload FIFO spread into the street and the channels (1,020 of
       its registers in the north half of the outer channel; 2,081 nets
       across x 70.1 um)
     - soft blockages over the street where it passes the bank columns, and
       channel regions that hold the banks' own registers
   * - A region only takes tracks away, so freeing the street did not
       raise its capacity (1,105 tracks at x 70.1 um)
     - M2 and M4 freed on the whole die and taken back outside the street
   * - The scan swap destroys and recreates each flop, which dropped it
       from its region
     - the swap keeps each flop's group
   * - The inverters behind the banks' registers and the later repair
       buffers were pushed out of the channel regions
     - the pin drivers and output inverters join the channel's group, and
       the regions are released after global placement
   * - The strip's vertical cut was full (1,662 nets across y 83.2 um on
       1,700 tracks)
     - routing adjustment 0.05 on M3 and M5, whose tracks above the cells
       are nearly free

The junction
------------

Every bus to the outer channel passes the inner junction: the 528-wire lane
bus, the outer channel's three selected words (384 wires), the 147 MAC
wires and the outer banks' addresses. Where the inner junction's cells
filled the street, its M2 tracks were taken by their pins and the passing
buses had M4 alone. Three arrangements were routed before the one that
closed:

.. list-table:: Junction runs, whole partition
   :header-rows: 1

   * - Channels (um)
     - Junction
     - Global route
     - Router violations left
   * - 20, 20
     - both in the street, 2 um from the columns
     - passes
     - 7,027 after 6 rounds, at the inner junction's west edge
   * - 20, 20
     - lane selection in both channels' mouths, read selection in a band
     - 997 nets across the inner channel's north mouth on 803 tracks
     - not run
   * - 20, 20
     - both spread east over the street to the next channel or the strip
     - 1,736 nets across x 90.6 um on 1,716 tracks
     - not run
   * - 24, 24
     - both in the street, 2 um from the columns
     - passes
     - 5,357 after 5 rounds, inside the inner junction
   * - 24, 24
     - lane selection in both channels' mouths, read band 10 um
     - passes
     - 1,850 after 7 rounds, stopped
   * - 20, 28
     - outer in the street, inner lane selection in the mouths, read band
       8 um, the rest of the inner junction's street kept clear
     - passes
     - 79 after 8 rounds, at the outer junction's south-east corner
   * - 20, 28
     - the same, with the cells at the strip's mouth thinned to 40%
     - passes, 155 gcell edges over the adjusted capacity by 645 tracks,
       all with free tracks
     - 0 (run ``port_upright``)

The last row is the floorplan that the flow keeps. The inner junction's
lane selection (1,056 cells) stands in the two 8 um mouths of the 28 um
channel, next to the banks that it writes, and its read selection (988
cells) in an 8 um band across the middle of the street. The outer junction
(1,724 cells) fills the street over its 20 um channel, 2 um back from the
columns, because only the MAC wires pass it. The runs repeat exactly at a
fixed thread count, and the Makefile builds at six threads.

Run ``port_upright``
--------------------

Detailed routing fell from 31,742 markers in its first round to 0 in 800
seconds. The ECO step and the final stage then ran as before:

.. code-block:: text

   report global_route slow: setup WNS -9.7 ps, TNS -9.7 ps, hold WNS 24.5 ps
   report final: 45404 standard cells, 7017.2 um2, SLVT 8.0%, hold buffers 6654 (6.4% of cell area)
   report final slow: setup WNS 48.6 ps, TNS 0.0 ps, hold WNS 23.3 ps, TNS 0.0 ps
   report final fast: setup WNS 123.1 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps

.. list-table:: Turned and upright
   :header-rows: 1

   * - Figure
     - Turned, derived view (run ``make_signoff``)
     - Upright, kit's view (run ``port_upright``)
   * - Router violations
     - 0
     - 0
   * - Setup WNS at SS, final stage (ps)
     - +18.4 (sign-off)
     - +48.6 (flow)
   * - Hold WNS at FF, final stage (ps)
     - +1.2 (sign-off)
     - +9.1 (flow)
   * - Hold buffers, share of cell area
     - 5.41%
     - 6.4%
   * - SLVT share of cells
     - 6.11%
     - 8.0%

The slacks rest on the SRAM's typical-only view and are estimates. The
partition's sign-off on this layout is in the runs table. Not checked in
this run: another placement draw, and the top on the new views.
