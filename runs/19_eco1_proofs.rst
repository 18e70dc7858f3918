.. ==============================================================================
.. 19_eco1_proofs.rst   ECO 1 with a proved patch and routing rounds
.. ==============================================================================

=====================================================================
Run 19: ECO 1 with a proved patch, a better bench and routing rounds
=====================================================================

1 Change
========

Run 18 left three misses in the sign-off of revision 1.1 (``equiv``,
``routing`` and ``drc``) and one surviving mutant. This run changes the
ECO's patch finder, its bench and its route step, and repeats release 1.0
and the ECO from a clean clone.

.. table:: Changes after run 18

   ============ ====================================================================== ==========
   Part         Change                                                                 Commit
   ============ ====================================================================== ==========
   bench        bits 0 and 2 of a status sample judged together across ``rst_core_n``, ``4d7a6de``
                and 32 passes of status requests swept against a core reset
   cones        every step proved by yices before the patch is written, with the       ``601a04b``
                counterexamples fed back into the simulation
   route        rounds on the spliced database: the router's check after each splice,  ``1bd3ae9``
                keep-outs at the markers above M2, both nets of an M2 marker routed
                again, and only the nets in markers routed in the next round
   ============ ====================================================================== ==========

2 The bench
===========

The mutant of run 18 samples the registered flag in place of the flag with
the bank change applied, and differs only in the one ``clk_q`` cycle after
``rst_core_n`` changes the active bank. The bench judged the bit as open
around a core reset, so no request could tell. Bits 0 and 2 come from one
sample, so the status check now accepts either the pair from before the
change or bank 0 with the bit as it stands after the reset, never bank 0
with the bit from before. The status run adds 32 passes, each with bank 1
active and its shadow written, eight status requests back to back and
``rst_core_n`` asserted two core cycles later than in the pass before.

On the patched RTL, ``signoff run signoff/prc_eco1.toml --only
design,bench,coverage,mutants`` passed: 12 runs, lines 98.7% and branches
98.0%, 30 of 30 mutants caught (one more proved equivalent) and 20 of 20
controls. On the mutant, the status run failed with four misses, at passes
3, 4, 21 and 22:

.. code-block:: none

   BENCH MISS [status] core edge 13015, 11569033: status destination 01 flags 04, expected destination 01 bank 1 armed 0 shadow written 1 segment 0, or bank 0 shadow written 0 after rst_core_n of core edge 12977

The status run grew from 9,933 to 107,501 core edges and takes 0.5 s.

3 The patch
===========

Run 18's differences were found by random simulation of 4,096 patterns,
which misses values that are rare, and sign-off's equivalence check named
four registers (``crc_error`` and three CRC bits of the status words). The
patch finder now proves each step with yices and writes the patch only when
every proof holds:

* a register whose reference cone reads a new register, and which
  simulation finds unchanged, is proved unchanged;
* each XOR difference is proved, released data XOR difference against the
  reference data;
* each net where a copied cone meets the released netlist is proved equal,
  or complementary, to its partner.

A failed proof gives a counterexample, which takes one of the simulation's
patterns, and the analysis runs again. On the netlists of run 18 the first
round left four proofs failed, and the second found the differences in
full:

.. code-block:: none

   cones.py: refinement 0: not proved: same u_parser/crc_error$_DFFE_PP_ D
   cones.py: refinement 0: not proved: xor u_parser/status_words[142]$_DFFE_PP_ D
   cones.py: refinement 0: 16 registers changed, 7 proofs, 4 counterexamples
   cones.py: refinement 1: copy u_parser/status_words[142]$_DFFE_PP_ D: its difference depends on more than 10 signals
   cones.py: refinement 1: 17 registers changed, 0 proofs, 0 counterexamples
   cones.py: 17 registers changed (4 new), 3 difference gates, 80 gates copied, 21 inverters, 122 proofs, 4 counterexamples in 1 refinements

