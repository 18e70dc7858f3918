.. ==============================================================================
.. 17_clean_release.rst   make signoff from a clean checkout, release
.. ==============================================================================

==========================================================
Run 17: make signoff from a clean checkout, release 1.0
==========================================================

1 Change
========

Run 16 signed the block off in the working build, on a layout whose stages
up to ``6_final.odb`` came from run 15's clean checkout and whose ECO stage
ran in that build. This run repeats the whole chain in one piece:
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``b36e37b``, with an empty build folder. The commits after run 16's
``449f0a3`` change documents and one report line (the clock target report
names its parasitics file from the project root instead of the checkout's
path); the flow, the constraints, the RTL and the views are those of run 16.

2 Result
========

The run took 2 h 14 min (12:16 to 14:31), with 8 threads for the flow and
the ECO stage. Hold repair inserted 1,374 buffers
(``[INFO RSZ-0032] Inserted 1374 hold buffers.``). The ECO stage found no
hold endpoint under its 3 ps margin, buffered two nets for slew, and met
DRT-1231 in its incremental detailed routing, so it routed the block again:

.. code-block:: none

   ECO: slew at u_egress/results_sample[251]$_DFF_P_/SI, a buffer on scan_in_buffered_7
   ECO: slew at place12177/A, a buffer on _012769_
   ECO: 2 nets buffered for slew
   ECO: a pin without access point, 104843 nets lose their wires and the block is routed again
   Time for detailed routing: 2028 s
   ECO: 0 routing violations after detailed routing

Its ``4_2_hold.odb``, ``6_final.odb``, ``7_1_eco_hold.odb`` and
``7_eco.odb`` are byte-identical to those of the working build of run 16
(compared with ``cmp``), and so are the layout picture, the drop maps, the
cross-ratio report and the clock figures. ``make handoff`` inside the run
rebuilt every committed view byte for byte (``[[rebuilt]]``, 14 of 14).
The sign-off step wrote the record (excerpt):

.. code-block:: none

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 376 s
   PASS  slack        36 of 36 items passed, 379 s
   PASS  clocks       16 of 16 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1275 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_msps_per_beam=35.156 synth_cells=1.0517e+05 die_area_um2=42411 core_area_um2=41016 cell_area_um2=14732 wire_length_um=5.6079e+05 power_mw=97.351 period_ns=0.8889 setup_slack_ns=0.021204 hold_slack_ns=0.007349 timed_endpoints=59482 exceptions=11 excepted_endpoints=12 max_delays_ns=16.222
   SIGNOFF PASS prc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project script of the run passed on the same database: clock targets
in both modes at SS and FF, the cross-ratio report, the SLVT share (7.0%,
7,316 cells), outline and pins against the committed pin order (684 pins),
the scan shift through 16 chains of 894 and 895 flops, the reset test, and
the hand-off checks (every model within 5.074 ps of flat timing, median at
most 0.121 ps; every hand-off SDC within 0.001 ps of the project's
constraints). ``make signoff`` ended with exit status 0.

3 Release
=========

The record was committed as ``runs/signoff.csv`` (commit ``138d9bb``, which
adds only the record and the clock target excerpts of this run), the clone
was brought to that commit, ``make handoff`` ran on the same build (nothing
to remake) and ``signoff run signoff/prc.toml --release`` followed in a
folder of its own (excerpt):

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  electrical   13 of 13 items passed, 499 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  clocks       16 of 16 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_msps_per_beam=35.156 synth_cells=1.0517e+05 die_area_um2=42411 core_area_um2=41016 cell_area_um2=14732 wire_length_um=5.6079e+05 power_mw=97.351 period_ns=0.8889 setup_slack_ns=0.021204 hold_slack_ns=0.007349 timed_endpoints=59482 exceptions=11 excepted_endpoints=12 max_delays_ns=16.222
   SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, levels, faults

The release run took 21 min (14:35 to 14:56) and left nothing open. Its
record check compares this run's figures with those that the ``make
signoff`` step recorded from the same build.

4 The ECO stage's stop on router violations
===========================================

Runs 15 to 17 never saw the ECO stage stop on router violations. The stage
was run once on a bad input: run 16's ``7_1_eco_hold.odb`` with
``DETAILED_ROUTE_END_ITERATION=1``, so that the router quits after its
first repair pass, with 6 threads and its output in a folder of its own.
It met DRT-1231 as above, routed the block again and stopped as it should:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 26693.
   [INFO DRT-0199]   Number of violations = 2781.
   ECO: 2781 routing violations after detailed routing
   Error: eco.tcl, 317 ECO: detailed routing left 2781 violations

It wrote ``7_eco_failed.odb`` and no ``7_eco.odb``, and exited with status 1.

5 Figures
=========

The figures are run 16's, since the layout is the same; run 16's record
gives the hold buffers by class and the clocks before and after.

.. table:: Run 17 (ps unless stated)

   ============================== =============
   Figure                         Run 17
   ============================== =============
   Hold buffers                   1,374
   Setup WNS, SS                  +21.2
   Hold WNS, FF                   +7.3
   clk_core insertion, SS         279.8 (70.2 ps of margin)
   Skew, func SS, core/half/q     29.7 / 46.0 / 35.4
   Skew, shift SS                 59.2
   Worst arrival difference, SS   37.7
   Static drop, worst rail        1.91% (bench activity)
   Power, bench workload (mW)     97.4
   Cell area, sign-off (um²)      14,732
   SLVT share                     7.0%
   Verdict                        PASS, record; release as below
   ============================== =============

6 Open
======

The ECO stage's DRT-1231 fallback routes the whole block again (34 min
here). The Liberty models keep only the late output delay, and the flow's
vectorless drop analysis reads 10.91% (integration notes, section 7).
