.. ==============================================================================
.. 24_packet_ring.rst   Packet ring, status bound and status order
.. ==============================================================================

=====================================================================
Runs 24 to 28: packet ring, waiting status packet, status after segment
=====================================================================

1 Change
========

Three faults of revision 2.0 (``ef16691``) at its ports are repaired in
one change of the RTL, which is then laid out again.

.. table:: Faults and repairs

   ============================== ======================================== ========================================
   Fault                          Cause                                    Repair
   ============================== ======================================== ========================================
   a long configuration packet    ``axis_ingress`` held ``s_axis_tready``  ``cfg_parser`` keeps packets in a ring of
   stops the sample stream and    low from a packet's last beat until the  64 four-byte entries and a queue of three
   skips frames                   parser had executed it (W + 5 cycles)    checked packets; a packet is received
                                                                           while earlier ones wait or execute
   a status request starves under a status packet needed two free slots,   a waiting status packet holds back
   egress back-pressure           which every take reserved again          ``vector_room``
   a status command after a       the status command sampled the engine    the SEGMENT state waits one cycle after
   segment command shows the old  in the cycle in which it was updated     ``segment_write``
   segment
   ============================== ======================================== ========================================

Interface specification sections 4, 5.3, 6.3, 9.3, 10.2 and 12 give the
rules that hold now. The tests of the three faults were written from the
report and the interface specification, apart from the RTL.

.. table:: Commits

   =========== ===================================================================================
   Commit      Change
   =========== ===================================================================================
   ``174248b`` two packet buffers, status packet ahead of new takes, status after a segment command
   ``4ad2e8a`` a ring of 128 entries and a queue of eight in place of the two buffers
   ``62ef75f`` a packet after ``rst_q_n`` waits for a bank command that the reset left open
   ``f0ac4d3`` a ring of 64 entries, a queue of four, the status packet on the receive CRC chain
   ``6b9db06`` packets at even entries, so that each entry takes one half of a beat
   ``8ec7917`` queue of three, status packet's constant bytes out of registers, no second sample of
               ``status_words`` in the egress, the beat after a last beat held
   ``7334a8b`` bench: maximum packets beside a full-rate source, status under a slow egress, status
               behind a command in its packet
   ``74fa6ae`` bench: status requests merged in runs of more than one
   ``a69bd6f`` front-end unit bench on the packet ring
   ``4e059af`` ECO stage: sign-off's routing check and a repair round for each of its markers
   =========== ===================================================================================

2 Tests before and after
========================

The three new cases of the top-level bench, on ``ef16691`` and on
``8ec7917``. Each fails on the first.

.. table:: New bench cases

   ================= ==================================================== ========================================= =========================
   Run               Case                                                 ``ef16691``                               ``8ec7917``
   ================= ==================================================== ========================================= =========================
   ``test=packets``  62 weight words and 31 coefficient words beside a    BENCH FAIL, 6 misses: skipped frames      pass, skipped frames held
                     source that offers samples whenever ready is high,   37 to 40 (weights, one for one), 40 to 43 at 24 in all six cases
                     one for one, back to back and in a row               (coefficients), up to 68 to 80 (in a row)
   ``test=status``   one request with ``m_axis_tready`` high in 8, 6, 4   BENCH FAIL, 3 misses: no packet while 24  pass: 1, 6, 5, 5 vectors
                     and 2 of 16 ``clk_half`` cycles, at most six vectors vectors left at 6, 4 and 2 of 16          (one unit: 0, 0, 0, 5)
   ``test=segments`` payload 03 0C 05 after ``rst_q_n``; swap, weights    BENCH FAIL, 2 misses: byte 12 00,         pass: C2, C2, C3, C7, 32,
                     and a waiting swap before a status command           expected C2                               33
   ================= ==================================================== ========================================= =========================

Two existing checks changed with the design. The bench's matching of
status packets to requests now keeps every request that executed before
a packet's offer and within ``MERGE_BOUND`` of it as optional, because
several requests can merge into one waiting packet; on ``174248b`` the old
matching failed ``test=status`` with 22 misses, one packet late from the
request of core edge 1099 on. The shadow bank cases wait for each status
packet before the next request, so that the status-then-weights packet
keeps a packet of its own. The front-end unit bench models the ring, the
queue and ``s_axis_tready`` cycle by cycle; seeded faults in scratch copies
of the parser and the ingress (room limit, write base, queue limit, the
held beat after a last beat, the next base of a 33-beat packet) each fail
it. Its case of a swap held open across ``rst_q_n`` failed on ``4ad2e8a``
(words written while ``bank_request`` was high) and led to ``62ef75f``.

Sign-off's function checks on ``74fa6ae`` (``--only
lock,design,bench,coverage,mutants``): all passed, 35.156 Msps per beam,
lines 98.78%, branches 97.66%, mutants 100% and 100% of control mutants,
7.8 s of RTL simulation for the twelve runs.

3 Area
======

The outline is fixed at RTL freeze, and the floorplan check holds cells
and taps with macros to 52% of the core, within one point. The first ring
did not fit that.

