.. ==============================================================================
.. 02_unclocked_scan_flops.rst   Scan flops lost their clock in the swap
.. ==============================================================================

==========================================
Run 02: scan flops lost their clock
==========================================

1 Cause
=======

The scan swap rebuilds every DFFHQN flop as an SDFH flop under its own name,
because odb cannot swap masters whose pins differ. It carried over only the
pins of signal type SIGNAL, and the clock pin has type CLOCK, so every scan
flop came out with its clock pin open. Global placement finished, and both
checks caught it on the placed database:

.. code-block:: none

   place_checks: FAIL (30572)
     FAIL  unconstrained endpoint m_axis_tdata[0]
   fail clock/func: 14730 register clock pins have no clock: _217927_/CLK, ...
   fail endpoints/func: 15845 endpoints are unconstrained: _217927_/D, ...

The second pair of lines is from ``signoff run --early`` on the same
floorplan.

2 Fix
=====

The swap now carries over every pin that is not a supply pin. The scan
output also changed in this round: each chain leaves through an AND with
scan_en in place of the RTL's tie cell, so that scan_out stays low outside
shift exactly as the RTL has it. The functional SDC then needs neither a
delay nor a false path on scan_out.

The table below gives the checks before and after.

.. table:: Checks

   ============================================= ============ ===========
   Item                                          Before       After
   ============================================= ============ ===========
   Unconstrained endpoints, place_checks         30,559       0
   Register clock pins without a clock, early    14,730       0
   Early ``constrained``                         FAIL         PASS
   ============================================= ============ ===========

3 Unchecked
===========

The timing of this run was not read, since no register had a clock.
