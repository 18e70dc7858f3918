.. ==============================================================================
.. 30_gate_feeds.rst   SRAM clock gates fed at the tree's common depth
.. ==============================================================================

=======================================================
Run 30: SRAM clock gates fed at the tree's common depth
=======================================================

1 Cause and repair
==================

Run 29 missed the skew target of 80 ps in ``clk_half`` (109.5 ps at SS)
and in ``scan_clk``. The tree stage hangs each SRAM's clock gate two tree
levels above the leaf buffer nearest to the macro's clock pin. It looked
for leaf nets once per gate, after the earlier gates had been connected,
and took any net with a pin named ``CLK`` for a leaf net. A gate's clock
pin has that name too, so ``clknet_3_0_0_half_clk``, which fed the gates of
``lanes[4]`` to ``lanes[6]``, became a leaf net. Its buffer lay 6.1 um from
``lanes[7]``'s history SRAM, and that gate was fed two levels above it, from
``clknet_1_0_0_half_clk``. These lines are from run 29's tree stage and its
tree database:

.. code-block:: none

   lanes\[7\].u_lane\/u_history\/u_macro: gate ... on clk_half, fed from clknet_1_0_0_half_clk, 6.1 um away
   clknet_3_0_0_half_clk driver clkbuf_3_0_0_half_clk BUFx16f_ASAP7_75t_SL
     sink lanes\[6\].u_lane\/u_history\/u_clock_gate CLK
     sink lanes\[5\].u_lane\/u_history\/u_clock_gate CLK
     sink lanes\[4\].u_lane\/u_history\/u_clock_gate CLK

``flow/scripts/clock_tree_post.tcl`` now finds each tree's leaf nets and
their depths once, before any gate is connected, and takes the nearest leaf
buffer only among the leaf nets of the tree's common depth, the depth of
most of them. The tree stage reports the depths:

.. code-block:: none

   clk_core: leaf nets by depth 4 132, gates fed at depth 2
   clk_half: leaf nets by depth 6 371, gates fed at depth 4
   clk_q: leaf nets by depth 5 267, gates fed at depth 3
   lanes\[7\].u_lane\/u_history\/u_macro: gate ... on clk_half, fed from clknet_3_0_0_half_clk, 6.8 um away

Every other gate took the same feed net as in run 29.

2 Run 30
========

The repair is commit ``0cfc167``. Run 30 was built in a clone of the same
change made directly on ``ed0c2ce``, a commit that main does not hold,
whose flow, RTL and bench files equal those of ``0cfc167``. The clone took
run 29's synthesis, floorplan and placement, whose RTL differs from it only
in a comment of ``cfg_parser.sv``. The stage files were
copied and dated after the checkout in their old order, so ``make eco``
began at the tree stage. It ran at 8 threads from 19:57 to 22:28, beside
the probes of run 29's record, section 6.

.. table:: Stages, run 30 against run 29

   ============================== ========================= =========================
   Stage                          Run 30                    Run 29
   ============================== ========================= =========================
   tree stage                     4 min 41 s                6 min 24 s
   hold buffers after the tree    1,882                     2,177
   global route                   16 min 29 s, no overflow  18 min 4 s, no overflow
   detailed route                 60 min 9 s, 0 violations  61 min 45 s, 0 violations
   wire after detailed route      563,395 um                563,663 um
   ECO hold, worst at FF          +3.54 ps, nothing added   +3.05 ps, nothing added
   ECO setup, worst at SS         +21.60 ps                 +22.48 ps
   ECO repair                     1 slew buffer, 2 nets     1 slew buffer, 2 nets
                                  routed again, 2,373 s     routed again, 2,062 s
   routing check stage            no marker (875 s)         no marker (986 s)
   ============================== ========================= =========================

The slew buffer went on the same scan input net as in run 29
(``scan_in_buffered_6``, at ``u_egress/slot_data[3][251]``). At the tree
stage, with placement parasitics, ``clk_half`` skew was already 53.8 ps at
SS and ``scan_clk`` 72.8 ps.