.. table:: Floorplan of each run (``scripts/check_floorplan.tcl``)

   ====== =========== ======================================== =========== ============= ============
   Run    Commit      Design                                   Synthesized Cells and     Utilization
                                                               cells       taps (um2)
   ====== =========== ======================================== =========== ============= ============
   none   ``ef16691`` revision 2.0 before the change           105,859     14,661        52.87%
   24     ``174248b`` two 256-byte buffers                     116,044     not measured  not measured
   25     ``4ad2e8a`` ring of 128 entries, queue of eight      119,851     16,600        57.59%
   26     ``f0ac4d3`` ring of 64 entries, queue of four        108,170     14,978        53.64%
   27     ``6b9db06`` packets at even entries                  106,639     14,791        53.18%
   28     ``8ec7917`` queue of three, fewer status registers   105,902     14,627        52.78%
   ====== =========== ======================================== =========== ============= ============

Runs 24 to 27 were stopped once their floorplan or design was replaced.
In run 26 an entry could take either half of a beat, since packets began at
odd entries, and each of its 2,048 bits took a three-way write; even bases
give back the two-way write of the single buffer. Run 28 keeps the 256
bytes of the single buffer and gives back the rest by dropping registers
that held constants or a second copy: the status packet's start, stop and
length bytes, and the egress's sample of ``status_words``, which the parser
holds from before ``status_toggle`` rises until the packet has left.

4 Run 28
========

``make signoff`` from a clean clone of ``8ec7917`` took 15,487 s at 8
threads, beside CI and the other checks below. Synthesis gave 105,902
cells. The tree stage inserted 1,997 hold buffers (run 23: 1,731), and the
detailed route took 65 min and ended with 0 violations. The ECO stage found
no hold or setup miss, added one slew buffer on a scan input net, and routed
2 nets again in 2,257 s, most of it in the router's pass over the block;
there was no DRT-1231.

The sign-off in that ``make signoff`` judged ``8ec7917``'s bench, whose
status matching predates the packet ring: ``bench`` failed on
``test=status`` with 8 misses, as in section 2, and ``rebuilt`` on the
views of run 23. That sign-off was stopped after ``power``; the project
scripts of the same ``make signoff`` then ran: clock targets passed in all
four runs, cross-ratio passed, SLVT share 6.9%, outline and pins passed,
the scan shift passed (14,252 flops on 16 chains of 890 to 891), and the
reset test passed. The drop maps failed for want of the stopped run's
voltage files and were drawn from the sign-off below.

The routing check stage (``flow/scripts/route_check.sh``, not yet in
``8ec7917``'s chain) ran on a copy of the ECO database: sign-off's routing
check found no marker, open, short or wire outside the die, and failed
only on the pending row of run 23's marker, which then left
``signoff/pending``; with it gone the stage passed (1,207 s).

Sign-off then ran on the same build from a clean clone of ``f4cc028``
(today's bench, run 28's views committed, no pending row) with
``--record``: SIGNOFF PASS with 28 checks passed in 4,172 s (``lock``, ``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable, ``record`` written to ``runs/signoff.csv``). Routing, DRC, LVS, equivalence, the bench (16 of 16), gate simulation, coverage, mutants, slack in both modes at SS, TT and FF, power and IR all passed.

.. table:: Sign-off figures, run 28

   ========================= ===================== ========================
   Figure                    Run 28                Run 23
   ========================= ===================== ========================
   Setup slack, worst        +21.4 ps               +19.8 ps
   Hold slack, worst         +7.9 ps                +7.45 ps
   Power                     70.14 mW               69.75 mW
   Cell area                 14,859 um2                14,861 um2
   Wire length               568,590 um                570,290 um
   Static drop, VDD / VSS    1.10% / 1.30%                  1.09% / 1.28%
   ========================= ===================== ========================

.. table:: Clock targets at SS, run 28 (``scripts/clock_targets.tcl``)

   ====================================== ======================= ======================= =======
   Figure                                 Run 28                  Run 23                  Limit
   ====================================== ======================= ======================= =======
   skew ``clk_core`` / ``clk_half`` /     29.5 / 44.0 / 41.5 ps   38.3 / 56.3 / 31.4 ps   80 ps
   ``clk_q``
   insertion ``clk_core``                 282.4 ps                299.2 ps                350 ps
   skew ``scan_clk`` (shift)              67.6 ps                 78.7 ps                 80 ps
   cross-ratio arrival difference         64.3 ps                 49.0 ps                 80 ps
   SRAM offsets ahead of launching flops  -29.3 to +13.1 ps (FF)  -24.2 to +12.2 ps (FF)  none
   hold buffers on SRAM inputs            103                     81                      none
   ====================================== ======================= ======================= =======

5 Open
======

* Run 28's layout was built at ``8ec7917``. The routing check stage of
  ``5564248`` ran on a copy of its ECO database, not inside that
  ``make signoff``, and has not met a marker, so its repair rounds are
  unexercised.
* The status packet's assembly takes the receive CRC chain only in cycles
  without a configuration beat, so configuration beats every cycle delay
  it until the packet buffer is full; the bound of six vectors counts from
  the assembly (interface specification, section 10.2).
* The bench's status matching keeps every request that executed within
  ``MERGE_BOUND`` of a packet's offer as optional, which accepts merges that
  the old matching rejected.
* The parser can raise ``segment_write`` on the edge at which a block-start
  take starts an evaluation; the engine then restarts with the new segment,
  an order that section 12 allows. The front-end unit bench's check that no
  segment is written while the engine is busy fails on that with
  ``+verilator+seed+9``, not with the default seed that CI runs. The same
  logic was in the parser before.
* Floorplan utilization is 52.78%, 0.22 points inside the target, so a
  further RTL change of about 90 um2 would leave it.
