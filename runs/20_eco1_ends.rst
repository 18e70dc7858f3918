.. ==============================================================================
.. 20_eco1_ends.rst   ECO 1 with wire end extensions at corner spacing markers
.. ==============================================================================

=====================================================================
Run 20: ECO 1 with wire end extensions at the router's corner markers
=====================================================================

1 Change
========

Run 19 left revision 1.1 open on ``routing`` (26 router markers) and
``drc`` (8 corner spacing errors), all at the ECO's routes. The ECO route
holds every other net as special wiring, against which the router keeps no
corner or end-of-line spacing. This run adds a stage after the repair
route that extends the ECO's wire ends at the corner spacing markers, and
repeats release 1.0 and the ECO from a clean clone.

.. table:: Changes after run 19

   ============ ====================================================================== ==========
   Part         Change                                                                 Commit
   ============ ====================================================================== ==========
   route        six rounds of the router's check in place of four; the repair route    ``045dd7f``
                keeps the ECO route's keep-outs; a crash of the scratch route is no
                longer taken for router violations
   ends         ``flow/eco1/ends.py``: each ECO wire end in a corner spacing marker    ``934c752``
                extended along its track 10 nm past the other wire's end; the repair
                route writes ``8_5_route.odb`` and the stage ``8_eco1.odb``
   ============ ====================================================================== ==========

2 Held wires that the router checks (tried, dropped)
====================================================

The router keeps every spacing rule against an ordinary net, and never rips
up a net whose wire is of the FIXED kind. The scratch copy was changed to
hold the nets near the changed ones as FIXED wires, each shape re-encoded as
it was (every box of all 37,354 such nets compared equal to the released
wire after a fix for squares and short pieces), and tried on run 19's
build, at 8 threads, beside the release 1.0 build of section 4:

* Held wires cut at the neighbourhood's edge, with the blockages around it:
  1,201 violations after the first iteration of round 1, most of them held
  wires against the blockages, and then DRT-1231 on
  ``lanes[0].u_lane/fifo_slot[6][8]$_DFFE_PP_/SE``, a pin of a held net.
* Every wire whole, the far nets as special wiring, no blockage, every cell
  kept: pin access took 7 min 55 s, and the first iteration stopped with
  DRT-1231 on ``u_parser/buffer_lanes[0].bytes[39][7]$_DFFE_PP_/SE``, the
  pin on which release 1.0's ECO stage stops.
* The same with the cells of the neighbourhood only, and the scan enable
  nets special: 1,212 violations after the first iteration, then DRT-1231
  on ``u_egress/words_sample[122]$_DFF_P_/D``.
* Round 2 (93 nets) with the held net of each stopped pin made special in
  the next pass: five passes of 5 to 12 min, each stopped with DRT-1231 on
  a new pin (the three above, ``u_egress/slot_data[5][208]$_DFFE_PP_/SI``
  and ``u_parser/buffer_lanes[3].bytes[43][6]$_DFFE_PP_/SE``). The fifth
  pass was ended by the kernel's out-of-memory killer, with the next trial
  running beside it.
* Pin access on the cells before any wire was held (``pin_access``), then
  ``detailed_route -no_pin_access``: DRT-1231 on the same parser flop's pin.

The router stops with DRT-1231 on pins of routed nets that lie in a worker
without their access points, here as on release 1.0's database, so held
nets with pins cannot be ordinary wiring in the scratch copy. The code was
not kept.

3 Wire end extensions
=====================

Every corner spacing marker of run 19 pairs two wire ends on neighbouring
tracks, staggered by less than 20 nm, for example (run 19, M3):

.. code-block:: none

   _002372_ (held)  VIA23 metal  105.696 76.045  105.714 76.073
   net12094 (ECO)   VIA34 metal  105.660 76.075  105.678 76.109

