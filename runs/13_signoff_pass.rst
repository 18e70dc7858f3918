.. ==============================================================================
.. 13_signoff_pass.rst   Hold margin 20 ps, signed off
.. ==============================================================================

=======================================
Run 13: hold margin 20 ps, signed off
=======================================

1 Change
========

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``5237676``, with an empty build folder. It is run 12 with a hold
margin of 20 ps in place of 25 ps, since the wider margin had added 5,121
hold buffers and left only 3.0 ps at sign-off. The bench is the one that
catches every mutant of both draws.

2 Result
========

The run ended ``SIGNOFF PASS``:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 611 s
   PASS  ir           2 of 2 items passed, 1434 s
   PASS  routing      6 of 6 items passed, 1454 s
   figures: bench_msps_per_beam=35.156 synth_cells=1.0517e+05 die_area_um2=42411 core_area_um2=41016 cell_area_um2=15720 wire_length_um=5.7241e+05 power_mw=96.333 period_ns=0.8889 setup_slack_ns=0.024347 hold_slack_ns=0.007962 timed_endpoints=59482 exceptions=11 excepted_endpoints=12 max_delays_ns=16.222
   SIGNOFF PASS prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project script passed on the same layout: clock targets in both modes
at both corners, the cross-ratio report, SLVT share (5.4%), outline and
pins, the scan shift of the routed netlist through 16 chains of 894 and 895
flops, and the four-state reset test. The record check wrote
``runs/signoff.csv`` as the baseline of later runs.

Hold repair inserted 10,958 buffers. Hold came out at +8.0 ps, better than
run 12's +3.0 ps with the wider margin, so the last picoseconds of hold at
sign-off follow the routing more than the margin. Global routing had no
overflow (M2 at 38%, M3 at 29%), and detailed routing converged in eight
iterations (28,856, 2,697, 1,559, 12, 4, 3, 3 and 0) in 43 minutes, beside
another run. The worst drop is 1.91% on VSS and 1.63% on VDD, at SRAM
supply pins (``runs/ir_map_vss.png``, ``runs/ir_map_vdd.png``).

.. table:: Runs 11 to 13 (ps unless stated)

   ================================== ======== ======== ======== =======
   Figure                             Run 11   Run 12   Run 13   Limit
   ================================== ======== ======== ======== =======
   Hold margin in the flow            15       25       20
   Hold buffers                       8,837    13,958   10,958
   Setup WNS, SS                      21.8     25.0     24.3     0
   Hold WNS, FF                       0.3      3.0      8.0      0
   Skew, clk_core (SS)                26.5     28.1     26.9     80
   Skew, clk_half (SS)                55.7     52.5     52.0     80
   Skew, clk_q (SS)                   31.2     31.6     32.9     80
   Insertion, clk_core (SS)           329.0    334.8    343.4    350
   Insertion, clk_half (SS)           367.3    367.8    368.1    420
   Insertion, clk_q (SS)              359.5    366.3    364.0    420
   Worst arrival difference           56.8     54.1     45.3     80
   Skew of scan_clk in shift (SS)     64.8     61.1     52.0     80
   Static drop, worst rail            2.04%    1.91%    1.91%    2%
   Power, bench workload (mW)         96.6     96.4     96.3
   Cell area, sign-off (um²)          15,246   16,026   15,720
   Verdict                            FAIL     PASS     PASS
   ================================== ======== ======== ======== =======

3 Open
======

``clk_core`` keeps 6.6 ps of its insertion limit and hold 8.0 ps. Hold
buffers are about a tenth of the placed cells. In run 10, 4,362 of its
8,374 ended on a scan input, and this run was not counted. Ordering the chains by clock domain and by the tree's leaves would
cut them, and was not tried.
