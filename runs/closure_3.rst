Closure run 3: outside-input margins derived from the two extractions (trial)
============================================================================

This trial ran the top's ECO of commit 79f65e8 on the routed top of run
``closure_2`` (a copy of its build with the same partition), then the final
step, the GDS merge and sign-off's ``slack`` and ``electrical`` groups
(``signoff run signoff/frp_top.toml --only slack,electrical -j 6``). The
whole sign-off did not run.

Change
------

In run ``closure_2`` the ECO padded the ingest inputs' hold with a fixed
20 ps aim over the SDC, which stood in for the gap between its own view
and sign-off's. Setup then missed at SS, and the buffer trade took hold
away at FF. The ECO now finds the capture clock pin of every path from an
outside input (3,502 pins) and, for the repair only, gives each the rise of
its clock arrival over sign-off's outside reference register from the
ECO's view to sign-off's extraction: at FF as hold uncertainty, and the fall
at SS as setup uncertainty (870 pins). Sign-off's reference is the register
nearest the mean arrival of each corner on sign-off's extraction:

.. code-block:: text

   eco: 1159 outside inputs repaired against u_prefetch_arbiter.queue[4][94]$_DFFE_PP_/CLK
   eco: sign-off's outside reference at the fast corner u_config_decoder.east_queue[0][40]$_DFFE_PP_/CLK
   eco: sign-off's outside reference at the slow corner u_ingest_east.buffer_data[2][388]$_DFFE_PP_/CLK
   eco: 3502 capture clock pins of the outside inputs, 870 of them repaired for setup with a wider margin
   eco: 0 hold buffers on late paths traded for BUFx4f_ASAP7_75t_SL
   final: slow setup 28.3 ps (total 0), hold 21.4 ps (total 0)

Eleven split rounds ran (663, 63, 27, 14, 7, 10, 6, 9, 7, 3 and 5 held
nets), and the routes of rounds 4, 7, 8, 10 and 11 were routed on from
11,910, 7,032, 7,890, 10,599 and 6,243 markers. The last count found no
held net over 285 ps.

Result
------

.. list-table:: Top sign-off, slack and electrical groups
   :header-rows: 1

   * - Figure
     - ``closure_2``
     - ``closure_3``
   * - Setup at SS
     - -2.5 ps (2 ends)
     - +34.1 ps
   * - Hold at SS, TT, FF
     - +24.3, -0.5, -18.9 ps (2 ends)
     - +20.7, +9.3, -4.4 ps (126 ends)
   * - Slew
     - no pin over
     - no pin over

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 209 s
   FAIL  slack        34 of 39 items passed, 210 s
           fail hold/func/FF: -0.004436 ns (at least 0), ingest_east_tdata[325] to u_ingest_east.buffer_data[2][325]$_DFFE_PP_/D; 126 of 39695 endpoints miss, by 0.19 ns in all

The other failures of that group were the pending rows of ``closure_2``'s
misses, under which nothing now fails. Every one of the 126 hold misses
starts at an ingest input (123 ``tdata``, one ``tkeep``, two ``tvalid``).
The ingest setup at SS has 34.1 ps left, so the window has room for the
missing hold.

The derived margins fell short by up to about 19 ps over the repair's own
15 ps. The derivation takes each register's arrival midway between its
early and late arrival, while a hold check takes the capture register's
late arrival and the reference register's early arrival. Sign-off's
extraction makes the clock paths about 120 ps longer at FF (517.3 against
395.8 ps to the latest register), and the 5% derates spread the early and
late arrivals of the longer paths further apart, by about 0.05 x 120 ps at
each end. Deriving the gap from the late capture and early reference
arrivals is the next step. This layout was not signed off in whole, so
the figures of record stay those of run ``closure_2``.
