.. ==============================================================================
.. 18_eco1.rst   Release 1.1: release 1.0 rebuilt, and functional ECO 1
.. ==============================================================================

=====================================================================
Run 18: release 1.0 rebuilt from a clean checkout, and ECO 1
=====================================================================

1 Change
========

Revision 1.1 adds the shadow bank written bit to the status packet
(interface specification, sections 10.2 and 12) as a functional ECO on
release 1.0's routed database, and gives chip integration a min Liberty
model beside each max model (integration notes, section 8). The RTL and
bench change is a patch under ``eco/eco1``, which ``make eco1-src`` applies
to a copy. Nothing under ``rtl/`` or ``tb/`` changed, and neither did
release 1.0's constraints or flow scripts.

2 Release 1.0 from a clean checkout
===================================

``make signoff`` ran in a fresh clone of commit ``d6c0284`` (the min models
and the new ``lib-check``) with an empty build folder, 19:10 to 21:21
(2 h 11 min) at 8 threads. Its ECO stage met DRT-1231 as in run 17 and
routed the block again:

.. code-block:: none

   [ERROR DRT-1231] Pin u_parser\/buffer_lanes\[0\].bytes\[39\]\[7\]$_DFFE_PP_/SE does not have access point
   Time for detailed routing: 1962 s
   Time for the ECO: 2069 s
   PASS  rebuilt      20 of 20 items passed, 3 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, levels, faults

``7_eco.odb`` and ``4_2_hold.odb`` are byte-identical to run 17's. Every
project script passed: clock targets, cross-ratio, ``lib-check`` and
``sdc-check`` in all six cases, SLVT share 7.0%, outline and pins, scan
shift (14,311 flops on 16 chains of 894 to 895) and the reset test.

3 The ECO flow
==============

``make eco1`` starts from release 1.0's ``7_eco.odb`` and writes
``build/eco1/results/8_eco1.odb`` and its GDS. Its steps:

.. table:: Steps of the ECO

   ============== ===========================================================================
   Step           Work
   ============== ===========================================================================
   synthesis      the patched copy, with release 1.0's synthesis script
   cones          both netlists simulated on 4,096 random values of every register output,
                  port and macro output; nets matched by value, a rare value only where
                  yices proves it; changed registers found by their data inputs
   edit           copies of the reference cones into the database by register name, an XOR
                  of the difference where a change depends on a few signals, new scan flops,
                  dead gates removed
   place          each new cell on the nearest run of fill wide enough for it, no released
                  cell moved
   route          the changed nets in a scratch copy that keeps only the neighbourhood of
                  their pins, with every other wire held as special wiring, spliced back
   repair         hold at FF and slew at SS on extracted parasitics, a corner a session, only
                  on the ECO's own cells and nets
   views          extraction, DEF and GDS, with the via counts held to release 1.0's GDS
   ============== ===========================================================================

The cone step found 16 changed registers: the four new ones
(``shadow_written``, ``active_bank_seen``, ``status_words[130]`` and
``words_sample[130]``), bit 130 of the six egress slots, and three bits
each of ``crc_value`` and of the status packet's CRC bytes
(``status_words[142]``, ``[146]`` and ``[151]``). ABC maps the two netlists
differently all over the block, so a structural comparison named 9,134
changed registers, and a comparison by value that did not pair the twelve
registers which synthesis leaves unnamed named 156.

4 First sign-off of the ECO
===========================

The first version (commit ``5e40dea``) simulated the parser's recoded state
register as one-hot and placed each new flop into the link of its chain
nearest to it. Its ECO stage took 921 s, and ``make eco1-signoff`` on this
build ended in SIGNOFF FAIL with 24 checks passed:

