.. ==============================================================================
.. 29_ring_headers.rst   Packet headers in the ring, no packet queue
.. ==============================================================================

===================================================
Run 29: packet headers in the ring, no packet queue
===================================================

1 Change
========

Run 28's parser kept checked packets in a queue of three beside the ring
and dropped ``cfg_room`` while two of them waited, whatever the ring's room.
A packet that ended behind a long packet and one waiting packet therefore
held ``s_axis_tready`` low, for sample beats too, until the long packet had
executed, and frames were skipped.

.. table:: Cause and repair

   ================================ ========================================= =========================================
   Fault                            Cause                                     Repair
   ================================ ========================================= =========================================
   a packet that ends while two     ``cfg_room`` fell while two checked       each packet's first-beat low half, with
   others wait stops the sample     packets waited (queue of three), and the  its source and length, is written to the
   stream                           third held ready until the executing one  entry before its base, so a packet of B
                                    had finished (51 ``clk_q`` cycles behind  beats takes B pairs and any number can
                                    62 weight words)                          wait; a HEADER state reads it
   every packet cost the sample     the ingress held the beat after every     the beat is held only for a packet let in
   stream an ingress cycle          last beat                                 by ``cfg_alone``; ``cfg_room`` counts
                                                                              every beat taken across packet ends
   ================================ ========================================= =========================================

A 33-beat packet's last low half lands on its own header entry, so it
takes 33 pairs and its length and source come from the receive
registers. Such a packet completes only alone in the ring, and no beat is
taken after it until it executes. Interface specification section 5.3 and
specification section 4 give the rule and the configuration rates.

.. table:: Commits

   =========== ===================================================================================
   Commit      Change
   =========== ===================================================================================
   ``907df33`` header entries in the ring, HEADER state, no packet queue
   ``bdecb99`` beat after a last beat held only for a packet let in alone
   ``52d33d2`` bench: a 62-word weights packet followed by a swap and a status request, and by two
               one-word packets, beside a full-rate source
   ``ce7f651`` front-end unit bench on the new ring; parser comment (no logic change)
   ``185e242`` interface section 5.3 and specification section 4: buffer rule and rates
   =========== ===================================================================================

2 Tests before and after
========================