The status CRC bits and ``crc_error`` now take copies of their reference
cones, and only the three bits of ``crc_value`` keep XOR differences. The
patch grew from 47 to 121 cells, and the gates that die with the old cones
from 10 to 30, which the ``[frozen]`` table's ``except`` list names. In a
trial on run 18's build the step took 15 min 38 s, mostly in the proofs of
the copied cones, which run one after another, and ``signoff run --only
equiv`` on that trial ECO's database passed with 6 of 6 items.

4 The route
===========

The scratch copy holds every other net as special wiring, and the router
keeps no corner or end-of-line spacing against it. A check of one marker
showed it: ``drt::check_drc`` around a corner spacing marker of run 18
named it with both nets as ordinary wiring and missed it with the held net
made special. Run 18 routed every changed net again in each round, and the
count grew (99, 109, 162). The rounds now start from the spliced database
and route again only the nets in the markers. Above M2 each marker becomes
a keep-out on its layer, 20 nm wider on each side, and only the ECO's net
moves. On M2 a keep-out can close a pin's access, so both nets of the
marker are routed again, and the router sees the pair as ordinary wiring.
Wires over new cells are looked for in the first round only, and the
repair's route looks only at the cells that the repair placed, which took
run 18's 100 extra nets of the repair route to none.

.. table:: Markers at the ECO's nets after each round (router's check on the spliced database)

   ======================= ======= ======= ======= =======
   Route                   Round 1 Round 2 Round 3 Round 4
   ======================= ======= ======= ======= =======
   ECO nets (277 routed)   122     59      50      17
   repair nets (4 routed)  20      31      25      26
   ======================= ======= ======= ======= =======

The count falls in the first rounds and then stays between 17 and 31:
each net routed again meets other held wires, against which the router
still keeps no corner spacing. The repair route's count includes the
markers left by the ECO route. Two other ways were tried on the trial ECO
and dropped. Zones beyond the held wire ends inside the changed nets'
guides (57,705 obstructions) left 444 violations after eight iterations of
the first pass, and 70,236 zones without the exceptions at pins took the
router to 20 GB before it was stopped by the kernel. The router on the
whole database stops with DRT-1231 on the same parser flop as release 1.0's
ECO stage, and with ``-no_pin_access`` it ended without a message.

.. code-block:: none

   round 4: ECO check: 17 of 233 markers in the box touch the ECO's nets (19 nets): Lef58EolKeepOut/M3 3, Corner Spacing/M2 7, Corner Spacing/M3 6, Lef58SpacingEndOfLine/M3 1
   ECO before repair: worst setup 268.1 ps, worst hold -8.1 ps, slew/capacitance violations 0 / 0
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO after repair: worst setup 268.1 ps, worst hold 3.2 ps, slew/capacitance violations 0 / 0
   ECO before repair: worst setup 21.3 ps, worst hold 22.1 ps, slew/capacitance violations 7 / 0
   round 4: ECO check: 26 of 242 markers in the box touch the ECO's nets (22 nets): Lef58EolKeepOut/M2 3, Corner Spacing/M3 17, Corner Spacing/M2 6
   PASS: via counts within 5% of the reference
   ECO 1: 4133 s from the released database to GDS

The first ``repair`` lines are the FF session and the second the SS
session, which buffered one net for slew.

5 Release 1.0 from a clean clone
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``f992237`` with an empty build folder, 02:23 to 04:43 (2 h 21 min) at
8 threads, beside the trial ECO runs. Its ECO stage met DRT-1231 and routed
the block again, as in runs 17 and 18:

.. code-block:: none

   ECO: a pin without access point, 104843 nets lose their wires and the block is routed again
   Time for detailed routing: 2278 s
   PASS  rebuilt      20 of 20 items passed, 2 s
   SIGNOFF PASS prc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``7_eco.odb`` is byte-identical to runs 17 and 18. Every project script
passed: clock targets and cross-ratio, ``model-check`` and ``sdc-check`` in
all six cases, SLVT share 7.0%, outline and pins, the scan shift (14,311
flops on 16 chains of 894 to 895) and the reset test. The checkout was then
moved to the ECO commit ``1bd3ae9``, whose changes touch no input of
release 1.0's stages, and make found every stage of 1.0 up to date.

6 Sign-off of the ECO
=====================

