Floorplan check on a bad layout
===============================

``scripts/check_floorplan_port.tcl`` holds the placed partition to the
flow's settings. To show that it fails, it was run on a copy of the placed
DEF in which the first bank was turned back to R0:

.. code-block:: text

   check: build/port/bad/placed_r0.def
   ok: die 152.064 x 197.1 um
   ok: utilization 58.5% (start 52%, at most 72%)
   FAIL: g_bank\[0\].u_bank.u_macro is R0, not turned by 90 degrees
   FAIL: channel between g_bank\[0\].u_bank.u_macro and g_bank\[1\].u_bank.u_macro is -51.56 um, not 15.70
   FAIL: g_bank\[0\].u_bank.u_macro pins do not face the channel
   FAIL: PHY_EDGE_ROW_100_Left_581 lies in the halo of g_bank\[0\].u_bank.u_macro
   ...
   FAIL: 1088 cells in macro halos
   ok: 923 pins on their edges and layers
   ...
   check: FAILED, 9 faults

The script exited with 1. On the placed DEF of the flow it passes, with two
chains of 4,883 and 4,882 flops that hold all 9,765 flops.
