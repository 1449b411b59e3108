Static drop at the partitions' supply pins
==========================================

Sign-off's ``ir`` item on the top of run ``make_signoff_2`` read 4.36% on
VDD (30.5 mV at ``u_port6``) and 4.35% on VSS (30.4 mV at ``u_port7``),
against the top's share of 1.5% per rail. Both points are the nodes where
sign-off feeds each partition's whole current, about 96 mA, into its M5
supply pins along one row at the partition's middle. The top's own cells
read 1.15% and 1.12%. This run widens the partition's M5 supply straps,
keeps every stack on them in the top's grid, and rebuilds both levels.

Method
------

The drop was split by layer with ``scripts/ir_layers.py``, which reads
sign-off's ``ir`` folder (``NET.current.csv`` and the resistances in
``NET.tcl``) and the cut counts of the stacks in the DEF that sign-off
solved. For the worst partition node it follows each pin of the feed row to
its nearest stack, takes the pin with the largest drop on M5 and the
V5-to-V7 stack together, and leaves the rest to M8 and V8. Sign-off feeds
the top over its M9 straps, so M9 itself drops nothing.

::

    python3 scripts/ir_layers.py build/signoff/frp_top/ir build/top/final.def --pin-width 0.12
    python3 scripts/ir_layers.py build/so_top_ir/ir build/top/final.def --pin-width 0.408

Cause
-----

Each partition pin carries about 2.4 mA from the feed row to the nearest
stack of its net. The pins were 0.12 um wide (3.86 ohm/um) and their stacks
a single column of four cuts a level (7.05 ohm from M5 to M8). Over the
spine-side half of each partition the top took every other stack off the
full-height pins (4,688 stacks), so that the pin of the VDD worst point ran
3.92 um to its stack, and lost 21.2 mV on M5 alone. The VSS worst point
lies on the outer half, where the nearest stack stood 3.04 um away.

::

    VDD: worst partition node u_port6, 30.5 mV (4.36%)
    VDD:   M5 pin at x 186.696, 3.920 um to the stack at y 324.380: 21.2 mV (3.03%)
    VDD:   V5 to V7 stack, 4/4/4 cuts, 7.05 ohm, 1.21 mA: 8.5 mV (1.22%)
    VDD:   M8 and V8 to M9, the rest: 0.8 mV (0.11%)

Fix
---

* The partition's M5 straps are 0.408 um wide (a step of the M5 width
  table, 1.13 ohm/um), at the same 5.376 um pitch and 0.264 um spacing, and
  the pins are drawn on them as before. The vias from the rails up to the
  straps keep three cuts (``-max_columns 3``), so the wider straps take no
  more M3 tracks. The clearance over the MAC pins stays.
* The top keeps every stack on every partition pin. On the wider pins each
  stack has five columns of four cuts (18,737 stacks of 4 x 5 cuts in the
  new floorplan, about 1.4 ohm from M5 to M8). Only the top row's own pair
  is still thinned (38 stacks).

Results
-------

The top's figures after the fix are sign-off's, ``signoff run
signoff/frp_top.toml --only ir,grid -j 3 --out build/so_top_ir``, on the
top's layout after the ECO (see below for its router violations, which
touch no supply net but 4 markers), with each partition at its new run's
67.8 mW. ``grid`` passes and both drops are within the top's 1.5%:

::

    drop/VDD pass 1.3183 % (at most 1.5), 9.23 mV at _47369_ (219.051, 866.43)
    drop/VSS pass 1.4419 % (at most 1.5), 10.1 mV at hop_repeater10128 (118.584, 223.02)

The worst points are now the top's own cells, in the north band and in the
row channel between ``u_port2`` and ``u_port3``. The partition nodes read
8.0 and 8.1 mV. The check over both levels (``scripts/ir_share.py`` as
``make own-ir`` runs it, on ``build/so_top_ir`` and ``build/so_port_ir``)
passes:

::

    ir: VDD      top 1.318% + partition 0.379% = 1.698%, ok
    ir: VSS      top 1.442% + partition 0.364% = 1.806%, ok
    ir: PASS

.. list-table:: Drop by layer at the worst partition node, and the top's own worst cell (mV)
   :header-rows: 1

   * - Layer
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - Partition's own straps (partition sign-off)
     - 4.00 (0.57%)
     - 3.56 (0.51%)
     - 2.66 (0.38%)
     - 2.55 (0.36%)
   * - M5 pin in the top
     - 21.2 (3.03%)
     - 20.2 (2.89%)
     - 5.5 (0.79%)
     - 5.7 (0.81%)
   * - V5 to V7 stack
     - 8.5 (1.22%)
     - 9.5 (1.35%)
     - 1.6 (0.23%)
     - 1.9 (0.27%)
   * - M8 and V8
     - 0.8 (0.11%)
     - 0.7 (0.11%)
     - 0.8 (0.12%)
     - 0.6 (0.08%)
   * - M9
     - 0
     - 0
     - 0
     - 0
   * - Top, worst partition node
     - 30.5 (4.36%), ``u_port6``
     - 30.4 (4.35%), ``u_port7``
     - 8.0 (1.14%), ``u_port5``
     - 8.1 (1.16%), ``u_port7``
   * - Top, own worst cell
     - 8.0 (1.15%)
     - 7.9 (1.12%)
     - 9.2 (1.32%)
     - 10.1 (1.44%)