The two new cases of ``test=packets``, on ``0e201b4`` (run 28's RTL) and on
``bdecb99``.

.. table:: New bench cases

   ==================================================== ======================================== ===============
   Case                                                 ``0e201b4``                              ``bdecb99``
   ==================================================== ======================================== ===============
   62 weight words, then a swap and a status request,   BENCH FAIL: skipped frames 18 to 20,     pass
   each a packet, beside a source that offers samples   ``s_axis_tready`` low for 51 ``clk_q``
   whenever ready is high                               cycles
   62 weight words, then two one-word weights packets   BENCH FAIL: skipped frames 20 to 22,     pass
                                                        ready low for 49 cycles
   ==================================================== ======================================== ===============

The configuration rates of interface section 5.3 come from a probe, a
scratch copy of the bench outside the repository with a paced
configuration source and the engine disarmed (two units, samples offered
whenever ready is high,
a credit that grows at the pace and is capped at a bucket of beats), on
``bdecb99``. A small bucket loses credit while ready is low, so its
delivered rate falls below the pace (2.75 beats a frame at a pace of 3.0
with two beats of bucket, 62-word packets); the delivered rate is given.

.. table:: Streams of packets, skipped frames

   ============================================= ========= ========== ============= =============
   Stream                                        Bucket    Delivered  ``bdecb99``   ``0e201b4``
                                                 (beats)   (a frame)
   ============================================= ========= ========== ============= =============
   weights of 1 to 62 words and coefficients of  16        3.005 to   0 in each     not run
   1 to 31 words, 21 lengths, about 1,500                  3.012
   frames each
   62-word weights packets, 111 packets          64        3.03       6             not run
   62-word weights packets, 140 packets          24 / 32   3.01       1 / 4         not run
   62-word weights packets, 83 packets           8         3.20       53            not run
   62-word weights packets, 166 packets          2         2.90       0             0
   one-word weights packets, 1,200 packets       2         3.19       0             144
   weights of 2 to 52 words (even),              none      4 (spare   0 in each     not run
   coefficients of 1 to 26 words, 13 lengths               beats)
   62-word weights packets, 17 packets           none      4 (spare   18            11
                                                           beats)
   ============================================= ========= ========== ============= =============

At the spare beats the periods between packet starts were 56 ``clk_q``
cycles for 28 beats and 60, 65, 69 and 77 for 29, 30, 31 and 33 beats,
within the bound of 4B - 56 cycles of section 5.3. A 33-beat packet fills
the ring, and ``s_axis_tready`` then stays low, for samples too, until
execution has read eight of its entries; that gap sets the rate of 3 beats
a frame (88 cycles a packet). Behind a 33-beat packet the next one now
waits for 66 entries instead of 64, so a stream of maximum packets at the
full spare beats skips more frames than on ``0e201b4`` (18 against 11 in 17
packets, periods 77 and 74 cycles). Streams of short packets no longer
lose an ingress cycle a packet.

3 Area
======

.. table:: Floorplan (``scripts/check_floorplan.tcl``)

   ====== =========== ======================================== =========== ============= ============
   Run    Commit      Design                                   Synthesized Cells and     Utilization
                                                               cells       taps (um2)
   ====== =========== ======================================== =========== ============= ============
   28     ``8ec7917`` queue of three                           105,902     14,627        52.78%
   29     ``bdecb99`` header entries, no queue                 104,845     14,543        52.58%
   ====== =========== ======================================== =========== ============= ============

The queue's 48 bits of length and source, its pointers and its three-way
multiplexers are gone, and the header goes through the ring's existing
write and read paths. CI's flow lane on ``42d9317`` gave the same 52.58%.

4 Run 29
========

``make eco`` and ``make reference-synth`` ran from a clean clone of
``bdecb99`` at 8 threads, beside CI and the bench work, from 13:47 to
16:48 (about 3 h). The tree stage inserted 2,177 hold buffers (run 28:
1,997). Global routing ended with no overflow, and the detailed route took
61 min 45 s and ended with 0 violations (563,663 um of wire). The ECO stage
found no hold endpoint under its 3 ps margin (worst +3.05 ps at FF) and
setup at +22.48 ps at SS, added one slew buffer on a scan input net, and
routed 2 nets again with 0 violations in 2,062 s, with no DRT-1231. The
routing check stage ran sign-off's routing check on ``7_eco.odb`` and
found no marker (986 s in the check), so it repaired nothing.

``make handoff`` and ``make views`` followed on the same build. Every
``sdc-check`` and ``model-check`` passed; the largest model arc difference
was 4.47 ps (func and shift, FF), against 8 ps. The LEF and the pin order
are unchanged, and the Liberty and SDC views were committed in
``dab900a``.

The clone was then moved to ``3a45f7c``, which adds the views, the bench's
paced streams and status matching, the documents and a comment in
``cfg_parser.sv``. That file's date was set back, since its logic is
unchanged and make would otherwise have synthesized the block again.
Sign-off ran there with ``--record``, and the project scripts of ``make
signoff`` ran one at a time on the same build instead of through ``make
signoff``, which would have repeated the routing check: final netlist,
clock targets, cross-ratio, layout picture, SLVT share, outline and pins,
scan shift and the reset test.

.. table:: Project scripts, run 29

   =============================== =========================================== ==============================
   Script                          Run 29                                      Run 28
   =============================== =========================================== ==============================
   clock targets, func, SS         FAIL: ``clk_half`` skew 109.5 ps; core      pass: 29.5 / 44.0 / 41.5 ps
                                   38.8, q 38.5 ps
   clock targets, func, FF         FAIL: ``clk_half`` skew 87.0 ps             pass
   clock targets, shift, SS / FF   FAIL: ``scan_clk`` skew 109.5 / 87.0 ps     pass: 67.6 ps (SS)
   insertion core / half / q, SS   290.3 / 327.2 / 295.6 ps                    282.4 / 312.6 / 286.5 ps
   cross-ratio arrival difference  62.8 ps (``clk_q`` to ``clk_half``, SS)     64.3 ps
   SRAM offsets ahead of launching -22.8 to +32.8 ps (FF), -27.2 to +49.9 (SS) -29.3 to +13.1 ps (FF)
   hold buffers on SRAM inputs     155                                         103
   cross-ratio report              pass                                        pass
   SLVT share                      5.5%                                        6.9%
   outline and pins                pass                                        pass
   scan shift                      pass, 14,197 flops on 16 chains of 887      pass, 14,252 flops, 890 to 891
                                   to 888
   reset test                      pass                                        pass
   =============================== =========================================== ==============================

The skew miss has one cause. The tree stage hangs each SRAM's clock gate on
the net above the leaf buffer nearest to the macro's clock pin. For
``lanes[7]``'s history SRAM the nearest buffer found was
``clkbuf_3_0_0_half_clk``, whose net already fed the gates of ``lanes[4]``
to ``lanes[6]`` and so counted as a leaf net, since a gate's clock pin is
named like a register's (read from run 29's tree database). The gate was fed two
levels above it, from ``clknet_1_0_0_half_clk`` (the other seven history
gates from level-3 nets), and the macro is clocked at 217.7 ps at SS
against 273.2 to 327.2 ps for every other ``clk_half`` sink; without it the
skew is 54 ps. The macro's inputs and outputs meet timing, with the hold
buffers that the offset costs. The repair, not yet made, is to feed each
gate from the level above the leaves at the tree's common depth, found
before any gate is connected, which needs the tree stage to run again.

