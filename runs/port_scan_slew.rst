Partition scan enable slew
==========================

The partition rebuilt on 0.408 um supply straps (run ``top_ir_pins``)
routed with no violation, but its sign-off failed ``electrical`` in both
modes, where run ``make_signoff_2`` had passed:

.. code-block:: text

   slew/func/SS   27 pins over; worst load_slew13689/A 0.6039 ns (at most 0.32), rebuffer43/A 0.602 ns
   slew/func/TT    6 pins over; worst load_slew13689/A 0.4123 ns
   slew/func/FF    1 pins over; worst load_slew13689/A 0.3207 ns

Cause
-----

Every pin over the limit lies on the scan enable's buffer tree. The new
placement left ``rebuffer2``, an ``INVx1_ASAP7_75t_R`` next to the
``scan_en`` pin at the south end of the spine edge, driving a 138.4 um
branch (``net2``, 30.0 fF in sign-off's SS parasitics) to five buffers
along the strip. The flow times the functional mode, where ``scan_en`` and
``test_mode`` are held at 0 by case analysis. A held net carries no edge,
so the stage reports read 176 ps at ``load_slew13689/A`` and nothing at
``rebuffer2/Y``. With the two controls freed, the flow's own extraction
reads 642.6 ps at ``load_slew13689/A`` and 611.3 ps at ``rebuffer2/Y``,
as sign-off does. The routed repair frees the controls during its rounds,
and the branch still came out of them with its INVx1.

Fix
---

The partition's ECO script (``flow/frp_port/eco.tcl``) now ends its
repairs with a slew step in which the test controls are free. Each round
extracts the routed layout, lists every pin over the library's 320 ps less
the 20 ps slew margin, and gives each of their drivers a buffer or inverter
of its kind at least three times as strong. The other cells stay locked
while the sized ones are legalized, and only their nets are routed again.
The first round on this layout sized five drivers, and the second found
none:

.. code-block:: text

   eco: round 1, rebuffer174 INVx1_ASAP7_75t_R sized to INVx3_ASAP7_75t_R
   eco: round 1, rebuffer2 INVx1_ASAP7_75t_R sized to INVx3_ASAP7_75t_R
   eco: round 1, rebuffer277 INVx1_ASAP7_75t_R sized to INVx3_ASAP7_75t_R
   eco: round 1, rebuffer4200 BUFx3_ASAP7_75t_R sized to BUFx10_ASAP7_75t_R
   eco: round 1, rebuffer6047 BUFx5_ASAP7_75t_R sized to BUFx16f_ASAP7_75t_R

.. list-table:: Scan enable branch (flow extraction, SS, controls free)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``load_slew13689/A`` slew
     - 642.6 ps
     - under 300 ps (no pin listed)
   * - pins over 320 ps
     - 27
     - 0
   * - routed violations after the ECO
     - 0
     - 0
   * - setup and hold at the ECO's end (SS, FF)
     - 
     - +41.4 ps, +23.9 ps SS, +10.2 ps FF

The partition's whole sign-off on the repaired layout is recorded in run
``closure_1``.
