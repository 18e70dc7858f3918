.. ==============================================================================
.. 09_precoder_adders.rst   Precoder adders at the core rate
.. ==============================================================================

==========================================
Run 09: precoder adders at the core rate
==========================================

1 Cause
=======

After global placement in run 04 every failing endpoint was in the two
precoder units, at the register that added the four carry-save rows of one
complex product. The flow's synthesis mapped that four-input sum as one long
chain of majority and AND-OR cells:

.. code-block:: none

   Startpoint: units[0].u_unit/reduced[205]$_DFF_P_
   Endpoint: units[0].u_unit/sum_i[27]$_DFF_P_
        1   0.7   11.9   31.5 1095.8 ^ _116702_/Y (XOR2x2_ASAP7_75t_SL)
                            1095.8   data arrival time
                            -262.0   slack (VIOLATED)

A first fix folded the four rows to two with carry-save levels ahead of one
29-bit adder. At placement the same endpoint still arrived at 1,010.6 ps
(slack -176.8 ps, 35 cells in series), and 43 more endpoints failed in the
32-bit accumulate, so the flow maps full-width adders at this period as
chains whatever their operand count.

2 Fix
=====

The rows are now sign-extended to 32 bits, so their sum is exact mod 2^32.
Each feed is accumulated in carry-save form (two levels of carry-save adders a
cycle), and only the finished feed sum is added, over two cycles: the low 16
bits first, then the high 16 bits with the registered carry. A feed ends only
every eight cycles, so the extra two cycles cost latency and no throughput.
The precoder unit test passed for one and two units after the change.

3 Result
========

The table below compares the worst setup slack of ``clk_core`` after
detailed placement, at the slow corner with placement parasitics and ideal
clocks. The second row is a separate placement of the new RTL in a scratch
build folder with the committed flow settings.

.. table:: Worst setup slack after placement

   ============================= ========== ==================== ===========================
   RTL                           Slack (ps) Failing endpoints    Worst endpoint
   ============================= ========== ==================== ===========================
   four-row fold, one adder      -176.8     67 (sum and acc)     ``units[1]`` ``sum_q[27]``
   carry-save feed sum           -33.4      3                    ``units[1]`` ``total[0]``
   ============================= ========== ==================== ===========================

The three endpoints left are the high half of the final feed add, which
timing repair at the clock tree stage is expected to clear. Global routing of
the same RTL in the main build then reported a worst setup slack of +2.2 ps.
