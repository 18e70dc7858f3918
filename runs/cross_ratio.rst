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
   ``clk_core`` ``clk_core`` 21.6     19.6    311.5    9.2     4516      32.8          reference
   ``clk_core`` ``clk_half`` 538.9    33.6    682.6    14.6    260       39.4          yes
   ``clk_core`` ``clk_q``    403.7    28.1    581.2    10.6    5         23.2          yes
   ``clk_half`` ``clk_core`` 273.1    163.1   561.3    76.7    92        42.0          yes
   ``clk_half`` ``clk_half`` 107.2    35.3    724.3    3.5     13244     36.4          reference
   ``clk_half`` ``clk_q``    1247.8   67.5    1421.8   28.7    4         30.1          yes
   ``clk_q``    ``clk_core`` 232.8    53.0    539.3    18.5    97        21.5          yes
   ``clk_q``    ``clk_half`` 488.2    57.0    1011.6   15.0    1612      56.4          yes
   ``clk_q``    ``clk_q``    1150.6   35.4    1574.2   10.6    11191     35.3          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
