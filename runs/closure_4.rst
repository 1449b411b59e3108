Closure run 4: outside margins from early and late arrivals, the last slew stage
===============================================================================

Both trials ran the top's ECO on the routed top of run ``closure_2`` (a copy
of its build, same partition), then the steps after it. The partition is
that of run ``closure_2`` (``build/port/final.def`` 0857f68ddde6341f, first
16 hex digits of sha256), whose sign-off passed.

Change
------

Run ``closure_3`` derived the outside inputs' hold margins from clock
arrivals midway between early and late, and missed hold at FF by 4.4 ps on
126 ingest ends (review row R39). Commit 00bc105 changed the ECO
(``flow/frp_top/eco.tcl``):

- An outside input's hold check takes the capture register's late arrival
  and the reference register's early arrival, with no common branch
  credited (both timers' reports show no reconvergence pessimism on these
  paths). Its setup check takes the reverse. The margins now take those
  arrivals in both extractions.
- Sign-off takes as its reference the register nearest the mean arrival,
  and about 1,300 registers lie within 1 ps of the mean at FF. Every one of
  them is a candidate, and the margins take the earliest early arrival (hold)
  and the latest late arrival (setup) among them.
- The session's own reference is read back from its hold report. Its SDC
  took it before the wires were extracted (``u_config_decoder.east_queue[3][12]``),
  and it was not the register that a second call gave after extraction
  (``u_prefetch_arbiter.queue[4][94]`` in run ``closure_3``).
- The flat check's timer takes the reference register's late arrival for an
  output's hold. Each output's slack in both extractions gives its margin,
  and the largest among those within 30 ps is put on the reference
  register's clock pin as hold uncertainty (a probe on the ``closure_2``
  build: 50 ps there took 42 ps from ``mac6_tdata[55]``).

.. code-block:: text

   eco: 1338 candidates for sign-off's outside reference at the fast corner, early 419.9 and late 483.4 ps in its extraction; this session's reference early 320.2 and late 365.0 ps in the flow's, 423.8 and 484.4 ps in sign-off's
   eco: 672 candidates for sign-off's outside reference at the slow corner, early 554.5 and late 641.5 ps in its extraction; this session's reference early 474.4 and late 542.5 ps in the flow's, 556.4 and 638.3 ps in sign-off's
   eco: 1152 outputs within 30 ps of hold in the flat view (reference -1.0 ps later), margin 19.2 ps on the reference register's clock pin, most at mac0_tdata[18]

Trial a: margins as hold uncertainty on the capture pins
--------------------------------------------------------

The ECO of commit 00bc105 put each input's margin (up to 30.3 ps) on its
capture clock pins (3,502). The ECO's eleven split rounds left one held net
over 285 ps, ``hop_half87304``, from a midway repeater in the spine to the
channel repeater ``hop_repeater7828``, 50 um west and 36 um south of it:
its route turned 95 um north out of the crowded channel on M6 and M7, and
the repeater's input read 495.4 ps at SS in sign-off (``electrical`` failed
on that one pin). The rounds split a held net only towards loads more than
60 um above or below its driver.

Commit c30c7f8 adds a last stage on the ECO's layout
(``flow/frp_top/eco_slew.tcl``, its own make step): each held net still
over 285 ps gets a repeater halfway between its driver and its loads, and
both pieces may take M4 to M7. On trial a it split that one net and left
none over, in six minutes:

.. code-block:: text

   eco_slew: round 1, hop_half87304 split at (143.4, 669.2) um
   eco_slew: 1 held nets split, 0 left over 285 ps
   eco_slew: slow setup 20.7 ps (total 0), hold 27.0 ps (total 0)
   eco_slew: fast setup 229.8 ps (total 0), hold 6.9 ps (total 0)
   eco_slew: 0 markers in the check

