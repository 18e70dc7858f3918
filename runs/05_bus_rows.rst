.. ==============================================================================
.. 05_bus_rows.rst   Return-link flops outside their rows
.. ==============================================================================

==============================================
Run 05: return-link flops outside their rows
==============================================

1 Cause
=======

The first detailed placement stopped on the fixed return-link flops:

.. code-block:: none

   [WARNING DPL-0004] Placed in rows check failed (10).
    u_return_link\/rank1_data\[255\]$_DFF_P_
    ...
    u_return_link\/rl_out_data\[94\]$_DFF_P_
   [ERROR DPL-0033] detailed placement checks failed.

The bus pins span x = 105.6 to 154.8 um, but the flops of the top band ran
from 112.7 to 226.6 um, and bit 255 of each rank sat at 202.878 um, the east
end of the row segment west of the weight SRAMs. The SRAMs cut every row of
the top and bottom bands into five segments, and the hand placement took the
14 last and first row objects in y order as its bands. Those were segments
of only three rows, so five bits competed for each span and were pushed east
in steps of five flop widths. Global placement does not check fixed cells,
so the fault first showed in detailed placement.

2 Fix
=====

``flow/scripts/preplace.tcl`` now keeps, of every row, only the segment that
holds the die's vertical centreline, so each band is 14 distinct rows and the
clock root is placed in a whole row too. The floorplan and placement were run
again.

.. table:: Return-link flops

   ================================== =============== ===============
   Item                               Before          After
   ================================== =============== ===============
   West edge of the easternmost flop  226.6 um        154.1 um
   Flops outside a row                10              0
   Detailed placement                 DPL-0033        passes
   ================================== =============== ===============
