.. ==============================================================================
.. cross_ratio.rst   Cross-ratio paths of the functional clocks
.. ==============================================================================

===================
Cross-ratio paths
===================

Every path group between the three functional clocks is listed below with
its worst slack in ps at SS and FF, from 7_eco.odb with
propagated clocks. The endpoints are counted at SS. The arrival difference
is the largest difference between the launch and capture clock arrivals on
the worst setup path to each endpoint. A group of one clock is a reference.

.. table:: Cross-ratio path groups

   ============ ============ ======== ======= ======== ======= ========= ============= =================
   Launch       Capture      Setup SS Hold SS Setup FF Hold FF Endpoints Arrival diff. Timed, none false
   ============ ============ ======== ======= ======== ======= ========= ============= =================
   ``clk_core`` ``clk_core`` 22.5     21.3    310.0    9.7     4516      32.4          reference
   ``clk_core`` ``clk_half`` 537.0    33.5    683.0    13.9    260       43.6          yes
   ``clk_core`` ``clk_q``    406.1    27.1    582.5    9.9     5         24.4          yes
   ``clk_half`` ``clk_core`` 268.6    167.1   558.5    75.7    92        51.6          yes
   ``clk_half`` ``clk_half`` 110.8    35.7    728.3    3.0     13244     90.4          reference
   ``clk_half`` ``clk_q``    1234.9   66.2    1412.6   27.7    4         39.9          yes
   ``clk_q``    ``clk_core`` 234.9    52.6    540.1    18.1    97        20.4          yes
   ``clk_q``    ``clk_half`` 440.0    59.4    1009.7   12.2    1612      59.6          yes
   ``clk_q``    ``clk_q``    1139.2   35.6    1574.3   9.4     11191     33.5          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
