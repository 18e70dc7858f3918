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
   ``clk_core`` ``clk_core`` 21.4     34.1    271.7    10.4    4516      22.5          reference
   ``clk_core`` ``clk_half`` 471.5    66.1    651.3    12.7    260       27.3          yes
   ``clk_core`` ``clk_q``    467.0    48.2    616.0    19.8    5         22.2          yes
   ``clk_half`` ``clk_core`` 259.4    147.6   551.9    65.5    92        34.7          yes
   ``clk_half`` ``clk_half`` 220.2    35.8    693.5    9.7     13244     32.8          reference
   ``clk_half`` ``clk_q``    1323.0   74.4    1477.6   32.4    4         41.8          yes
   ``clk_q``    ``clk_core`` 263.5    55.7    552.3    15.9    97        25.0          yes
   ``clk_q``    ``clk_half`` 509.2    47.6    1064.1   9.8     1612      64.3          yes
   ``clk_q``    ``clk_q``    1021.5   31.5    1504.9   7.9     11301     34.8          reference
   ============ ============ ======== ======= ======== ======= ========= ============= =================

The functional constraints hold no multicycle path, no false path and no
clock group between these clocks.
