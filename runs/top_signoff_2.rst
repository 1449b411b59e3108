Top sign-off, second whole run
==============================

Both levels were rebuilt from an empty build folder by their make rules at
commit 724a156: the partition (``make gds-port views-port``, then its whole
sign-off, SIGNOFF PASS with the figures of run ``port_rebuild``: setup
+18.4 ps at SS, hold +1.2 ps at FF) and the top (``make route-top``). The
top was judged by ``signoff run signoff/frp_top.toml -j 6`` (signoff 1.6d).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 359 s
           fail slew/func/SS: 306 pins over; worst _46273_/C 0.5011 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 669 s
   PASS  rtl          6 of 6 items passed, 788 s
   OPEN  ir           0 of 2 items passed, 1059 s
           fail drop/VDD: 2.0113 % (at most 1), 14.1 mV at hop_repeater9394 (216.432, 650.97)
           fail drop/VSS: 1.9596 % (at most 1), 13.7 mV at hop_repeater10318 (216.432, 221.4)
   PASS  mutants      2 of 2 items passed, 3373 s
   FAIL  drc          3 of 5 items passed, 5130 s
           fail rule/M4.W.2: 2280 of 'Max. vertical width of M4 : 480nm' at (6.10, 530.60) in frp_top, ...
           fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at (187.10, 198.09) in frp_top, ...
           note: the deck ran on 644 of the die's 3220 windows; --seed draws others
   SIGNOFF FAIL frp_top (not signed off): 26 passed; failed: drc; open: ir, electrical, record

Setup is +7.6 ps and hold +3.1 ps at the worst corner. Compared with run
``top_signoff``, the hold misses at FF, the port buffers, the untapped
wells and the register comparison with the RTL are gone, and the drop fell
from 3.04% and 3.65% to 2.01% and 1.96%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top_signoff``
     - This run
   * - Setup, hold at the worst corner (ps)
     - +13.1, -20.5
     - +7.6, +3.1
   * - Slew over 320 ps at SS
     - 3,888 pins, worst 888 ps
     - 306 pins, worst 501 ps
   * - Static drop VDD, VSS
     - 3.04%, 3.65%
     - 2.01%, 1.96%
   * - DRC
     - not finished
     - 2,283 markers in 2 judged rules, 644 of 3,220 windows
   * - Cells after synthesis, cell area, power
     - 37,715
     - 37,002, 11,790 um2, 594 mW

Failing items
-------------

``electrical``: every pin over the slew limit is on a held spine hop. The
cause and the ECO that mends it are in run ``top_midway``.

``ir``: every point over 1% lies in a row channel, beside the hop
repeaters and the row ends at the ring crossings.

``drc``: the 2,280 ``M4.W.2`` markers are the M4 ends of the partitions'
via arrays down to the SRAM banks' supply pins, 96 nm wide and 16.6 um
tall over the turned banks, in every partition. The partition's own run
takes the SRAM as a black box with its LEF pins and finds none of them,
where the top's configuration named the SRAM without its LEF. The top's
``[[macro]]`` entry for the SRAM now gives the same LEF. The three
``V0.M1.AUX.3`` markers lie inside the partition at the same spot of two
mirrored copies, at an input pin of each of two ``OR2x2`` cells (local 150.56, 188.06 um
and 150.56, 187.25 um), where the partition's router entered one pin of nets
``_03744_`` and ``_03742_`` twice and joined the two access points with an
M1 jumper over the pin's contact. The partition's own run judged 68 of its 336 windows,
which missed that spot.

The run has no ``--record`` row, since the top does not pass.
