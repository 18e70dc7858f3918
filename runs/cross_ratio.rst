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
   ``clk_core`` ``clk_core`` 24.3     40.0    262.4    14.4    4149      26.2          reference
   ``clk_core`` ``clk_half`` 520.1    61.4    671.0    9.3     580       31.0          yes
   ``clk_core`` ``clk_q``    437.9    81.5    605.3    33.2    45        28.0          yes
   ``clk_half`` ``clk_core`` 196.1    27.0    526.2    12.8    413       45.3          yes
   ``clk_half`` ``clk_half`` 212.4    42.9    690.0    9.9     12544     33.3          reference
   ``clk_half`` ``clk_q``    1258.2   37.6    1437.8   15.7    503       34.0          yes
   ``clk_q``    ``clk_core`` 265.4    54.3    557.3    18.1    135       27.8          yes
   ``clk_q``    ``clk_half`` 407.3    52.3    994.9    8.0     1430      33.2          yes
   ``clk_q``    ``clk_q``    1305.7   43.6    1581.2   14.4    10614     29.6          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
