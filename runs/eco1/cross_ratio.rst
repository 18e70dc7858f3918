.. ==============================================================================
.. cross_ratio.rst   Cross-ratio paths of the functional clocks
.. ==============================================================================

===================
Cross-ratio paths
===================

Every path group between the three functional clocks is listed below with
its worst slack in ps at SS and FF, from 8_eco1.odb with
propagated clocks. The endpoints are counted at SS. The arrival difference
is the largest difference between the launch and capture clock arrivals on
the worst setup path to each endpoint. A group of one clock is a reference.

.. table:: Cross-ratio path groups

   ============ ============ ======== ======= ======== ======= ========= ============= =================
   Launch       Capture      Setup SS Hold SS Setup FF Hold FF Endpoints Arrival diff. Timed, none false
   ============ ============ ======== ======= ======== ======= ========= ============= =================
   ``clk_core`` ``clk_core`` 21.3     34.9    268.0    7.3     4507      24.5          reference
   ``clk_core`` ``clk_half`` 534.0    38.2    669.4    11.4    260       33.6          yes
   ``clk_core`` ``clk_q``    443.7    23.7    605.8    7.4     6         20.6          yes
   ``clk_half`` ``clk_core`` 228.1    140.1   545.4    56.9    92        35.5          yes
   ``clk_half`` ``clk_half`` 225.5    23.7    692.0    9.1     13371     40.0          reference
   ``clk_half`` ``clk_q``    1293.4   42.7    1460.8   16.5    4         13.3          yes
   ``clk_q``    ``clk_core`` 272.4    52.6    559.9    16.7    98        21.5          yes
   ``clk_q``    ``clk_half`` 700.1    50.1    1132.4   12.1    929       35.4          yes
   ``clk_q``    ``clk_q``    1307.6   35.0    1569.1   9.3     11154     26.5          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
