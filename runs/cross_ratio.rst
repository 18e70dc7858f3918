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
   ``clk_core`` ``clk_core`` 21.3     35.1    300.4    10.1    4149      50.5          reference
   ``clk_core`` ``clk_half`` 557.5    31.9    685.8    8.8     580       43.8          yes
   ``clk_core`` ``clk_q``    460.3    39.0    621.5    5.0     45        47.8          yes
   ``clk_half`` ``clk_core`` 205.6    34.3    533.0    16.6    413       47.4          yes
   ``clk_half`` ``clk_half`` 190.1    33.7    715.0    6.1     12544     53.6          reference
   ``clk_half`` ``clk_q``    1301.4   29.7    1462.5   5.9     503       43.5          yes
   ``clk_q``    ``clk_core`` 243.4    55.8    540.9    24.5    135       49.3          yes
   ``clk_q``    ``clk_half`` 707.2    43.7    1139.6   13.0    1430      43.9          yes
   ``clk_q``    ``clk_q``    1329.2   33.9    1575.6   8.2     10614     43.4          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
