.. ==============================================================================
.. 08_first_route.rst   First pass from the tree to GDS
.. ==============================================================================

==================================
Run 08: first pass to GDS
==================================

1 Result
========

The design of run 06 (RTL with the precoder sums in carry-save form, 118,243
cells with 9,097 hold buffers and 1,696 clock cells) was routed on M2 to M7
and written to ``6_final.gds``. Global routing found no overflow. Its layer
use was:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              896151        342340           38.20%             0 /  0 /  0
   M3             1217109        347327           28.54%             0 /  0 /  0
   M4              937133        169290           18.06%             0 /  0 /  0
   M5              973343         73587            7.56%             0 /  0 /  0
   M6              691938         46117            6.66%             0 /  0 /  0
   M7              694549          2677            0.39%             0 /  0 /  0

Detailed routing took 26.5 minutes on 8 threads and converged in six
iterations, from 28,941 violations to 2,753, 1,538, 51, 1 and 0. It laid
573,411 um of wire and 1,104,398 vias. ASAP7 has no antenna rules, and
``check_antennas`` found no violation.

2 Timing on the extracted layout
================================

The table below is ``scripts/cross_ratio.tcl`` on ``6_final.odb`` and
``6_final.spef``, one corner a session.

.. table:: Cross-ratio paths (ps)

   ============ ============ ======== ======= ======== ======= ========= =============
   Launch       Capture      Setup SS Hold SS Setup FF Hold FF Endpoints Arrival diff.
   ============ ============ ======== ======= ======== ======= ========= =============
   ``clk_core`` ``clk_core`` 21.3     35.1    300.4    10.1    4,149     50.5
   ``clk_core`` ``clk_half`` 557.5    31.9    685.8    8.8     580       43.8
   ``clk_core`` ``clk_q``    460.3    39.0    621.5    5.0     45        47.8
   ``clk_half`` ``clk_core`` 205.6    34.3    533.0    16.6    413       47.4
   ``clk_half`` ``clk_half`` 190.1    33.7    715.0    6.1     12,544    53.6
   ``clk_half`` ``clk_q``    1,301.4  29.7    1,462.5  5.9     503       43.5
   ``clk_q``    ``clk_core`` 243.4    55.8    540.9    24.5    135       49.3
   ``clk_q``    ``clk_half`` 707.2    43.7    1,139.6  13.0    1,430     43.9
   ``clk_q``    ``clk_q``    1,329.2  33.9    1,575.6  8.2     10,614    43.4
   ============ ============ ======== ======= ======== ======= ========= =============

Over all paths, setup is +21.3 ps at the slow corner and hold +5.0 ps at the
fast corner, with no TNS, and no slew, capacitance or fanout violation.
Setup came out 19 ps better than at global routing.

3 Clock targets
===============

``scripts/clock_targets.tcl`` on the same files failed insertion delay on
clk_core and clk_q at the slow corner. Routing lowered every insertion by
15 to 33 ps from the estimate after the tree, which was not enough.

.. code-block:: none

   skew, late arrivals            clk_core                 52.0       80  pass
   insertion delay, latest sink   clk_core                377.4      350  FAIL
   skew, late arrivals            clk_half                 77.7       80  pass
   insertion delay, latest sink   clk_half                411.0      420  pass
   skew, late arrivals            clk_q                    58.1       80  pass
   insertion delay, latest sink   clk_q                   423.3      420  FAIL
   arrival difference             clk_half>clk_core        51.6       80  pass

The fast corner passes every target (insertion 210.6, 236.1 and 239.6 ps).
In shift, the one scan_clk spreads over all three trees, and its skew was
97.9 ps at the slow corner and 56.9 ps at the fast corner. The causes and
the fix of the insertion delay are in run 06, and run 10 carries the fix.

4 Unchecked
===========

KLayout DRC and LVS were not run, and sign-off was not run on this layout.
The flow's own grid analysis at the end of the final report fed the grid at
its top straps with its default activity, read 128 mW and a worst drop of
14.9% on VDD and 14.0% on VSS. It is not the sign-off model of bumps and
workload activity, and the drop map was not read.
