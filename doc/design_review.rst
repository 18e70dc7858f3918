.. ==============================================================================
.. design_review.rst   Findings of the plan review and their fixes
.. ==============================================================================

=====================================
PRC precoder slice: design review
=====================================

1 Findings
==========

Reviewers who had no part in the plan were given only the requirements and
the plan, worked concrete cases through it and reported each fault that they
could show, as listed below.

.. table:: Review findings

   ===== ====== ============================================ ======== ========================================== ==============================
   ID    Review Failing case                                 Severity Fix                                        Covered by
   ===== ====== ============================================ ======== ========================================== ==============================
   DR-1  first  The phase counter and the ``div_sync``       high     No register on the root. The phase chain   ``scripts/clock_targets.tcl``
                register were clocked on the root, about 70           and the ``div_sync`` register sit on the   on the routed layout, over
                ps after the pin, while the leaves that they          ``clk_core`` tree, and the root holds only every path from the chain
                drive are clocked at 300 to 420 ps. That is           the mux and the three branch cells.        (planned)
                230 to 350 ps of arrival difference against
                the 80 ps limit, and as much hold padding on
                each path.
   DR-2  first  The ``clk_core`` branch passed through a     high     A clock buffer on the ``clk_core`` branch. CI placement check for
                clock gate with its enable tied to 1. The             The flow's constraints leave ``scan_en``   unconstrained endpoints
                timer passes no clock edge through such a             free, and constraints that hold it at 1    (planned), sign-off
                gate, so every ``clk_core`` register was              create ``scan_clk`` again on each gate     ``constrained`` check
                untimed. Holding ``scan_en`` at 1 in shift            output.
                does the same to all three branches.
   DR-3  first  ``s_axis_tready`` from a ``clk_half`` FIFO   high     ``s_axis_tready`` is a ``clk_q`` register  sign-off ``slack`` on the port
                pointer leaves 3,555.6 - 1,777.8 - 1,600 -            computed from fill levels already          budgets, ``test=backpressure``
                107 = 71 ps for clock-to-output, compare and          registered into ``clk_q``. Egress outputs  (planned)
                wire. An ``s_axis_tready`` that depends on            come from ``clk_half`` registers.
                the beam tag is an input-to-output path with
                249 ps.
   DR-4  first  The first vector arrives as two beats before high     One take for all lanes, only of a whole    ``test=split_vector``,
                a frame slot and two after it. Lanes 0 to 3           vector. A frame without one is skipped     ``test=long_packet`` (planned)
                start one frame before lanes 4 to 7 and stay          everywhere and counted. The lane FIFOs
                one sample apart for good. A 33-beat packet           hold eight vectors.
                that splits a vector does the same.
   DR-5  first  ``rst_half_n`` alone for one frame clears    high     Stores between domains are cleared by      ``test=reset_q``,
                the FIFO read side while ``s_axis_tready``            either side's reset, registered across. No ``test=reset_half``,
                stays high, so eight samples are lost and             port accepts a transfer while the logic    ``test=reset_core``,
                the lane then rereads five old ones.                  behind it is in reset. The return-link     ``test=reset_all`` (planned)
                ``rst_core_n`` during a weight packet drops           ranks have no reset. Minimum reset lengths
                its writes while the packet counts as good.           count the registered copies.
                ``rst_half_n`` clears the return-link ranks.
   DR-6  first  ``div_sync`` loaded only the 2-bit phase. In high     ``div_sync`` loads the whole chain, which  ``tests/reset_x/run.sh``,
                a four-state run the frame decodes stayed             no reset touches. A phase change skips     ``test=resync`` (planned)
                unknown, and a misaligned pulse gave a frame          early divided pulses and takes no vector
                of 31 ``clk_core`` cycles in which a lane             in the first frame of the new phase, which
                slot was lost and one launch was captured             is counted.
                twice.
   DR-7  first  A swap waits up to 32 ``clk_core`` cycles    high     After a bank command the parser takes no   ``test=swap_order`` (planned)
                for its boundary, but a weight packet right           configuration beat until the change has
                behind it writes 2 to 4 ``clk_q`` cycles              applied.
                later into the bank that is about to become
                active. Two swaps in one frame merge.
   DR-8  first  A search for the start flag inside a foreign high     ``s_axis_tlast`` ends every packet and the ``test=bad_packets`` (planned)
                packet's payload finds a false packet in              flag is looked for only after it. A packet
                about 0.4% of random 255-byte payloads,               is held in a 256-byte buffer and executed
                which then swallows the next real packet.             only after its CRC and stop flag pass.
                Writes decoded before the CRC take effect
                from a packet that fails it.
   DR-9  first  With ``NUM_UNITS`` = 1 and a 32-cycle frame, medium   A frame is 64 / ``NUM_UNITS`` cycles and   ``test=one_unit`` on the
                the single unit covers only feeds 0 to 3 and          each unit covers 8 / ``NUM_UNITS`` feeds,  one-unit build (planned)
                holds no weights for feeds 4 to 7.                    with four macros a bank in the one-unit
                                                                      build.
   DR-10 first  From the south-edge pin to unit 0's weight   medium   The north row is mirrored so that clock    ``scripts/clock_targets.tcl``
                SRAMs at the north edge is at least 150 um.           pins face the middle, and the root sits at after clock tree synthesis and
                Mux, gate, a repeated trunk and three buffer          the die's centre, with 90 ps above and 250 on the routed layout (planned)
                levels put the ``clk_core`` insertion near            ps below the branch cells in LVT clock
                380 ps against the 350 ps limit.                      cells.
   DR-11 first  Macros at 24.6 mW and 10 to 15 mW of logic   medium   The feed model is a 16 um pad a bump at 50 sign-off ``ir`` check with
                give 1.2 to 1.4 W/mm², about 3 W/mm² over a           um pitch a rail, fed at the M9 straps      those sources, drop map of the
                weight-SRAM cluster. Fed at one point a               under each pad, with mesh and bumps sized  worst rail in the run record
                bump, the estimated drop exceeded 2%.                 for the clusters.                          (not run yet)
   DR-12 second With ``m_axis_tready`` held low, frames went high     A vector is taken only when the egress has ``test=egress_stall``
                on taking vectors, so results overflowed the          reserved room for its eight results, so    (planned)
                egress FIFO and were lost while                       back-pressure reaches ``s_axis_tready``
                ``s_axis_tready`` stayed high.                        and no sample is lost (interface
                                                                      specification, section 5.3).
   DR-13 second Blocks counted frames, so every skipped or   high     Blocks count taken vectors, not frames     ``test=block_count`` (planned)
                resync frame moved the polynomial update              (interface specification, section 8.3).
                away from every 256th sample.
   DR-14 second A reset inside a sample vector left the      high     Vectors have a fixed pair order with beam  ``test=vector_order``,
                beams misaligned, and a run of beam-0                 tags, only whole vectors are stored, and   ``test=reset_q`` (planned)
                samples could hang the ingress.                       after an error the ingress discards up to
                                                                      the next pair-0 beat (interface
                                                                      specification, section 5.2).
   DR-15 second The delay from ``div_sync`` to the divided   medium   ``clk_half`` and ``clk_q`` rise at edge E0 ``test=resync``, against an
                edges was left open, so the bench could not           + 4 (interface specification, section 3).  independent divider in the
                check that the divided clocks of                                                                 bench (planned)
                neighbouring slices rise on the same edge.
   DR-16 second ``rst_core_n`` alone withdrew                high     Only ``rst_half_n`` may withdraw it. The   ``test=reset_core`` (planned)
                ``m_axis_tvalid`` from a beat that was not            egress keeps a beat that it offers and
                yet taken, which breaks the stream protocol.          finishes a status packet that it has begun
                                                                      (interface specification, section 4).
   DR-17 second How a segment and a precoding set are        medium   Segment and bank commands. A segment       ``test=segment_bank``
                selected, and when a selection applies, was           applies at a block boundary with the       (planned)
                left open.                                            polynomial argument starting at 0, and a
                                                                      set at a precoding boundary (interface
                                                                      specification, sections 6.3, 8.3 and 9.3).
   ===== ====== ============================================ ======== ========================================== ==============================

Every fix above is in the specification and the interface specification. A
test marked planned is not written yet, and no run has covered any finding so
far. Later changes to the architecture get the same review.
