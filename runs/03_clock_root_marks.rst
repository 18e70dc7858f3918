.. ==============================================================================
.. 03_clock_root_marks.rst   dont_touch on the clock root and its side effects
.. ==============================================================================

==========================================
Run 03: dont_touch on the clock root
==========================================

1 Cause
=======

The five clock root cells (the mux, its select inverter, the clk_core branch
buffer and the two branch gates) were all marked dont_touch before the
floorplan, so that repair would neither remove the branch buffer nor resize
the others. The mark had two side effects.

First, global_connect skips a cell marked dont_touch, and the grid generator
then reported the root cells unpowered:

.. code-block:: none

   [WARNING ODB-0383] u_clock_reset\/u_half_gate\/u_cell is marked do not touch and will be skipped in global connections.
   [WARNING PDN-0189] Supply pin u_clock_reset\/u_half_gate\/u_cell/VDD is not connected to any net.

Second, timing-driven global placement stopped when repair tried to buffer
scan_en, which reaches the gates' test enable and all 14,730 scan flops:

.. code-block:: none

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_reset\/u_half_gate\/u_cell/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

2 Fix
=====

The grid script lifts the mark while global_connect runs and sets it again
after. Only the mux, its inverter and the branch buffer keep the mark. The
two gates need none, because every ICG is barred from use, so repair can
neither resize nor remove them, and their test-enable net can then be
buffered. The floorplan check confirms that the five cells stay at the die
centre with their kit masters.

The table below gives the result before and after.

.. table:: Clock root

   ============================================ ============ ============
   Item                                         Before       After
   ============================================ ============ ============
   Root supply pins off their net (PDN-0189)    10           0
   Global placement                             RSZ-3006     completes
   ============================================ ============ ============