Sign-off's ``slack`` and ``electrical`` groups then passed
(``signoff run signoff/frp_top.toml --only slack,electrical -j 4``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 329 s
   PASS  slack        36 of 36 items passed, 330 s
   figures: period_ns=0.941 setup_slack_ns=0.026313 hold_slack_ns=0.001435

Setup at SS is +26.3 ps, and hold +26.3 ps at SS, +12.6 ps at TT and
+1.4 ps at FF, the last from ``prefetch_tready`` into the clock gate
``clockgate$_202``, an outside input whose capture pin is a clock gate's,
which this trial's margins left out. The flat check over both levels
(``make own-flat``, on these sign-off views) passed at SS and FF in both
modes: all paths read +23.9 ps of setup at SS and +1.4 ps of hold at FF,
and every neighbour pair met. The outputs that missed hold by up to 6.4 ps
in the flat check of run ``closure_2`` now pass.

The own metrics check failed: the top's hold buffers came to 18,703 cells,
1,481.2 of 12,492.9 um2 (11.86%, limit under 10%), against 14,286 and
9.10% in run ``closure_2``. Sorted by where each buffer chain begins and
ends, 8,751 lie on paths from the inputs (8,198 before), 204 on paths into
an output buffer (1 before), and 9,748 on internal paths (6,087 before): a
capture pin's hold uncertainty pads every path into that register, so the
ingest registers' own feedback and scan paths took the input's margin too.

The same top, signed off in whole, passed (run ``make_signoff_4``: the
top's DEF of that run is this trial's, byte for byte).

Trial b: margins as the inputs' minimum input delay
---------------------------------------------------

Commit 5b80065 gives each outside input, for the repair only, a minimum
input delay below the SDC's 0 ps by the largest margin among its capture
pins (1,159 inputs, up to 30.3 ps), so that only the input's own paths are
padded, and reads the clock arrivals of the clock gates that an input
enables too. The capture pins keep a wider setup uncertainty at SS
(3,502 pins). The ECO's eleven split rounds left two held nets over
285 ps, and the last slew stage split both:

.. code-block:: text

   eco: 1159 outside inputs to 3502 capture clock pins, 1159 of them repaired for hold with up to 30.3 ps more, 3502 capture pins for setup with a wider margin
   eco: slow setup 1.4 ps (total 0), hold 27.1 ps (total 0)
   eco: fast setup 212.7 ps (total 0), hold 5.1 ps (total 0)
   hop_midway: 2 held nets left over 285 ps of slew
   eco_slew: round 1, hop_split7481 split at (142.0, 569.8) um
   eco_slew: round 1, hop_split8971 split at (183.3, 586.4) um
   eco_slew: 2 held nets split, 0 left over 285 ps
   final: slow setup 9.8 ps (total 0), hold 27.1 ps (total 0)
   final: fast setup 229.8 ps (total 0), hold 6.3 ps (total 0)

Sign-off's ``slack`` and ``electrical`` groups passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 396 s
   PASS  slack        36 of 36 items passed, 398 s
   figures: period_ns=0.941 setup_slack_ns=0.006805 hold_slack_ns=0.002157

Setup at SS is +6.8 ps, from ``ingest_east_tdata[413]`` into
``u_ingest_east.buffer_data[1][413]``; hold is +29.8 ps at SS, +15.4 ps at
TT and +2.2 ps at FF (``g_row[0].u_west_stage.spine_start[0]`` into
``g_row[1].u_west_stage.request_lines[10]``). The own checks on these
views:

.. list-table::
   :header-rows: 1

   * - Own check
     - Trial a
     - Trial b
   * - Flat timing, all paths and every neighbour pair
     - pass; setup +23.9 ps SS, hold +1.4 ps FF
     - pass; setup +6.8 ps SS, hold +2.4 ps FF
   * - Hold buffers of the top (limit under 10%)
     - 18,703 cells, 11.86%, over
     - 15,224 cells, 1,195.4 of 12,212.5 um2, 9.79%
   * - Hold buffer chains from the inputs, internal, into outputs
     - 8,751, 9,748, 204
     - 8,269, 6,748, 207
   * - SLVT share of the top (limit 32%)
     - 7.73%
     - 8.14%
   * - Insertion, flow's extraction, SS and FF
     - 
     - 569.8 and 398.1 ps (limit 595 ps); skew 67.0 and 54.1 ps; tap
       spread 19.8 and 17.3 ps
   * - Insertion, sign-off's extraction, SS and FF
     - 
     - 672.7 and 515.2 ps (listed, ``tool:`` row ``top_insertion``)

Sign-off's groups that judge the layout, all but DRC, then ran on trial b
(``signoff run signoff/frp_top.toml --only size,equiv,structure,crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,gatesim -j 6``,
32 minutes), and each passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 57 s
   PASS  electrical   13 of 13 items passed, 373 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  gatesim      24 of 24 items passed, 934 s
   PASS  ir           2 of 2 items passed, 1017 s
   PASS  sdc          20 of 20 items passed, 1904 s
   SIGNOFF PARTIAL frp_top (not signed off): 20 passed; not run: lock, design, bench, coverage, mutants, rtl, frozen, antenna, drc, rebuilt, levels, goals, faults, record

Static IR 1.358% on VDD and 1.423% on VSS (1.755% and 1.916% over both
levels in the own check), 0 shorts and 0 opens of 67,462 nets, worst slew
287.9 ps at SS, port skew 25.6 to 31.4 ps, 618.3 mW in the workload run.
The own scan and reset checks passed too (18 chains shift 94,523 flops).
Not run on trial b: DRC, and the groups that judge the RTL and the
testbench (the same as trial a's, which passed). They come with the next
``make signoff`` from a clean checkout, since this commit builds trial b.
The ingest setup at SS keeps 6.8 ps, and hold at FF 2.2 ps: both pass,
with little to spare. Not run on either trial: the top's DRC on ``--seed``
draws.