In the same clone at ``1bd3ae9``, ``make eco1`` ran 05:03 to 06:16 at 8
threads (synthesis of the patched copy, the patch and the ECO stage), the
ECO stage itself 4,133 s. ``make eco1-views`` then wrote the models and
constraints of 1.1 (``model-check`` and ``sdc-check`` passed in all six
cases, largest arc difference 5.07 ps), which were committed as
``959b83e``, and ``make eco1-signoff SIGNOFF_FLAGS=--record`` ran on that
checkout with those views in place, 06:40 to 07:15:

.. code-block:: none

   PASS  frozen       7 of 7 items passed, 281 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 430 s
   FAIL  equiv        6 of 7 items passed, 722 s
         fail pending/*: nothing fails under the pending row prc_eco1:equiv: remove the row
   OPEN  drc          3 of 5 items passed, 1512 s
         fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   OPEN  routing      5 of 8 items passed, 1622 s
         fail rules/Corner_Spacing/M2: 6 ...
         fail rules/Corner_Spacing/M3: 17 ...
         fail rules/Lef58EolKeepOut/M2: 3 ...
   PASS  gatesim      24 of 24 items passed, 1647 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL prc_eco1 (not signed off): 27 passed; failed: equiv; open: routing, drc; not applicable: antenna, levels, faults, record

Equivalence now holds for every register. Its only failed item is the
pending row of run 18, which that commit still held, and which the next
commit removes. Routing and DRC stay open with their figures in
``signoff/pending``. Bench, coverage, mutants, gate simulation, ``rtl``,
electrical, parasitics, power, IR drop and ``rebuilt`` passed. The ECO's
own figures were ``cells_added`` 123, ``cells_removed`` 30,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 376 (goal at
most 1,000). Every project script passed on the ECO database: clock
targets in both modes at SS and FF, the cross-ratio report, SLVT share
7.0%, outline and pins against the committed pin order, the scan shift
(14,315 flops on 16 chains of 894 to 895) and the reset test on the
patched RTL. The new flops joined chains 2, 8, 7 and 3 at the same links as
in run 18.

.. table:: Timing and size before and after the ECO (sign-off, worst of both modes)

   ============================== ================ ================ ================
   Figure                         Release 1.0      1.1, run 18      1.1, run 19
   ============================== ================ ================ ================
   Setup slack, SS                +21.2 ps         +21.4 ps         +21.3 ps
   Hold slack, FF                 +7.3 ps          +4.9 ps          +3.2 ps
   ``clk_core`` insertion, SS     279.8 ps         279.2 ps         280.4 ps
   Skew core / half / q, SS       29.7 / 46.0 /    29.7 / 45.9 /    29.7 / 45.4 /
                                  35.4 ps          35.4 ps          35.4 ps
   Power, bench workload          97.4 mW          97.4 mW          97.4 mW
   Cell area                      14,732 um2       14,737 um2       14,742 um2
   Cells added / removed          n/a              48 / 10          123 / 30
   Nets routed again              n/a              188              376
   Router markers / deck errors   0 / 0            95 / 28          26 / 8
   ============================== ================ ================ ================

The checkout was then moved to ``8a3d170`` (this record, the views and
the pending file without the equiv row), and ``signoff run
signoff/prc_eco1.toml --record`` ran again on the same build, 07:16 to
07:52, beside CI:

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 583 s
   SIGNOFF OPEN prc_eco1 (not signed off): 28 passed; open: routing, drc; not applicable: antenna, levels, faults, record

No ``signoff run signoff/prc_eco1.toml --release`` was made, since routing
and DRC are open. ``--record`` wrote the ECO's figures to
``runs/signoff.csv``, which is committed with this record, and the second
run left it unchanged.

7 Open
======

Routing and DRC of the ECO stay open (``signoff/pending``): the rounds do
not reach zero while the held wires are special wiring. The trial ECO's
repair route lost its fifth check to the kernel's out-of-memory killer, with
other runs on the machine, which is why the release run ran the ECO alone
with four rounds. The hold slack of 1.1 fell to +3.2 ps, the repair's own
margin. The patch finder looks for rare changes only in registers that
read a new register.