Once the ends overlap, each corner faces the other wire's side, where the
parallel spacing of 18 nm holds. ``flow/eco1/ends.py`` runs the router's
check over the ECO's nets, finds the ECO wire's shape whose corner is in
the marker (segments, vias' metal, and the router's RECT patches, read from
a DEF of the database since odb's path iterator leaves them out) and
appends a path of the layer's width from inside that shape to 10 nm past
the other end. A second session applies the extensions and checks again:
a second check in the first session, after the extensions, named the same
26 markers as the first, while a session of its own named 4, so the
router's check appears to keep the design that it read first. Held wires
never move.

On run 19's ECO database the stage found 23 extensions for the 23 corner
spacing markers and left the 3 end-of-line keep-out markers, between two
ECO nets on M2, that it does not treat. (The session that named 4 markers
ran an earlier version, which found 22 extensions and missed a marker of
zero height, where the two ends stand level; the stage now looks at which
way the other wire runs on from its corner.) ``signoff run --only drc,routing``
on that trial database and its GDS: ``drc`` passed (3 of 3, 359 s), and
``routing`` failed on the 3 end-of-line markers alone.

4 Release 1.0 from a clean clone
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``6fee16c`` with an empty build folder, 08:13 to 11:00 (10,011 s) at 8
threads, beside the trials of sections 2 and 3 and a CI run. Its ECO stage
met DRT-1231 and routed the block again, as in runs 17 to 19:

.. code-block:: none

   ECO: a pin without access point, 104843 nets lose their wires and the block is routed again
   Time for detailed routing: 2818 s
   PASS  rebuilt      20 of 20 items passed, 2 s
   SIGNOFF PASS prc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``7_eco.odb`` is byte-identical to runs 17 to 19 (md5 ``188e2205``), and
every project script passed. The checkout was then moved to the ECO's
commits (``045dd7f``, then ``934c752``), which change no input of release
1.0's stages, and make found every stage of 1.0 up to date. A first start
of ``make eco1`` at ``045dd7f`` was stopped in the patch finder when the
ends stage was added; the reference netlist that it had written was kept
(its inputs are the same at ``934c752``).

5 The ECO
=========

``make eco1`` at ``934c752`` ran 11:15 to 12:36, 4,874 s from the released
database to GDS at 8 threads, beside CI and the trials of section 3. The
patch (17 registers changed, 80 gates copied, 3 XOR differences, 122
proofs) and the ECO route's first four rounds are those of run 19; the
next two rounds, and the repair route with run 19's keep-outs kept, did
not bring the count lower:

.. table:: Markers at the ECO's nets after each round (router's check on the spliced database)

   ======================= ===== ===== ===== ===== ===== =====
   Route                   1     2     3     4     5     6
   ======================= ===== ===== ===== ===== ===== =====
   ECO nets (277 routed)   122   59    50    17    22    20
   repair nets (4 routed)  23    20    11    15    16    30
   ======================= ===== ===== ===== ===== ===== =====

The last round left 30 markers, all corner spacing (14 on M2, 16 on M3),
and the ends stage cleared them:

.. code-block:: none

   round 6: ECO check: 30 of 300 markers in the box touch the ECO's nets (24 nets): Corner Spacing/M3 16, Corner Spacing/M2 14
   ECO ends: check before: 30 markers at the ECO's nets: Corner Spacing/M2 14, Corner Spacing/M3 16
   ECO ends: 30 extensions for 30 markers (77 s)
   ECO ends: check after: 0 markers at the ECO's nets
   ECO ends: 30 extensions applied, 0 markers left at the ECO's nets (72 s)
   ECO 1: 4874 s from the released database to GDS

The hold repair at FF inserted one buffer (worst hold -8.1 ps to +3.2 ps)
and the setup session at SS buffered one net for slew, as in run 19.
``make eco1-views`` (1,725 s) passed ``model-check`` and ``sdc-check`` in
all six cases, with a worst arc difference of 5.07 ps; the views were
committed as ``374e741``.

6 Sign-off of the ECO
=====================