.. code-block:: none

   FAIL  equiv        5 of 6 items passed
         fail registers: 294 of 14320 registers' next states differ from the synthesised netlist: u_parser.crc_error, u_parser.crc_value[14], ...
         note: 4 registers of the synthesised netlist have no partner: _195607_, _195608_, _195609_, _195612_
   FAIL  lvs          5 of 7 items passed
         fail shorts: 4 shorts: net12181 to the inside of u_parser/shadow_written$_SDFF_PN0_, ...
         fail opens: 1 of 104901 nets open: clknet_leaf_151_lanes[0].u_lane/q_clk
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_ingress/fifo_vector[17]$_DFFE_PP_/SI 0.3336 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed
   FAIL  drc          3 of 6 items passed
         fail rule/M3.S.6: 22 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      3 of 10 items passed
         fail rules/Corner_Spacing/M3: 46 ...
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed

Its figures were ``cells_added`` 30, ``cells_removed`` 10, ``cells_moved``
0 and ``nets_rerouted`` 97. The causes and the fixes that followed:

.. table:: Failures of the first sign-off

   =========== ============================================================ ============================================================
   Check       Cause                                                        Fix
   =========== ============================================================ ============================================================
   equiv       the XOR differences held only in one-hot states, and equiv    differences over every state (6 and 7 signals), and
               pairs registers by name, which the twelve unnamed registers   the reference's unnamed registers renamed to their
               of the reference do not share                                 released partners (``flow/eco1/register_names.py``)
   lvs         held wires on M1, V1 and M2 crossed the new cells, and the    nets whose wires cross a new cell on a layer of the cell
               clock net of a resized flop kept its old wire                 are routed again; clock nets of resized cells too
   electrical  a new flop drove the far end of a long chain link            the new flop goes in ahead of the link's buffers, and a
                                                                             buffer goes beside a released driver of long ECO loads
   drc,        the router keeps no corner or end-of-line spacing against     the router's own check on the spliced database, and the
   routing     the special wiring of the held nets                           nets that it names routed again (section 5)
   =========== ============================================================ ============================================================

5 The ECO stage of the release run
==================================

With those fixes (commits ``003707c`` and ``96db1a3``), ``make eco1
eco1-handoff`` ran on the same build of release 1.0. The ECO stage took
1,854 s from ``7_eco.odb`` to the checked GDS, most of it in four routing
rounds in the scratch copy:

.. code-block:: none

   cones.py: 16 registers changed (4 new), 6 difference gates, 17 gates copied, 1 inverters, 7 proofs
   ECO: 47 cells added, 74 removed, 105 nets to route
   round 1: ECO route: 22 nets with wires over new cells are routed again: ...
   round 1: ECO route: detailed route, 7 violations (349 s)
   round 2: ECO route: detailed route, 0 violations (245 s)
   ECO splice: 134 routes copied into the database, 0 nets without wires
   round 2: ECO check: 99 violations touch the ECO's nets, 76 other nets in them
   ECO before repair: worst setup 268.0 ps, worst hold -7.4 ps, slew/capacitance violations 0 / 0
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO after repair: worst setup 268.0 ps, worst hold 6.0 ps, slew/capacitance violations 0 / 0
   ECO before repair: worst setup 21.4 ps, worst hold 22.5 ps, slew/capacitance violations 0 / 0
   round 2: ECO check: 59 violations touch the ECO's nets, 58 other nets in them
   PASS: via counts within 5% of the reference
   ECO 1: 1854 s from the released database to GDS

The first of these ``repair`` lines is the FF session, the second the SS
session. The 74 removed cells are the ten dead gates and 64 fill cells
under new cells. The four new flops went to chains 2, 8, 7 and 3 (all of
894 flops), after ``slot_data[5][114]``, ``slot_data[2][89]``,
``buffer_lanes[1].bytes[5][3]`` and ``results[74]``, with 0.0, 44.9, 15.8
and 14.4 um of added wire. Two of them join a link of another domain.

The router's own check did not converge. In an earlier run of the same
commit, routing the nets that it named again took the count from 99 to 109
and then to 162 markers, since every round routes all the changed nets anew
against held wires that the router does not check for corner and
end-of-line spacing. The stage therefore stops after two rounds
(``ECO_CHECK_ROUNDS``) and hands the database to sign-off with the markers
that the check names; sign-off's ``routing`` and ``drc`` judge them.