The partition was rebuilt from its floorplan (``make route-port views-port
gds-port``) and routes as before. Its own sign-off
(``build/so_port_ir``, ``--only ir,grid``) passes ``grid`` and reads 0.379%
on VDD and 0.364% on VSS, against 0.572% and 0.508%. The whole partition
run (``signoff run signoff/frp_port.toml -j 3``, ``build/signoff/frp_port``),
which the top needs for the partition's power, gives the same drop at
67.8 mW (67.3 mW before). It passes DRC, LVS, routing and slack, and ends
SIGNOFF FAIL on ``electrical`` (below) and ``record`` (8 bench figures that
``runs/signoff.csv`` does not list yet).

.. list-table:: Partition at the final stage (flow's figures unless marked)
   :header-rows: 1

   * - Figure
     - Before (``make_signoff_2``)
     - After
   * - Global route, edges over adjusted capacity
     - 155 edges, 645 tracks, all with free tracks
     - 359 edges, 839 tracks, all with free tracks
   * - Router violations, first pass and final
     - 31,742, then 0
     - 31,468, then 0
   * - Wire length
     - 704,809 um (M5 162,218 um)
     - 694,102 um (M5 153,606 um)
   * - Setup WNS, SS
     - +48.6 ps
     - +40.2 ps
   * - Hold WNS, SS and FF
     - +23.3 ps, +9.1 ps
     - +24.2 ps, +10.2 ps
   * - Cells, area
     - 45,404, 7,017.2 um2, hold buffers 6.4%
     - 45,946, 7,053.6 um2, hold buffers 7.0%
   * - Sign-off setup WNS, SS
     - +70.2 ps
     - +57.7 ps
   * - Sign-off hold WNS, SS and FF
     - +22.7 ps, +8.0 ps
     - +25.2 ps, +10.2 ps

The top was rebuilt on the new partition views (``make route-top``). The
floorplan takes 38 stacks off the top row's pair, against 4,688 off the bus
strips before, and the supply pin check finds a stack on each of the 496
pin pieces. Global route ends with 8,695 gcell edges over the adjusted
capacity by 13,897 tracks, all with free tracks (8,662 and 14,419 before).
Detailed route reaches 0 router violations (first pass 173,448, against
277,924), with 1,959,401 um of wire (1,911,376 before), M6 575,535 um
(533,867) and M7 1,037,282 um (1,025,840). Setup WNS at SS after detailed
route is +15.4 ps (+19.3 ps before).

The ECO step then failed to close. Its last incremental route, after the
fifth round of hop splitting, went from 637 to 3,402 router violations
(1,444 shorts, mostly M6 and M7, and 626 cut spacing, mostly V6). Only 4
involve a supply net. They lie in the row channel between ``u_port2`` and
``u_port3`` (x 100 to 140 um, y 200 to 240 um) and in the spine (x 160 to
180 um, y 280 to 400 um), among the hop nets:

::

    Violations left: 837 Short on M7, 571 Short on M6, 520 Cut Spacing on V6, ...
      80 at ( 122.40 221.76 ) - ( 124.16 223.20 ): more nets than tracks
    eco: slow setup 7.8 ps (total 0), hold 5.3 ps (total 0)
    eco: fast setup 220.3 ps (total 0), hold -19.3 ps (total -66)

Before, the same step ended with 0 markers, slow setup +5.7 ps and hold
+14.8 ps, fast hold -7.8 ps. The final step stopped on the faults
(``RCX-0577``, 892 faults, no parasitics), so the top has no final slack,
GDS or parasitics from this run.

Not checked
-----------

- The top's figures rest on the ECO's layout with 3,402 router
  violations, in ``build/top/final.def``, which the final step wrote before
  it stopped. ``build/top/final.spef`` and ``final.gds`` are still those of
  run ``make_signoff_2``. The ``ir`` check fails only on its pending rows
  ``frp_top:ir:drop/VDD`` and ``drop/VSS``, under which nothing fails now.
  They stay in ``signoff/pending`` until a clean top run confirms the
  figures.
- The top's own cells read higher than before (1.32% against 1.15% on VDD,
  1.44% against 1.12% on VSS), in the band and in the channel where the
  ECO's route failed. Only 0.06% of VSS is left under the share. Why they
  rose was not looked into.
- The whole partition sign-off fails ``electrical`` on the scan enable
  tree, 27 pins over at SS and 1 at FF: ``rebuffer2`` (an INVx1 at the
  south edge) drives ``net2`` about 90 um north, and sign-off reads 604 ps
  at SS on ``load_slew13689/A`` against 320 ps. The flow's own report has
  one pin over, 356 ps at ``rebuffer2077/A``. The build of record had
  neither. It is a repair result of the new placement, not a supply
  fault, and is left to the partition's flow.
- Whether the full stacks over the spine-side halves are what broke the
  ECO's route was not isolated. The M6 wire grew by 7.8% at detailed route,
  and every pin of the spine-side halves now has twice the stacks, each
  five columns wide on M7.