With the pending rows of ``routing`` and ``drc`` removed (``e9162cf``) and
the views in place, ``make eco1-signoff SIGNOFF_FLAGS=--record`` ran 13:09
to 13:46 (2,174 s):

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 276 s
   PASS  frozen       7 of 7 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 442 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  routing      6 of 6 items passed, 1577 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS prc_eco1: 30 passed; not applicable: antenna, levels, faults, record

Power (97.4 mW) and the static drop (1.91% on the worst rail, ``ir``)
are those of the bench workload. Every project script passed on the ECO
database: clock targets in both
modes at SS and FF, the cross-ratio report, SLVT share 7.0%, outline and
pins against the committed pin order, the scan shift (14,315 flops on 16
chains of 894 to 895) and the reset test on the patched RTL. Its figures
went to ``runs/signoff.csv`` and the cross-ratio and clock target reports
to ``runs/eco1`` (``60f0434`` and this record).

.. table:: Timing and size before and after the ECO (sign-off, worst of both modes)

   ============================== ================ ================ ================
   Figure                         Release 1.0      1.1, run 19      1.1, run 20
   ============================== ================ ================ ================
   Setup slack, SS                +21.2 ps         +21.3 ps         +21.3 ps
   Hold slack, FF                 +7.3 ps          +3.2 ps          +3.2 ps
   ``clk_core`` insertion, SS     279.8 ps         280.4 ps         280.7 ps
   Skew core / half / q, SS       29.7 / 46.0 /    29.7 / 45.4 /    29.7 / 45.5 /
                                  35.4 ps          35.4 ps          35.4 ps
   Power, bench workload          97.4 mW          97.4 mW          97.4 mW
   Cell area                      14,732 um2       14,742 um2       14,742 um2
   Wire length                    n/a              562,524 um       562,541 um
   Cells added / removed          n/a              123 / 30         123 / 30
   Cells moved                    n/a              0                0
   Nets routed again              n/a              376              389
   Router markers / deck errors   0 / 0            26 / 8           0 / 0
   ============================== ================ ================ ================

7 Release run of 1.1
====================

The results of the sign-off were committed (``60f0434``: ``runs/signoff.csv``
and the cross-ratio report), the clone was moved to that commit with a
clean tree, and ``signoff run signoff/prc_eco1.toml --release`` ran on the
same build, 13:46 to 14:16 (1,758 s), beside CI:

.. code-block:: none

   PASS  rebuilt      20 of 20 items passed, 3 s
   PASS  frozen       7 of 7 items passed, 359 s
   PASS  equiv        6 of 6 items passed, 769 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  routing      6 of 6 items passed, 1622 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prc_eco1: 31 passed; not applicable: antenna, levels, faults

Nothing is open, and ``signoff/pending`` holds no row. A clean clone of
``60f0434`` ran ``.ci/run`` with an empty HOME in 1,113 s, 13 passed and 0
failed; ``934c752`` took 1,043 s.

8 Open
======

* The run is one clone, not one release commit: 1.0 was built at
  ``6fee16c``, the ECO at ``934c752``, its sign-off at ``e9162cf`` and the
  release run at ``60f0434``. No commit between them changes an input of
  release 1.0's stages, and make found them up to date.
* The ECO route's rounds do not converge past the fourth (table of section
  5), and each costs 3 to 5 min; the ends stage does the closing. It treats
  corner spacing markers only: an end-of-line marker, as the 3 on M2
  between two ECO nets in run 19's database, would be left to sign-off's
  routing check.
* Each extension is a path of its own, 12 to 45 nm long, beside the wire
  that it extends (14 on M2, 16 on M3). The stage reads the router's RECT
  patches from a DEF of the whole database.
* ``duplicates`` finds two short repeats that the ends stage added: reading
  DEF points (``ends.py`` and ``splice.py``, 7 lines) and walking a wire's
  shapes (``ends.py`` and ``route.py``, 6 lines). They were left, since the
  release ran with these scripts.
* The hold slack of 1.1 stays at +3.2 ps at FF, the repair's own margin,
  against +7.3 ps in 1.0.
* The other weaknesses listed in the README stand.
