.. ==============================================================================
.. 12_channel_buffers.rst   SRAM clock buffers out of the channels
.. ==============================================================================

==================================================
Run 12: SRAM clock buffers out of the channels
==================================================

1 Change
========

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``f35a41b``. It makes three changes to run 11:

* Each SRAM clock buffer stands 3 um past the end of its macro nearest the
  clock pin, in full rows, instead of in the 10 um channel between the pin
  edges of two SRAMs, where run 11 read 2.04% of VSS drop.
* Hold repair after the tree may use the HB delay cells, which the
  platform's ``*xp*`` pattern bars everywhere else.
* The hold margin is 25 ps in place of 15, since run 11 kept only 0.3 ps of
  its 15 ps at sign-off.

An earlier clone at commit ``b921891``, with the HB cells and the 15 ps
margin but the old buffer places, was stopped after hold repair, which had
inserted 5,811 buffers.

2 Result
========

The run ended ``SIGNOFF PASS`` with 28 checks passed (frozen, antenna,
rebuilt, levels and faults not applicable, and record written rather than
compared). Every project script passed: clock targets in both modes at
both corners, the cross-ratio report, SLVT share, outline and pins, the
scan shift of the routed netlist and the four-state reset test.

The worst VSS drop fell from 2.04% to 1.91% (13.4 mV). It is now at the
supply pin of an SRAM of unit 1, bank 1 (235.8, 22.2 um), and the channels
are no longer the worst nodes. With the wider margin, hold repair inserted
13,958 buffers, which is 5,121 more than run 11 and 780 um² more cell
area. Hold at sign-off was still only +3.0 ps, on scan links from the
crossbar and the precoder operand registers into lane 3, so the gap
between the flow's parasitics and extraction on those links is about
20 ps. Global routing had no overflow (M2 at 39%), and detailed routing
converged in seven iterations (28,598, 2,925, 1,561, 23, 1, 1 and 0) in
40 minutes, beside another run.

.. table:: Run 11 against run 12 (ps unless stated)

   ================================== ============ ============ =======
   Figure                             Run 11       Run 12       Limit
   ================================== ============ ============ =======
   Setup WNS, SS                      21.8         25.0         0
   Hold WNS, FF                       0.3          3.0          0
   Hold buffers                       8,837        13,958
   Skew, clk_core (SS)                26.5         28.1         80
   Skew, clk_half (SS)                55.7         52.5         80
   Skew, clk_q (SS)                   31.2         31.6         80
   Insertion, clk_core (SS)           329.0        334.8        350
   Insertion, clk_half (SS)           367.3        367.8        420
   Insertion, clk_q (SS)              359.5        366.3        420
   Worst arrival difference           56.8         54.1         80
   Skew of scan_clk in shift (SS)     64.8         61.1         80
   Static drop, worst rail            2.04%        1.91%        2%
   Power, bench workload (mW)         96.6         96.4
   Cell area, sign-off (um²)          15,246       16,026
   SLVT share of cells                5.6%         5.4%         35%
   ================================== ============ ============ =======

3 Next
======

The margin bought little hold at a high price. Run 13 repeats this run
with a margin of 20 ps.