Sign-off on that build with ``--record`` ended in SIGNOFF PASS with 28
checks passed in 4,105 s (``lock``, ``frozen``, ``antenna``, ``levels`` and
``faults`` not applicable, ``record`` written to ``runs/signoff.csv``).
Routing, DRC, LVS, equivalence, the bench (16 of 16), gate simulation,
coverage, mutants, slack in both modes at SS, TT and FF, ``rebuilt`` (20 of
20), power and IR all passed.

.. table:: Sign-off figures, run 29

   ========================= ======================== ========================
   Figure                    Run 29                   Run 28
   ========================= ======================== ========================
   Setup slack, worst        +22.5 ps                 +21.4 ps
   Hold slack, worst         +3.0 ps (FF, a scan      +7.9 ps
                             input in ``lanes[1]``)
   Power                     70.04 mW                 70.14 mW
   Cell area                 14,803 um2               14,859 um2
   Wire length               563,666 um               568,590 um
   Static drop, VDD / VSS    1.10% / 1.29%            1.10% / 1.30%
   Line / branch coverage    98.78% / 97.65%          98.78% / 97.66%
   Mutants, all / control    100% / 100%              100% / 100%
   ========================= ======================== ========================

5 Open
======

* The skew target of 80 ps is missed in ``clk_half`` and ``scan_clk`` by
  one macro clock pin (section 4). The row stands in ``signoff/pending``.
* Hold at FF is +3.0 ps, the ECO stage's margin, on a scan input path.
* A 33-beat packet stops the sample stream for the cycles until execution
  has read eight of its entries, so a stream of such packets at every spare
  beat skips frames; the stated rate is 3 beats a frame with two units.
  The rates of interface section 5.3 were measured with two units only.
* Coefficients packets of 28 to 31 words that execute during an evaluation
  skip frames below that rate (section 6).
* The bench's status matching cannot place the end of a run of merged
  requests taken in consecutive cycles: with the last status packet of a
  burst of eight queued requests suppressed in a scratch copy of the RTL,
  the bench passed.
* The front-end unit bench no longer reaches the segment/engine race that
  failed it at ``+verilator+seed+9`` before (seeds 1 to 40, 100, 1234 and
  99999 pass); the logic is unchanged.

6 Configuration rates during an evaluation
==========================================

