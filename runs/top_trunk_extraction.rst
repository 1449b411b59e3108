Top, the clock trunk in sign-off's extraction
=============================================

The top's clock trunk and H-tree are routed on M6 and M7 under the rule
``clock_trunk``, 0.16 um wide (``flow/frp_top/htree.tcl``). On the layout of
run ``make_signoff`` (commit 676ebdc) the own clock check reads an
insertion delay of 690.1 ps at SS from sign-off's parasitics and 595.6 ps
from the flow's, against a limit of 595 ps. This run read the files of that
layout to find whether the rule is lost in the layout files or in the
extraction. Nothing was rebuilt.

Sign-off reads ``build/top/final.def`` (``[files]`` in
``signoff/frp_top.toml``). Its layout group loads that DEF into OpenROAD and
writes ``layout/final.odb``, and its parasitics group extracts from that
database with the platform's ``rcx_patterns.rules``. The DEF in the build
folder of ``make_signoff`` is the one that ``flow/frp_top/final.tcl`` wrote
(sha256 ``53bd376e...``, as the run's log records). The flow's SPEF,
``build/top/final.spef``, is written by the router's own extraction in the
same script, with the same rules file.

The DEF
-------

The rule is defined and every one of the 36 trunk and H-tree nets names it.
The M6 and M7 wires of the trunk carry no ``TAPER``, so they take the
rule's width. Only the pin stubs on M1 to M5 are tapered.

.. code-block:: text

   NONDEFAULTRULES 2 ;
       - clock_trunk
         + LAYER M6 WIDTH 160 SPACING 72
         + LAYER M7 WIDTH 160 SPACING 72
   ...
       - clk_trunk_0_net ( clk_trunk_0 Y ) ( clk_trunk_1 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
         + ROUTED M4 TAPER ( 171045 5436 ) RECT ( 8 -12 52 12 )
         ...
         NEW M7 ( 7120 5072 ) ( * 5456 )
         NEW M7 ( 6608 5072 ) ( * 5584 )
         NEW M6 ( 3756 5584 ) ( 6608 * )
         NEW M6 ( 7120 5456 ) ( 171036 * )
         NEW M6 ( 6608 5072 ) ( 7120 * )

Over the 36 nets, 2,299.5 um of M6 and M7 wire is under the rule and
10.7 um is tapered to the default width, on five H-tree nets
(``clk_local_3_net``, ``clk_local_east_net``, ``clk_north_pair_net``,
``clk_pad_east7054`` and ``clk_tap_row1_net``). None of it is on the trunk
nets ``clk_trunk_0_net`` to ``clk_trunk_2_net``. The DEF that sign-off's
layout group writes back carries the same section and net lines.

Widths in the database and the GDS
----------------------------------

``scripts/wire_widths.py`` walks the wire of ``clk_trunk_0_net`` in
sign-off's ``layout/final.odb`` path by path, and
``scripts/gds_net_widths.py`` takes the M6 and M7 shapes that carry the
net's name in ``build/top/final.gds``. Both give 0.16 um on every piece.
The extent includes half the width at each end.

.. list-table:: M6 and M7 of ``clk_trunk_0_net``
   :header-rows: 1

   * - Piece
     - Extent (um)
     - Width in sign-off's database (um)
     - Width in the GDS (um)
   * - M6, east along the south band
     - 164.076
     - 0.160
     - 0.160
   * - M6, from the clock pin
     - 3.012
     - 0.160
     - 0.160
   * - M6, jog
     - 0.672
     - 0.160
     - 0.160
   * - M7, two jogs
     - 0.544 and 0.672
     - 0.160
     - 0.160

The other 18 M6 and M7 shapes of ``clk_trunk_1_net`` and
``clk_trunk_2_net`` in the GDS are 0.16 um wide as well.

The two extractions
-------------------

``scripts/spef_net_resistance.py`` sums each net's resistors in the two
SPEFs. Sign-off's FF and TT files are the same as its SS file, because
ASAP7 has one set of rules.

.. list-table:: Wire resistance and total capacitance
   :header-rows: 1

   * - Net
     - Flow's extraction
     - Sign-off's extraction (SS)
   * - ``clk_trunk_0_net``
     - 583.6 ohm, 30.41 fF
     - 2,195.5 ohm, 15.90 fF
   * - ``clk_trunk_1_net``
     - 760.9 ohm, 47.64 fF
     - 2,957.1 ohm, 29.07 fF
   * - ``clk_trunk_2_net``
     - 760.0 ohm, 54.77 fF
     - 2,953.3 ohm, 33.62 fF
   * - ``clk_root_net``
     - 1,625.0 ohm, 111.19 fF
     - 6,064.4 ohm, 71.80 fF

The 164 um M6 run of ``clk_trunk_0_net`` is one resistor of 1,949.14 ohm
in sign-off's SPEF, 11.88 ohm/um. That is the rules file's M6 value of
0.0118795 ohm/nm, which the file gives for one width only (0.032 um). The
flow's SPEF splits the run into eight resistors of about 48.7 ohm, 389.5 ohm
in all or 2.37 ohm/um, which is one fifth of that value, as 0.032/0.16
gives.

Trial of the rule's width
-------------------------

``scripts/extract_rule_width.tcl`` set the rule's M6 and M7 width in
sign-off's database to 0.032, 0.16 and 0.288 um and extracted it again in
OpenROAD with the same rules file. It leaves the cut layers at the LEF's
resistance, so the net totals come out below sign-off's by the vias alone.

.. list-table:: ``clk_trunk_0_net`` against the rule's width
   :header-rows: 1

   * - Width in the database
     - 0.032 um
     - 0.16 um
     - 0.288 um
   * - Resistor of the 164 um M6 run
     - 1,947.62 ohm
     - 1,949.14 ohm
     - 1,950.66 ohm
   * - Total capacitance
     - 15.90 fF
     - 15.90 fF
     - 15.90 fF

At 0.16 um the trial gives sign-off's own 1,949.14 ohm. The resistor grows
only with the half width that the path adds at each end.
With these rules the extraction prices a wire by its length and layer alone,
both in resistance and in capacitance to ground, and the drawn width reaches
it unchanged.

Diagnosis
---------

The DEF that sign-off reads carries the rule on every trunk wire, sign-off's
own database holds those wires 0.16 um wide, and the GDS draws them so. The
difference lies in the extraction, which takes every M6 and M7 wire at the
0.032 um of its rules file. The fault is the command's, and the flow needs
no change. Sign-off's extraction puts the trunk's resistance nearly four
times as high as the flow's and its capacitance near half. On nets drawn at
the default width the two agree. Six nets of the local trees below the
roots differ by 0.7% to 1.4% in resistance and at most 4.5% in capacitance
(``clknet_0_clk_local_0``, 2,785.5 against 2,816.0 ohm). The 94.5 ps
between the two readings of the own clock check therefore comes mainly from
the 36 wide nets, although the share of each net was not split out.

.. list-table:: Insertion delay, clock pin to the latest register (run ``make_signoff``)
   :header-rows: 1

   * - Parasitics
     - SS
     - FF
   * - Flow's extraction
     - 595.6 ps
     - 408.8 ps
   * - Sign-off's extraction
     - 690.1 ps
     - 517.8 ps
   * - Limit
     - 595 ps
     - 595 ps

The limit stays missed by 0.6 ps with the flow's extraction, which is the
design's own shortfall (run ``top_root_aim``).

Not checked
-----------

The flow's 584 ohm was not checked against a third extraction or a field
solver, so only the ratio of the two is shown. The 10.7 um of tapered wire
on five H-tree nets was not traced to the step that drew it. Being drawn at
the default width, it should be priced alike in both extractions, and
whether the 2.86 um on ``clk_tap_row1_net`` adds to the late row-1 taps was
not measured. A trunk built from parallel wires of the default width, which
both extractions would take at the same width, was not tried.

You can read the figures again with these commands, from the project's
root with the build of ``make_signoff`` in ``build``.

.. code-block:: text

   python3 scripts/spef_net_resistance.py build/top/final.spef clk_trunk_0_net
   python3 scripts/spef_net_resistance.py build/signoff/frp_top/parasitics/SS.spef clk_trunk_0_net
   $PYTHON_EXE scripts/gds_net_widths.py build/top/final.gds M6,M7 clk_trunk_0_net
   openroad -python -no_splash -no_init -threads 1 scripts/wire_widths.py \
     build/signoff/frp_top/layout/final.odb M6,M7 clk_trunk_0_net
   LAYOUT_ODB=build/signoff/frp_top/layout/final.odb RULE=clock_trunk RULE_WIDTH=288 SPEF=trial.spef \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_splash -no_init -exit scripts/extract_rule_width.tcl
