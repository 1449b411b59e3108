Top, the SRAM cell in the flat GDS
==================================

In run ``make_signoff_2`` the top's DRC found 654 ``M4.S.2`` markers (M4
spacing under 40 nm) in 644 of its 3,220 windows. The top's GDS merge drew
each SRAM bank from the kit's LEF, pins and obstructions, where the
partition's GDS leaves the bank's cell empty and both sign-off
configurations declare the bank a black box without a GDS. The LEF is an
abstract, not the memory's layout. On 67 of the 267 signal pins of each bank
the pin shares an M4 track with a supply stripe and ends 24 nm from it
(``rd_out[0]`` is ``RECT 0.000 0.048 0.024 0.072``, the VSS stripe beside it
``RECT 0.048 0.000 16.672 0.096``).

Where the markers stand
-----------------------

The merge of that run was repeated from its final DEF into a separate file
with the previous ``merge_gds.py``, so that each shape keeps its cell. The
654 markers of the run form 327 pairs of edges 24 nm apart, and every pair
was traced to the two M4 shapes that it lies between. In every pair both
shapes are the bank's own: a supply stripe on one side and a signal pin on
the other. The partition's M4 access wire ends exactly at the outer edge of
the pin and never enters the gap, so no marker is the partition's fault.
The record of the first run (``make_signoff_2.rst``) put the access wires
closer than 40 nm to the stripes, which this trace does not bear out.

.. code-block:: text

   327 gaps of 24 nm between M4.S.2 marker edges, 0 with a partition or top wire inside the gap
      198  fakeram_256x128 pin stripe  |gap|  fakeram_256x128 pin signal pin & frp_port wire
      129  fakeram_256x128 pin signal pin & frp_port wire  |gap|  fakeram_256x128 pin stripe
     gap x 104.232 to 104.256, y 441.888 to 441.912: signal pin & frp_port wire  |  stripe
     gap x 300.888 to 300.912, y 664.080 to 664.104: stripe  |  signal pin & frp_port wire

One pair, at the south bank of ``u_port4`` (chip coordinates, um):

.. list-table::
   :header-rows: 1

   * - Shape
     - Cell
     - Local box
     - Chip box
   * - VSS stripe
     - ``fakeram_256x128``
     - 0.048, 42.624 to 16.672, 42.720
     - 284.264, 266.832 to 300.888, 266.928
   * - signal pin
     - ``fakeram_256x128``
     - 0.000, 42.672 to 0.024, 42.696
     - 300.912, 266.880 to 300.936, 266.904
   * - access wire
     - ``frp_port``
     - 36.609, 42.672 to 36.744, 42.696
     - 300.912, 266.880 to 301.047, 266.904

Fix
---

``flow/frp_top/merge_gds.py`` no longer draws the SRAM. It clears the cell
of each macro named in the SRAM's LEF, so that the bank stays an empty
reference cell, as in the partition's GDS. The memory's layout replaces that
cell at chip assembly, and ``doc/integration.rst`` now asks that the 24 nm
gap be checked against it. The merge log reads:

.. code-block:: text

   merge: read build/port/final.gds
   merge: fakeram_256x128 kept as an empty reference cell
   merge: top cell frp_top, 568 cells, from 3 kit files and 1 partition files

Results
-------

Sign-off's ``lvs`` passed on the top with the empty cell (first rebuild of
run ``top_hold_extraction``, ``build/so_top_lvs``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 428 s
           note: traced to their pins, and not checked inside: frp_port

The DRC of the GDS of run ``make_signoff_2`` merged with the empty cell
(``build/so_top_drc``, default windows) was stopped after 235 of its 644
windows to free the machine for the timing runs. Those windows held 6
``M4.S.2`` markers in run ``make_signoff_2`` (in 3 windows) and hold none
now. ``M4.S.3`` fell from 194 to 188 items there, and every other rule kept
its count.

.. list-table:: The same 235 windows
   :header-rows: 1

   * - Rule
     - ``make_signoff_2``
     - Empty SRAM cell
   * - ``M4.S.2``
     - 6
     - 0
   * - ``M4.S.3``
     - 194
     - 188
   * - all other rules
     - unchanged
     - unchanged

Not run or not finished: the DRC of the final GDS on the default windows
was started after the timing runs and was still running when this record
was written (``build/so_top_drc_final``, log ``build/so_top_drc_final.log``),
and the two ``--seed`` draws were not run, so the ``M4.S.2`` row stays in
``signoff/pending``.