The probes of section 2 ran with the engine disarmed, and so do the paced
and spare-beat streams of ``test=packets``, whose segment commands are
command errors or sit in foreign packets. A second probe, a scratch copy of
the bench at ``0cfc167`` (RTL as ``bdecb99``) outside the repository, armed
the engine with a segment command and started each stream a set number of
frames before a block start (section 8.3 of the interface specification),
so that an evaluation could run while the packets executed. Its sample
source offers a beat whenever ``s_axis_tready`` is high and takes turns
with configuration beats. Its configuration source is paced with a bucket
of 16 beats, full at the first beat. The skipped frames come from status
packets and from a monitor, which agreed in every run, and the model found
no miss.

The table gives the tries of each stream, at 16 starting points and 4
seeds unless noted. The pace is in beats a frame, and "spare" means every
spare beat with no pacing. Each length of 8 to 27 words ran as 3 packets
and as a longer stream (10, 6, 5, 4, 4 and 4 packets), 64 tries each, and
the last two rows ran at 6 starting points and 2 seeds.

.. table:: Streams with two units

   ============================================== ===== ======== ================ ==============
   Stream                                         Pace  Tries    Tries with skips Frames skipped
   ============================================== ===== ======== ================ ==============
   3 coefficients packets of 31 words, disarmed   3.0   64       0                0
   3 coefficients packets of 31 words             3.0   64       36               102
   3 weights packets of 62 words, disarmed        3.0   64       0                0
   3 weights packets of 62 words                  3.0   64       0                0
   coefficients of 8, 16, 20, 24, 26 or 27 words  3.0   128 each 0                0
   coefficients of 28 words, 3 / 4 packets        3.0   64 / 64  20 / 24          20 / 26
   coefficients of 29 words, 3 / 4 packets        3.0   64 / 64  28 / 34          50 / 83
   coefficients of 30 words, 3 / 4 packets        3.0   64 / 64  34 / 40          85 / 132
   3 coefficients packets of 31 words             2.7   64       32               75
   3 coefficients packets of 31 words             2.5   64       23               41
   3 coefficients packets of 31 words             2.2   64       13               19
   3 coefficients packets of 31 words             2.0   64       4                4
   the same, starting points -6 to 40, 2 seeds    2.0   94       7                7
   the same, starting points -6 to 40, 2 seeds    1.8   94       2                2
   the same, starting points -6 to 40, 2 seeds    1.6   94       0                0
   the same, starting points -6 to 40, 2 seeds    1.5   94       3                3
   the same, starting points -6 to 40, 2 seeds    1.2   94       0                0
   10 to 28 coefficients packets of 26 words      spare 98       0                0
   10 to 28 weights packets of 52 words           spare 98       0                0
   coefficients of 1, 2, 4, 8, 13, 20 or 24 words spare 12 each  0                0
   weights of 2, 10 or 30 words                   spare 12 each  0                0
   ============================================== ===== ======== ================ ==============

An evaluation keeps the engine busy for 56 ``clk_q`` cycles, seven steps
for each of the eight beams, and the engine reads the coefficient
memories in six of each seven (``engine_read`` in ``poly_engine``), as in
all 5,911 evaluations of the probe. A coefficient word is written only in
a cycle without a read (``coef_accept`` in ``coef_store``), so a packet
that meets an evaluation writes at most one word in seven cycles for that
time and frees its ring entries more slowly. Behind a packet of 30 beats or
more the ring then fills, ``s_axis_tready`` falls for samples too, and the
lane FIFOs drain. Every skip fell 5 to 33 frames after an evaluation had
started, most often in the frame after it ended, and no try without a
waiting coefficient word skipped a frame. Weights writes never wait for
the engine. The failures at low paces are not monotone (1.6 passed where
1.5 failed), so no pace was found that holds for 31-word packets.

With samples paced at one vector a frame and a lead of five vectors, as
the bench's other tests send them, none of these streams skipped a frame
(64 tries of 31-word packets at 3.0), since the lane FIFOs kept two or more
vectors through the evaluation where the source above let them run empty.

Interface section 5.3 now gives 3 beats a frame for weights packets of any
length and coefficients packets of up to 27 words, and names the cost of
longer coefficients packets during an evaluation. These are probe
figures, not a proof, and the bench still runs its rate streams with the
engine disarmed.