``make clock-targets`` and ``make cross-ratio`` ran on the extracted ECO
database, then ``make handoff`` and ``make views``. Every ``sdc-check`` and
``model-check`` passed, with a largest model arc difference of 4.26 ps (FF)
against 8 ps. The LEF and the pin order are unchanged, and the Liberty and
SDC views were committed in ``9dd0853``.

.. table:: Clock targets on the extracted layout (``scripts/clock_targets.tcl``)

   ================================ ============================ ============================
   Figure                           Run 30                       Run 29
   ================================ ============================ ============================
   skew core / half / q, SS         39.1 / 55.3 / 41.0 ps        38.8 / 109.5 / 38.5 ps
   skew core / half / q, FF         38.3 / 54.3 / 37.7 ps        38.0 / 87.0 / 35.6 ps
   skew ``scan_clk``, SS / FF       71.0 / 59.6 ps               109.5 / 87.0 ps
   insertion core / half / q, SS    290.2 / 322.1 / 296.5 ps     290.3 / 327.2 / 295.6 ps
   cross-ratio arrival difference   56.4 ps (``clk_q`` to        62.8 ps
                                    ``clk_half``, SS)
   SRAM offsets ahead of launching  -20.9 to +3.0 ps (FF),       -22.8 to +32.8 ps (FF),
   flops                            -24.1 to -1.1 ps (SS)        -27.2 to +49.9 ps (SS)
   hold buffers on SRAM inputs      97                           155
   result                           PASS, 4 of 4                 FAIL, 4 of 4
   ================================ ============================ ============================

``lanes[7]``'s history SRAM, 49.9 ps ahead of its launching flops at SS in
run 29, is now 1.1 ps behind them. ``scan_clk`` keeps 9.0 ps of its 80 ps
at SS, where every register of the three trees shares one clock.

3 Sign-off
==========

The clone was then moved to ``9dd0853``, which adds the views and the
documents of interface section 5.3; its flow and RTL files are those of
``0cfc167``, so make kept every stage. Sign-off ran there with
``--record`` and ended in SIGNOFF PASS with 28 checks passed in 3,817 s
(``lock``, ``frozen``, ``antenna``, ``levels`` and ``faults`` not
applicable, ``record`` written to ``runs/signoff.csv``). The project scripts
of ``make signoff`` ran one at a time on the same build, since ``make
signoff`` would have repeated the routing check stage, and all passed:
final netlist, clock targets, cross-ratio, handoff, layout picture, drop
maps, SLVT share (5.5%), outline and pins, scan shift (14,197 flops on 16
chains of 887 to 888) and the reset test.

.. table:: Sign-off figures

   ========================= ======================== ========================
   Figure                    Run 30                   Run 29
   ========================= ======================== ========================
   Setup slack, worst        +21.6 ps                 +22.5 ps
   Hold slack, worst         +3.5 ps (FF, a scan      +3.0 ps (FF, a scan
                             input in ``lanes[1]``)   input in ``lanes[1]``)
   Power                     70.04 mW                 70.04 mW
   Cell area                 14,774 um2               14,803 um2
   Wire length               563,398 um               563,666 um
   Static drop, VDD / VSS    1.10% / 1.29%            1.10% / 1.29%
   Line / branch coverage    98.78% / 97.65%          98.78% / 97.65%
   Mutants, all / control    100% / 100%              100% / 100%
   ========================= ======================== ========================

The clone had no lock beside it, so ``lock`` compared nothing. The worst
hold path runs from ``lanes[1].u_lane/tap_valid`` to the scan input of
``lanes[1].u_lane/filled``.

4 Open
======

* Run 30 restarted from run 29's placement, so revision 2.0 has not yet
  been built by one ``make signoff`` from a clean checkout, and it is not
  released.
* ``scan_clk`` skew is 71.0 ps at SS against 80 ps, the closest clock
  figure to its limit.
* Hold at FF is +3.5 ps, near the ECO stage's margin of 3 ps, on a scan
  input path.
