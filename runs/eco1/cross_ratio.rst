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
   ``clk_core`` ``clk_core`` 21.4     34.9    268.1    7.3     4507      24.5          reference
   ``clk_core`` ``clk_half`` 534.8    37.1    670.4    10.5    260       34.5          yes
   ``clk_core`` ``clk_q``    445.2    20.3    607.3    4.9     6         21.9          yes
   ``clk_half`` ``clk_core`` 228.4    141.4   545.5    57.9    92        36.1          yes
   ``clk_half`` ``clk_half`` 225.5    23.8    692.0    9.1     13371     40.1          reference
   ``clk_half`` ``clk_q``    1292.7   33.6    1460.4   4.9     4         14.3          yes
   ``clk_q``    ``clk_core`` 272.2    59.2    559.9    19.7    98        21.5          yes
   ``clk_q``    ``clk_half`` 698.2    49.1    1131.9   11.7    929       34.6          yes
   ``clk_q``    ``clk_q``    1305.1   35.0    1566.2   9.3     11154     26.5          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
