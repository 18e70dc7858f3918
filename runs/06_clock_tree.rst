.. ==============================================================================
.. 06_clock_tree.rst   Branch trees, SRAM clocks and hold at one corner
.. ==============================================================================

==================================================
Run 06: branch trees, SRAM clocks and hold repair
==================================================

1 Trees
=======

Left to itself, the tree builder also buffered the root net between the
mux and the branch cells, and stopped on the branch buffer:

.. code-block:: none

   [INFO CTS-0010]  Clock net "u_clock_reset\/root_clk" has 3 sinks.
   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_clock_reset\/u_core_branch\/u_cell

``flow/scripts/clock_tree_pre.tcl`` now finds the three branch nets from
the branch cells' outputs and passes them as ``-clk_nets``, so the root
stays as the RTL has it. The 18 SRAM clock pins are taken off the nets
before the tree and given a buffer each after it, fed from the net that
feeds the nearest leaf buffer of their clock. The trees were built with
BUFx8, BUFx12 and BUFx16f LVT buffers, no non-default rule, and clock wires
estimated on M5. The table below gives the tree builder's figures.

.. table:: Trees

   ========================= ===== ============ ============== ======
   Branch net                Sinks Leaf buffers Mean sink wire Depth
   ========================= ===== ============ ============== ======
   ``core_clk``              2,225 136          148.0 um       4 to 5
   ``half_clk``              7,064 391          155.8 um       5 to 6
   ``lanes[0].u_lane/q_clk`` 5,768 292          154.2 um       5 to 6
   ========================= ===== ============ ============== ======

2 Hold at one corner
====================

The stage's own repair of setup and hold, with both corners in one session,
ran away. After 3,610 iterations it had inserted 6,961 hold buffers and the
worst hold slack was still -118.1 ps. The worst path shows the cause. At
the fast corner the capturing clk_half carries the slow corner's delays up
to its gate, while the launching clk_core gets its own:

.. code-block:: none

   capture clk_half, fast corner
        1   18.58  149.01   78.05   78.05 ^ clk_core (in)
        3    4.99   41.24   54.28  132.33 ^ u_clock_reset/u_root_mux/u_cell/Y (AO22x2_ASAP7_75t_L)
        1    5.16   36.47   34.55  166.88 ^ u_clock_reset/u_half_gate/u_cell/GCLK (ICGx2_ASAP7_75t_L)
   launch clk_core, fast corner
        1   18.62   62.31   35.93   35.93 ^ clk_core (in)
        3    4.25   15.74   21.39   57.32 ^ u_clock_reset/u_root_mux/u_cell/Y (AO22x2_ASAP7_75t_L)
                                  -131.86   slack (VIOLATED)

The tree step now repairs setup only. Hold is repaired by
``flow/scripts/hold_repair.tcl`` in a session that loads the fast corner
alone, and its database replaces the tree stage's. The stage after global
routing is held to setup repair by ``flow/scripts/global_route_pre.tcl``.
The table below compares the two sessions on the same tree, before repair.

.. table:: Hold before repair, fast corner (ps)

   ============================= =============== ===========
   Session                       Worst slack     TNS
   ============================= =============== ===========
   Both corners loaded           -131.9          -223,442
   Fast corner alone             -46.2           -22,465
   ============================= =============== ===========

With a margin of 15 ps the fast-corner repair found 5,506 endpoints and
inserted 9,097 buffers (3.0% of area). Hold is then +14.8 ps at the fast
corner and +31.7 ps at the slow corner, each measured alone. Most of the
endpoints are scan inputs, since the chains run through every clock domain.

3 Insertion delay
=================

``scripts/clock_targets.tcl`` on the tree stage's database (placement
parasitics) failed insertion on every clock:

.. code-block:: none

   skew, late arrivals            clk_core                 53.8       80  pass
   insertion delay, latest sink   clk_core                410.8      350  FAIL
   skew, late arrivals            clk_half                 80.0       80  pass
   insertion delay, latest sink   clk_half                439.0      420  FAIL
   skew, late arrivals            clk_q                    59.3       80  pass
   insertion delay, latest sink   clk_q                   438.5      420  FAIL

The latest sink of each clock was an SRAM, whose BUFx4 took 67.3 ps to
drive 25.5 fF. Ahead of the branch cells, the port's BUFx2 driver gave the
80 um wire from the south pin to the mux 148.5 ps of slew, so the pin, the
mux and the branch buffer took 70.4, 43.4 and 43.1 ps at the slow corner,
against 90 ps budgeted for all three.

For the next run the SRAM buffers are BUFx12f, a BUFx16f drives the wire
from the clk_core pin, and a branch is only delayed where its mean arrival
is more than 40 ps behind the latest. A tree built with these changes on
the same placement, in a separate session without repair, gave the figures
below, with 1.4 ps of margin on clk_core. Run 10 measures them on the
routed layout.

.. table:: Clock targets at the slow corner, placement parasitics (ps)

   ========================== ============ ============ =======
   Figure                     This run     Next tree    Limit
   ========================== ============ ============ =======
   Skew, clk_core             53.8         24.7         80
   Skew, clk_half             80.0         52.1         80
   Skew, clk_q                59.3         31.9         80
   Insertion, clk_core        410.8        348.6        350
   Insertion, clk_half        439.0        378.0        420
   Insertion, clk_q           438.5        365.0        420
   Worst arrival difference   56.3         46.8         80
   ========================== ============ ============ =======
