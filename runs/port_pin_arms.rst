Partition ECO, jumpers across pin arms
======================================

The top's DRC runs on the layouts of commits 724a156, f0e7392 and ea209f1
each found two ``V0.M1.AUX.3`` markers inside the partition, at local
(150.56, 188.06) and (150.56, 187.25) um. There the partition's router had
entered the B pin of an ``OR2x2`` from two neighbouring M2 tracks (nets
``_03744_`` and ``_03742_``), dropped a via to M1 on each, and joined the two
vias with an M1 jumper. The jumper runs straight across the pin's short
horizontal arm, which carries the gate contact (V0), so the contact is no
longer flush with its M1 on two opposite sides. The partition's own DRC
judged 68 of its 336 windows and did not cover the spot.

Fix
---

The ECO stage (``flow/frp_port/eco.tcl``) now looks for every M1 jumper of
a net that joins two of its M1 vias on one column and crosses a horizontal
arm of one of its pins. Each is rerouted with a temporary M1 blockage over
the jumper's two ends, which the router must then avoid. The library's LEF
does not show where an arm's contact lies, so every such jumper is taken,
not only those over a contact. A jumper along a pin's vertical bar is legal
and is left alone.

.. code-block:: text

   eco: round 1, _03742_ crosses a pin arm at 150.561 187.236 um
   eco: round 1, _03744_ crosses a pin arm at 150.561 188.046 um
   eco: round 2, _00131_ crosses a pin arm at 147.105 134.046 um
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 724a156
     - Layout of eee3f03
   * - Jumpers across a pin arm
     - 13
     - 0 (13 rerouted in round 1, one of them again in round 2)
   * - Router violations after the step
     - 0
     - 0
   * - ``V0.M1.AUX.3`` over the whole partition GDS
     - 2
     - 0
   * - Sign-off, setup and hold at the worst corner
     - +18.4 ps, +1.2 ps
     - +18.4 ps, +1.2 ps
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

The rule count over the whole GDS comes from that one rule of the flow's
KLayout deck, run alone in KLayout on each partition GDS as a diagnostic.
It is no part of the flow or of sign-off. The partition's own DRC group
passed in the whole run of ``make signoff`` and in five more draws of
windows (``signoff run signoff/frp_port.toml --only drc --seed N`` for N
of 2 to 6), 68 windows each. The draws ran on the build of commit eee3f03,
whose partition DEF is the same file as that of run ``make_signoff``.
