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
   ``clk_core`` ``clk_half`` 534.2    38.1    669.5    11.1    260       34.0          yes
   ``clk_core`` ``clk_q``    443.9    22.8    606.3    6.6     6         20.5          yes
   ``clk_half`` ``clk_core`` 229.0    140.2   545.9    57.0    92        35.4          yes
   ``clk_half`` ``clk_half`` 225.7    23.9    692.0    9.1     13371     40.2          reference
   ``clk_half`` ``clk_q``    1292.5   29.7    1460.3   3.2     4         14.9          yes
   ``clk_q``    ``clk_core`` 273.6    58.8    560.5    18.6    98        20.3          yes
   ``clk_q``    ``clk_half`` 698.2    48.9    1131.8   11.3    929       34.6          yes
   ``clk_q``    ``clk_q``    1316.8   35.0    1570.0   9.3     11154     26.4          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