6 Sign-off of the ECO
=====================

``make eco1-views`` copied the ECO's models and constraints to
``views/eco1`` (commit ``69cb166``), and ``make eco1-signoff
SIGNOFF_FLAGS=--record`` ran on the same build, 01:03 to 01:37:

.. code-block:: none

   PASS  rebuilt      20 of 20 items passed, 3 s
   PASS  frozen       7 of 7 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  electrical   13 of 13 items passed, 698 s
   PASS  slack        36 of 36 items passed, 701 s
   PASS  bench        16 of 16 items passed, 849 s
   PASS  coverage     3 of 3 items passed, 1220 s
   PASS  gatesim      24 of 24 items passed, 1310 s
   FAIL  drc          3 of 5 items passed, 1320 s
         fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 22 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  equiv        5 of 6 items passed, 1321 s
         fail registers: 4 of 14317 registers' next states differ from the synthesised netlist: u_parser.crc_error, u_parser.status_words[142], u_parser.status_words[146], u_parser.status_words[151]
   PASS  mutants      2 of 2 items passed, 1325 s
   PASS  rtl          6 of 6 items passed, 1401 s
   FAIL  routing      5 of 14 items passed, 1508 s
         fail rules/Corner_Spacing/M3: 65 ...
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=14737 power_mw=97.357 setup_slack_ns=0.021411 hold_slack_ns=0.004861 ...
   SIGNOFF FAIL prc_eco1 (not signed off): 27 passed; failed: equiv, routing, drc; not applicable: antenna, levels, faults, record

The ECO's own figures were ``cells_added`` 48, ``cells_removed`` 10,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 188. Every
project script passed on the ECO database: clock targets in both modes at
SS and FF, the cross-ratio report, SLVT share 7.0%, outline and pins
against the committed pin order (utilization not judged on a routed
database), the scan shift (14,315 flops on 16 chains of 894 to 895) and the
reset test on the patched RTL. The record was written to
``runs/signoff.csv`` as rows of ``prc_eco1``.

.. table:: Timing before and after the ECO (sign-off, worst of both modes)

   ============================== ================ ================
   Figure                         Release 1.0      Revision 1.1
   ============================== ================ ================
   Setup slack, SS                +21.2 ps         +21.4 ps
   Hold slack, FF                 +7.3 ps          +4.9 ps
   ``clk_core`` insertion, SS     279.8 ps         279.2 ps
   Skew core / half / q, SS       29.7 / 46.0 /    29.7 / 45.9 /
                                  35.4 ps          35.4 ps
   Power, bench workload          97.4 mW          97.4 mW
   Cell area                      14,732 um2       14,737 um2
   ============================== ================ ================

The three misses stand in ``signoff/pending``. The equivalence misses come
from the XOR differences, which random simulation found and which miss rare
input values (a CRC of zero among them). The routing and deck misses are the
markers that the ECO's route step hands on (section 5). No
``signoff run --release`` of the ECO configuration was made, and the run
is not the clean run of one release commit: the ECO stage ran on the build
of ``d6c0284`` after the checkout was moved to the later commits, which
change no input of release 1.0's stages.

7 Checked on a bad input
========================

The patched bench was run once on release 1.0's parser (a design file that
names ``rtl/cfg_parser.sv`` with the patched bench): ``bench`` failed 8 of
16 items, with 23 misses in 8 runs, among them

.. code-block:: none

   fail run/test=status: BENCH FAIL (7 misses), after: BENCH MISS [status] core edge 1163, 1033791: status destination 01 flags 01, expected destination 01 bank 1 armed 0 shadow written 1 segment 0

A hand-made mutant that samples the registered flag in place of the flag
with the bank change applied survives the bench: it differs only in the one
``clk_q`` cycle after ``rst_core_n`` changes the active bank. It stays a
listed weakness.
