Partition sign-off
==================

The routed partition of run ``port_route`` (draw 2 on the current netlist)
was judged by the whole sign-off run, ``make signoff-port``, with 4 jobs in
30 minutes. Before it, the quick groups (slack, electrical, clocks) were run
on two layouts:

.. list-table:: Quick runs
   :header-rows: 1

   * - Layout
     - Slack
     - Electrical
     - Clocks
   * - earlier netlist, channel mouths at 40%
     - pass (setup +25.2 ps, hold +8.9 ps)
     - 63 slews over on the scan enable tree, 8 inputs with no buffer
     - pass
   * - current netlist, draw 2, 11 inputs buffered
     - pass
     - 100 slews over on the scan enable tree (0.449 ns against 0.32 ns)
     - pass

The scan enable is held by case analysis in the functional mode, so the
layout tool's timer showed no slew on its tree and repaired none, while
sign-off judges it. The ECO step now frees ``scan_en`` and ``test_mode``
from their case analysis during its repair, which added nine buffers, and
electrical passed in the whole run.

Whole run
---------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 416 s
   PASS  slack        36 of 36 items passed, 419 s
   PASS  routing      6 of 6 items passed, 727 s
   PASS  clocks       10 of 10 items passed, 1154 s
   FAIL  ir           0 of 2 items passed, 1480 s
           fail drop/VDD: 8.3129 % (at most 2), 58.2 mV at clockgate$_16 (3.321, 28.89)
           fail drop/VSS: 8.6397 % (at most 2), 60.5 mV at clockgate$_16 (3.321, 29.16)
   PASS  drc          3 of 3 items passed, 1802 s
   SIGNOFF FAIL frp_port (not signed off): 24 passed; failed: rtl, structure, ir, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, TT, FF (ps)
     - 43.3, 127.8, 154.8
   * - Hold slack, SS, TT, FF (ps)
     - 21.8, 9.3, 4.4
   * - Mean register clock arrival, SS, TT, FF (ps)
     - 205.1, 158.3, 133.7
   * - Clock skew, port skew (ps)
     - 26.7, 13.9
   * - Clock slew (ps)
     - 45.4
   * - Router markers, DRC markers outside the stock rules
     - 0, 0
   * - Cell area (um2), utilization
     - 6,728, 60.2%
   * - Power (mW, SRAMs at 3 mW each)
     - 64.1

Figures on paths through the SRAMs rest on their typical-only view and are
estimates.

Failing items
-------------

``ir``: the drop is 1.9 mV in the logic strip and up to 60 mV at the west
end of the bank channels. The grid clears the M5 straps over each channel
where they would cover an SRAM pin column, so the channel rows are fed over
84 um of M1 and M2 rails from the straps at the channel mouth. Straps along
each channel that keep off the pin edges (M4 in the middle of the channel,
joined to the rails and to the M5 straps left between the pin groups) are
the fix, and they need the partition routed again.

``structure``: ``spine_start[3:0]`` and ``test_mode`` are ports of the
interface that the partition's RTL reads nowhere. They are now listed
under ``[[allow]]`` with their reason, which this run did not yet have.

``rtl``: the check could not read the RTL. Its first reader leaves an array
as ``$mem_v2`` with no cell, and its second refuses ``rtl/frp_pkg.sv`` line
95. The ``equiv`` check passed, and the flow's own proof finds the placed
netlist equal to the RTL.

``record``: ``runs/signoff.csv`` has no row for the partition yet.

The IR drop, rtl and record items stand in ``signoff/pending``. The early
run on the placed DEF gave SIGNOFF PARTIAL with its five checks passed.
