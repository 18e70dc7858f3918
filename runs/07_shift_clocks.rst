.. ==============================================================================
.. 07_shift_clocks.rst   Shift constraints without a clock behind the gates
.. ==============================================================================

=================================================
Run 07: shift constraints and the branch gates
=================================================

1 Cause
=======

``scripts/clock_targets.tcl`` in shift mode, on the tree stage's database of
run 06, found most registers without a clock:

.. code-block:: none

   sinks without a clock          -                       12218        0  FAIL
     _193616_/CLK
   sinks                          scan_clk                 2111        -

The shift constraints held the scan_en port at 1, which also holds the test
enable of both branch gates, and the timer passes no clock edge through a
gate whose enable is a constant. Only the 2,111 sinks of the clk_core branch
had scan_clk.

A first fix created scan_clk again on each gate output as a generated clock
of divide ratio 1. Every sink then had a clock, but the timer could not
trace the generated clocks' source through the held gates either, so they
started at the gate with no source latency:

.. code-block:: none

   scan_clk mean 344.35
   scan_clk_half mean 204.96
   scan_clk_q mean 223.29
   worst slack min -135.68

2 Fix
=====

scan_en is now held at 1 on the SE pins of the scan registers and not on the
port. The registers' scan inputs are selected as before, the gates' test
enable stays free, and scan_clk passes the gates with their real delay, as
it does in shift. scan_en joins the tester inputs, since it now reaches the
gates' test enable as a timed input. The table below gives the result on the
same database at the slow corner, with placement parasitics.

.. table:: Shift mode, slow corner

   ============================== ============ ================ ============
   Item                           Port held    Generated clocks Pins held
   ============================== ============ ================ ============
   Sinks without a clock          12,218       0                0
   Mean arrival, scan_clk (ps)    n/a          344.4            365.4
   Worst hold slack (ps)          n/a          -135.7           31.7
   ============================== ============ ================ ============

3 Open
======

The sign-off configuration lists no shift budget for scan_en, and the
specification's clock section still asks for generated clocks on the gate
outputs. The fast corner and the routed layout were not checked in shift.
