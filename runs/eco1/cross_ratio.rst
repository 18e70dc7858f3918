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
   ``clk_core`` ``clk_half`` 534.3    38.0    669.7    11.0    260       34.1          yes
   ``clk_core`` ``clk_q``    444.0    22.7    606.5    6.5     6         20.7          yes
   ``clk_half`` ``clk_core`` 228.9    140.3   545.8    57.1    92        35.5          yes
   ``clk_half`` ``clk_half`` 225.7    24.0    692.0    9.1     13371     40.2          reference
   ``clk_half`` ``clk_q``    1292.7   29.8    1460.4   3.2     4         14.9          yes
   ``clk_q``    ``clk_core`` 273.5    59.0    560.4    18.7    98        20.4          yes
   ``clk_q``    ``clk_half`` 698.0    48.8    1131.8   11.3    929       34.6          yes
   ``clk_q``    ``clk_q``    1316.7   35.0    1570.0   9.3     11154     26.4          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
