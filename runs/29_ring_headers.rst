.. ==============================================================================
.. 29_ring_headers.rst   Packet headers in the ring, no packet queue
.. ==============================================================================

==================================================
Run 29: packet headers in the ring, no packet queue
==================================================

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
configuration source (two units, samples offered whenever ready is high,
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
