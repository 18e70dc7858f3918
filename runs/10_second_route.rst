.. ==============================================================================
.. 10_second_route.rst   Clock root and SRAM buffers fixed, routed again
.. ==============================================================================

======================================================
Run 10: clock root and SRAM buffers, routed again
======================================================

1 Change
========

Run 08 missed the insertion limits of clk_core and clk_q at the slow
corner. This run starts from the same placement with the three changes of
run 06: a BUFx16f at the clk_core pin, a BUFx12f for each SRAM clock pin,
and balance buffers only for a branch more than 40 ps behind the latest.
No branch needed one. The tree stage logged:

.. code-block:: none

   Mean arrival before balance (ps): clk_core 305.63 clk_half 304.93 clk_q 297.93
   clk_core: 0 balance buffers

The port buffer was placed without its dont_touch mark, because
``insert_buffer`` numbers the name that it is given and the mark was asked
by name. The buffer came through repair unchanged. The script now finds it
on the port's net and marks it there.

2 Result
========

Global routing again found no overflow, and detailed routing converged in
seven iterations (28,460, 2,899, 1,668, 30, 4, 4 and 0 violations) in 43
minutes, with other work sharing the machine. The table below compares the
two routed runs, on ``6_final.odb`` and ``6_final.spef`` with one corner a
session.

.. table:: Routed runs (ps unless stated)

   ================================== ============ ============ =======
   Figure                             Run 08       Run 10       Limit
   ================================== ============ ============ =======
   Setup WNS, slow corner             21.3         19.6         0
   Hold WNS, fast corner              5.0          4.8          0
   Hold buffers                       9,097        8,374
   Skew, clk_core                     52.0         23.9         80
   Skew, clk_half                     77.7         54.6         80
   Skew, clk_q                        58.1         31.7         80
   Insertion, clk_core                377.4        339.5        350
   Insertion, clk_half                411.0        368.8        420
   Insertion, clk_q                   423.3        363.1        420
   Worst arrival difference           51.6         42.1         80
   Skew of scan_clk in shift          97.9         54.6         80
   Router violations                  0            0            0
   Cell area with taps (um2)          15,425       15,375
   ================================== ============ ============ =======

Clock figures are at the slow corner, where they are largest. The fast
corner passes every clock target in both runs. ``scripts/clock_targets.tcl``
now passes in both modes at both corners, and ``scripts/cross_ratio.tcl``
passes with these groups:

.. code-block:: none

   Launch       Capture      Setup SS Hold SS Setup FF Hold FF Endpoints Arrival diff.
   ``clk_core`` ``clk_core`` 19.6     33.9    305.7    7.6     4149      22.5
   ``clk_core`` ``clk_half`` 540.0    39.5    674.8    15.2    580       35.0
   ``clk_core`` ``clk_q``    438.5    35.8    603.8    8.9     45        24.2
   ``clk_half`` ``clk_core`` 203.5    24.9    535.2    8.4     413       36.8
   ``clk_half`` ``clk_half`` 219.0    34.1    717.7    4.8     12544     35.8
   ``clk_half`` ``clk_q``    1273.6   23.8    1440.5   5.0     503       29.9
   ``clk_q``    ``clk_core`` 260.6    55.8    553.7    20.1    135       25.9
   ``clk_q``    ``clk_half`` 694.4    41.4    1128.4   8.7     1430      30.5
   ``clk_q``    ``clk_q``    1313.3   33.6    1569.2   9.3     10614     28.3

SLVT cells are 5.7% of 111,553 counted cells.

3 Open
======

The final report found two slew violations at the slow corner, on the
inputs of repair buffers:

.. code-block:: none

   place12128/A                          320.00  323.92   -3.92 (VIOLATED)
   place12129/A                          320.00  320.30   -0.30 (VIOLATED)

clk_core keeps 10.5 ps of insertion margin. KLayout DRC, LVS and sign-off
were not run on this layout. The flow's own grid analysis read the same
14.9% drop as in run 08, with its default feed and activity, which is not
the sign-off model.
