.. ==============================================================================
.. 11_first_make_signoff.rst   First make signoff from a clean checkout
.. ==============================================================================

====================================================
Run 11: first make signoff from a clean checkout
====================================================

1 Change
========

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``2392764``, with an empty build folder. It took the layout of run 10
with three changes: a BUFx2 at each of the 32 scan ports, added when the
chains are stitched, a slew and capacitance margin of 15% in repair, and the
static IR map drawn from the sign-off report. A first attempt at commit
``5ae145d`` stopped in placement repair, because the scan port buffers were
marked dont_touch and the repair had to buffer a long wire into one:

.. code-block:: none

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_15/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out_gated_15

The buffers are no longer marked. Synthesis gave 105,174 cells and 18
macros again, with the chip area of 20,217 um² of the earlier runs.

2 Result
========

Every stage ran from synthesis to GDS in about 65 minutes. Global routing
ended with no overflow (M2 at 38% and M3 at 29% of their resources), and
detailed routing converged in seven iterations (28,824, 2,766, 1,610, 38, 7,
7 and 0 violations) in 31 minutes. Hold repair after the tree inserted
8,837 buffers.

Sign-off ended ``SIGNOFF FAIL`` with 26 checks passed. The scan port
buffers and the slew margin cleared both electrical misses of run 10, so
electrical failed only on its two stale pending rows, and record only on
its own. One real miss remained:

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 1757 s
           fail drop/VSS: 2.0401 % (at most 2), 14.3 mV at units_1_u_unit_banks_0_u_bank_memories_0_u_sram_u_macroclock_buffer (215.892, 42.93)

The worst nodes of the VSS report lie in the 10 um channel between the two
SRAMs of unit 1, bank 0. The SRAM's own clock buffer (BUFx12f) and a leaf
buffer of the ``clk_core`` tree sit side by side at the west end of a row
segment that is 6 um long and reaches only one or two M5 straps:

.. code-block:: none

   14.28 mV  units_1_u_unit_banks_0_u_bank_memories_0_u_sram_u_macroclock_buffer  (215.892, 42.93)
   14.25 mV  PHY_EDGE_ROW_154_7_Left_2715                                          (215.352, 42.93)
   14.12 mV  clkbuf_4_5__f_core_clk                                                (216.000, 42.93)

Hold passed with +0.3 ps at FF in both modes, on ``clk_q`` to ``clk_half``
links into the lanes and between the lanes. The flow's estimate of hold
after its repair was +14 ps, so the flow's parasitics read about 15 ps more
hold than extraction on those paths.

.. table:: Run 10 against run 11 (ps unless stated)

   ================================== ============ ============ =======
   Figure                             Run 10       Run 11       Limit
   ================================== ============ ============ =======
   Setup WNS, SS                      19.6         21.8         0
   Hold WNS, FF                       4.8          0.3          0
   Hold buffers                       8,374        8,837
   Skew, clk_core / half / q (SS)     23.9 / 54.6  26.5 / 55.7  80
                                      / 31.7       / 31.2
   Insertion, clk_core (SS)           339.5        329.0        350
   Insertion, clk_half / q (SS)       368.8 /      367.3 /      420
                                      363.1        359.5
   Worst arrival difference           42.1         56.8         80
   Skew of scan_clk in shift (SS)     54.6         64.8         80
   Slew misses at SS                  2            0            0
   Unbuffered ports                   32           0            0
   Static drop, worst rail            1.91%        2.04%        2%
   Power, bench workload (mW)         96.5         96.6
   Cell area (um²)                    15,201       15,246
   SLVT share of cells                5.7%         5.6%         35%
   ================================== ============ ============ =======

Run 10's sign-off figures come from a run of the layout, timing and logic
groups on a saved copy of its database. Setup, hold and drop are sign-off's,
the clock figures ``scripts/clock_targets.tcl``'s. ``make signoff`` then ran
the project's own checks on run 11: clock targets in both modes at both
corners, the cross-ratio report, SLVT share, outline and pins, the scan
shift of the routed netlist and the four-state reset test.

3 Fix
=====

The next run places each SRAM clock buffer past the end of its macro
nearest the clock pin, in full rows, and repairs hold with a margin of
25 ps in place of 15. It also frees the HB delay cells for hold repair,
which on run 10's tree database gave 5,448 hold buffers in place of 8,374.
