Top synthesis with the partition as a black box
===============================================

The top was synthesized at the slow corner with ``frp_port`` as a black box,
through the shared synthesis rule (``make synth-top``). The top's own logic
comes out at about 2.6 times the planned 14,000 cells.

.. code-block:: text

   Note: [FLOW-040] 37715 cells, 16661 of them registers, area 6933.4; the clock
   of 941 ps is met with 1 ps to spare, by an estimate of the layout
   Note: [SEQ-011] module frp_top: 1504 clock gates for 7900 bits

.. list-table:: Cells by RTL version
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area (um2)
   * - first top RTL
     - 36,067
     - 15,805
     - 6,548
   * - current top RTL
     - 37,715
     - 16,661
     - 6,933

The registers are where the cells go: each ingest unit holds 3,776, each row
stage 739 per half, the prefetch arbiter 1,324 and the config decoder 958.
The planned 28,000-cell budget is exceeded. The sign-off size check, which
allows 1.5 times the planned 28,000, passed on the first RTL with
``synth_cells=35638``. Placement adds about 11,000 buffers, so the placed top
holds about 48,800 logic cells besides 7,660 taps.

Synthesis writes the black boxes with their ``VENUES`` parameter, which the
layout reader refuses (``STA-0171 syntax error``). The layout flow therefore
reads a copy of the netlist without it (``build/top/synth/layout.v``), and the
early sign-off run was made on that copy.

Not checked: equivalence of the top netlist with its RTL.
