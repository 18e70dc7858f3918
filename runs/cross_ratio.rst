.. ==============================================================================
.. cross_ratio.rst   Cross-ratio paths of the functional clocks
.. ==============================================================================

===================
Cross-ratio paths
===================

Every path group between the three functional clocks is listed below with
its worst slack in ps at SS and FF, from 6_final.odb with
propagated clocks. The endpoints are counted at SS. The arrival difference
is the largest difference between the launch and capture clock arrivals on
the worst setup path to each endpoint. A group of one clock is a reference.

.. table:: Cross-ratio path groups

   ============ ============ ======== ======= ======== ======= ========= ============= =================
   Launch       Capture      Setup SS Hold SS Setup FF Hold FF Endpoints Arrival diff. Timed, none false
   ============ ============ ======== ======= ======== ======= ========= ============= =================
   ``clk_core`` ``clk_core`` 19.6     33.9    305.7    7.6     4149      22.5          reference
   ``clk_core`` ``clk_half`` 540.0    39.5    674.8    15.2    580       35.0          yes
   ``clk_core`` ``clk_q``    438.5    35.8    603.8    8.9     45        24.2          yes
   ``clk_half`` ``clk_core`` 203.5    24.9    535.2    8.4     413       36.8          yes
   ``clk_half`` ``clk_half`` 219.0    34.1    717.7    4.8     12544     35.8          reference
   ``clk_half`` ``clk_q``    1273.6   23.8    1440.5   5.0     503       29.9          yes
   ``clk_q``    ``clk_core`` 260.6    55.8    553.7    20.1    135       25.9          yes
   ``clk_q``    ``clk_half`` 694.4    41.4    1128.4   8.7     1430      30.5          yes
   ``clk_q``    ``clk_q``    1313.3   33.6    1569.2   9.3     10614     28.3          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
