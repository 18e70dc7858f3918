.. ==============================================================================
.. interface.rst   Ports, packets, registers and arithmetic of prc
.. ==============================================================================

=====================================
PRC precoder slice: interface
=====================================

1 Operation
===========

The slice takes one sample vector per frame from its ingress stream. A vector
holds one 16-bit I/Q sample for each of the eight beams. Each beam lane delays
its sample by a fractional number of samples and rotates it by a phase ramp.
The two precoder units then form eight feed samples as the product of an 8x8
complex weight matrix with the eight lane outputs, and the egress sends them
as eight beats. Configuration packets on the ingress stream load the weights
and the polynomial coefficients that drive the delay and the phase ramp.

A frame is 32 ``clk_core`` cycles (28.44 ns) with two precoder units and 64
with one. All rules below count vectors, not frames, unless they say so.

2 Ports
=======

The ports are listed below by edge. Directions are those of the slice.

.. table:: Ports

   ===================== ===== ========= ============ ========================================
   Port                  Dir   Width     Clock        Function
   ===================== ===== ========= ============ ========================================
   ``s_axis_tdata``      in    64        ``clk_q``    ingress data
   ``s_axis_tkeep``      in    8         ``clk_q``    byte enables of configuration beats
   ``s_axis_tuser``      in    8         ``clk_q``    beat kind and beam tags
   ``s_axis_tlast``      in    1         ``clk_q``    last beat of a configuration packet
   ``s_axis_tvalid``     in    1         ``clk_q``    ingress beat valid
   ``s_axis_tready``     out   1         ``clk_q``    ingress beat taken when valid is high
   ``slice_address``     in    8         ``clk_q``    static address of this slice
   ``m_axis_tdata``      out   32        ``clk_half`` egress data
   ``m_axis_tuser``      out   4         ``clk_half`` feed number and status flag
   ``m_axis_tlast``      out   1         ``clk_half`` last beat of a vector or status packet
   ``m_axis_tvalid``     out   1         ``clk_half`` egress beat valid
   ``m_axis_tready``     in    1         ``clk_half`` egress beat taken when valid is high
   ``rl_in_data``        in    256       ``clk_half`` return-link bus from the north
   ``rl_in_valid``       in    1         ``clk_half`` return-link valid from the north
   ``rl_out_data``       out   256       ``clk_half`` return-link bus to the south
   ``rl_out_valid``      out   1         ``clk_half`` return-link valid to the south
   ``clk_core``          in    1         n/a          1,125 MHz clock from the chip PLL
   ``div_sync``          in    1         ``clk_core`` divider phase pulse
   ``rst_core_n``        in    1         async        ``clk_core`` domain reset, active low
   ``rst_half_n``        in    1         async        ``clk_half`` domain reset, active low
   ``rst_q_n``           in    1         async        ``clk_q`` domain reset, active low
   ``scan_clk``          in    1         n/a          tester clock, shift mode only
   ``scan_mode``         in    1         static       1 selects ``scan_clk`` at the clock root
   ``scan_en``           in    1         ``scan_clk`` 1 shifts the scan chains
   ``scan_in``           in    16        ``scan_clk`` scan chain inputs
   ``scan_out``          out   16        ``scan_clk`` scan chain outputs
   ===================== ===== ========= ============ ========================================

``clk_half`` and ``clk_q`` are made inside the slice. A port on a divided
clock is timed against that clock as it appears at the boundary, which is the
``clk_core`` edge on which it rises (section 3).

3 Clocks and phase alignment
============================

``clk_half`` passes every second and ``clk_q`` every fourth ``clk_core``
pulse. Both are made by clock gates whose enables come from a phase counter
on the ``clk_core`` tree, so each divided clock has the ``clk_core`` high
phase (444 ps).

The phase is set by ``div_sync``. Let E0 be the ``clk_core`` rising edge at
which ``div_sync`` is sampled high. Then ``clk_half`` and ``clk_q`` rise
together at edge E0 + 4, and after it ``clk_half`` rises every 2 and ``clk_q``
every 4 edges. A frame begins at edge E0 + 4 and every 32 edges after it (64
with one unit). Every slice of the chip receives the same ``div_sync``, so
the divided clocks of neighbours rise on the same ``clk_core`` edge.

A ``div_sync`` pulse that agrees with the running phase changes nothing. One
that does not agree moves the phase. Divided edges up to E0 + 1 keep the old
phase, and those from E0 + 2 on follow the new one, with two rules:

* A divided pulse that would come less than 2 (``clk_half``) or 4 (``clk_q``)
  ``clk_core`` cycles after the previous one is skipped. A divided period is
  never shortened.
* No vector is taken in the frame that begins at E0 + 4. That frame is counted
  in the status packet as a resync frame. No sample is lost. Two pulses that
  move the phase less than a frame apart count one or two resync frames.

``div_sync`` must be pulsed once after power-up, with every reset asserted,
before any reset is released. Until then the divided clocks have no defined
phase.

4 Resets
========

Each clock domain has its own active-low reset port. Assertion is
asynchronous at the port and is synchronized to the domain's own clock inside.
Every reset pulse must last at least 16 ``clk_core`` cycles (14.2 ns), which is
8 ``clk_half`` or 4 ``clk_q`` cycles. That length covers the two-stage
synchronizer and one cycle of the slowest clock for every registered copy of
the reset in another domain.

While any of the three domains is in reset, ``s_axis_tready`` is low and no
vector is taken. ``s_axis_tready`` falls within 16 ``clk_core`` cycles of the
assertion of any reset port. A vector completed after a reset port is
asserted and before ``s_axis_tready`` falls may be sent or dropped.

For four frames after the synchronized ``rst_core_n`` or ``rst_half_n`` ends,
no vector is taken either, so that results still in flight cannot use the
room of later vectors. Counted from the port, four or five frames that begin
after its release take no vector. These frames count as skipped frames. The
table below gives what each reset does alone.

.. table:: Effect of each reset alone

   ============== ==================================================================
   Reset          Effect
   ============== ==================================================================
   ``rst_q_n``    Drops the partial vector and every vector in the lane FIFOs.
                  Drops the configuration packets being received, waiting and
                  executed. A packet cut during execution keeps the words written before
                  the reset acts, and a bank command that already waits for its
                  precoding boundary still applies. Clears the status counters
                  and a waiting status request. Disarms the polynomial engine
                  (section 8), drops a result set that has not applied and sets
                  the segment to 0. Clears the vector count of section 8.
                  Lanes, precoder units and egress go on with the vectors they
                  already hold.
   ``rst_half_n`` Clears each lane: sample count, history, phase accumulator,
                  active delay (2.0) and frequency word (0). Drops every vector in
                  the lane FIFOs and in the lanes, the egress FIFO and any status
                  packet in it. Clears the vector count of section 8.
                  ``m_axis_tvalid`` falls at the third ``clk_half`` edge after
                  the assertion, and a beat can be taken until then. Vectors
                  that the precoder units already hold are still sent when the
                  egress has room for them. The return link is not reset.
   ``rst_core_n`` Stops both precoder units and drops the vectors they hold.
                  Vectors in the lanes when it is asserted are sent only if the
                  egress has room for them. In all it drops at most three taken
                  vectors, consecutive in input order. Selects bank 0 and set 0
                  as active. Drops a bank command that has not applied before
                  the reset, and also one that executes while the reset is
                  asserted. The egress keeps a beat that it offers until it is
                  taken, and sends the rest of a status packet that it has
                  begun. The rest of a vector that it has begun follows after
                  the reset ends. Weight and coefficient memories keep their
                  contents.
   ============== ==================================================================

After a reset ends, the first beat offered on the ingress in the cycle that
``s_axis_tready`` rises is taken. A vector that was not complete when a reset
began is never sent in part. The egress sends whole vectors only, in the order
of their input vectors, with no vector repeated, except that ``rst_half_n``
cuts the vector or status packet being sent, and the next one starts at its
first beat.

5 Ingress
=========

5.1 Beats
---------

A beat is taken in a ``clk_q`` cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tuser[7]`` gives its kind: 0 for a
sample beat, 1 for a configuration beat. The two kinds are separate streams
that may interleave beat by beat. On a configuration beat
``s_axis_tuser[6:0]`` is ignored.

.. table:: Sample beat

   ======================== ============================================
   Field                    Meaning
   ======================== ============================================
   ``s_axis_tdata[15:0]``   I of the first sample, two's complement
   ``s_axis_tdata[31:16]``  Q of the first sample
   ``s_axis_tdata[47:32]``  I of the second sample
   ``s_axis_tdata[63:48]``  Q of the second sample
   ``s_axis_tuser[2:0]``    beam of the first sample
   ``s_axis_tuser[5:3]``    beam of the second sample
   ``s_axis_tuser[6]``      0
   ``s_axis_tkeep``         ``8'hFF``
   ``s_axis_tlast``         not used
   ======================== ============================================

5.2 Vectors
-----------

A vector is four sample beats in this order: beams 0 and 1, 2 and 3, 4 and 5,
6 and 7 (pair p carries beam 2p first and beam 2p + 1 second). The slice
stores a vector in the lane FIFOs only when its fourth beat is taken, so the
eight lanes always hold the same vectors.

A sample beat that is not the next pair in this order, or that has
``s_axis_tuser[6]`` set or ``s_axis_tkeep`` other than ``8'hFF``, is a vector
error. The partial vector is dropped, the vector error counter is incremented
once, and the slice waits for a pair-0 beat. If the offending beat is a valid
pair-0 beat, it starts the next vector. After a reset that clears the lane
FIFOs, the slice also waits for a pair-0 beat. While it waits, other sample
beats are dropped without being counted.

5.3 Taking vectors and back-pressure
------------------------------------

The lane FIFOs hold eight vectors. At the start of each frame one vector is
taken from the FIFOs if all of the following hold: the FIFOs hold a vector,
the egress has room reserved for its eight results, no domain is in reset,
and the frame is not a resync frame. A frame without a taken vector, other
than a resync frame, is counted as a skipped frame.

``s_axis_tready`` comes from a ``clk_q`` register. It is high when no domain
is in reset, the lane FIFOs have room for at least two more vectors, and the
packet buffer can take a beat. With ``m_axis_tready`` held low, the egress
stops reserving room, vectors stay in the FIFOs, and ``s_axis_tready`` falls.
No sample is lost.

The packet buffer holds 256 bytes in 64 entries of four bytes, in a ring.
Each beat of a packet fills two entries, the first beat's with the source
address and the length, so a packet of B beats takes 2B entries, 64 at most.
A packet holds its entries from its first beat until its execution has read
past them, so packets are received while earlier ones wait or execute, and
any number of packets can wait. The buffer takes a beat while twice the beats
that it holds, less the entries that execution has read (the header entry
included), come to 58 or less. The beats held are those of the packet being
received, of each waiting packet and of the executing one. When the buffer
holds no other packet and nothing executes, it takes a beat whatever the
count, except in the cycle after a last beat, so a packet alone in the buffer
always fits. A packet of more than 33 beats is a framing error, and its beats
after the 33rd are not stored.
``s_axis_tready`` is low for sample beats too while the buffer cannot take a
beat.

Execution frees the entries of a weights or coefficients command at one a
``clk_q`` cycle. Each command takes one cycle more, a status command three
(more while configuration beats arrive, section 10.2, and one when it joins a
waiting status packet), and each packet three, so a weights packet of W words
executes in W + 4 cycles and a coefficients packet of C words in 2C + 4. A
segment command also waits for a running evaluation (at most 300 ``clk_q``
cycles, section 8.3), a coefficient word waits while the engine reads, and a
bank command waits for its precoding boundary (section 9.3).

The buffer takes a stream of packets as fast as they execute. Behind a packet
of more than 28 beats, the next packet's beats are taken only as execution
reads entries, so a stream of packets of B beats, B above 28, goes no faster
than 2B beats in 4B - 56 cycles. A packet of 33 beats fills the buffer,
which then takes no beat, sample beats included, until execution has read
eight of its entries. With two units and samples offered at the full rate, a
vector is taken in every frame while configuration beats come at up to 3 a
frame on average and at most 16 beats ahead of that rate, in weights packets
of any length and in coefficients packets of up to 27 words. A coefficients
packet of 28 to 31 words that executes during an evaluation (section 8.3)
can cost a frame even at half that rate, because the engine then leaves
only one cycle in seven for coefficient writes. Coefficients packets of 1 to
26 words and weights packets of an even number of words up to 52 (28 beats
or fewer, which execute in 2B cycles while no word waits) can use all four
spare beats of each frame, with or without an evaluation.

6 Configuration packets
=======================

6.1 Framing
-----------

Configuration packets follow the data frame of the reference document
"Entwicklung eines synchronen Transceivers mit DQPSK-Modulation und Soft Shift
Keying für eine induktive Übertragung mit Erprobung in einem FPGA" (MPC
Workshop, July 2006), section 2.1 Datenrahmen: start flag, destination address,
source address, byte count of at most 255, payload, CRC-16 and stop flag. The
bit-alternating preamble of that frame is not used on a stream.

The bytes of a packet are the bytes of its configuration beats in order, with
byte j of a beat in ``s_axis_tdata[8j+7:8j]``, and only bytes whose
``s_axis_tkeep`` bit is set. Every beat but the last of a packet must have
``s_axis_tkeep = 8'hFF``; the last has ``s_axis_tkeep = 2^m - 1`` for m from
1 to 8. ``s_axis_tlast`` marks the last beat.

.. table:: Packet bytes, for a payload of N bytes

   ============= ===================================================
   Byte          Content
   ============= ===================================================
   0             start flag, ``8'h7E``
   1             destination address
   2             source address
   3             N, payload byte count, 0 to 255
   4 to N + 3    payload
   N + 4         CRC, high byte
   N + 5         CRC, low byte
   N + 6         stop flag, ``8'h7F``
   ============= ===================================================

The CRC is CRC-16/CCITT-FALSE over bytes 1 to N + 3: polynomial ``16'h1021``,
initial value ``16'hFFFF``, most significant bit first, no final inversion.
The CRC of the ASCII string "123456789" is ``16'h29B1``.

6.2 Checks
----------

Each packet is judged once, at its last beat, in this order:

1. Framing error: byte 0 is not the start flag, the packet length is not
   N + 7, the last byte is not the stop flag, or a ``s_axis_tkeep`` value
   breaks the rule above. A packet that reaches 33 beats without
   ``s_axis_tlast`` is a framing error, and the beats up to its
   ``s_axis_tlast`` are dropped with it.
2. CRC error: the CRC does not match.
3. Foreign packet: the destination is neither ``slice_address`` nor the
   broadcast address ``8'hFF``. It is dropped and not counted.

A packet that fails is dropped whole. Nothing in it takes effect. The start
flag is looked for only in the first configuration beat after an
``s_axis_tlast`` or after ``rst_q_n``, never inside a payload.

6.3 Commands
------------

A packet that passes is executed from its buffer, command by command. Each
command is an opcode byte and its operands. Multi-byte values are little
endian.

.. table:: Commands

   ====== ============== ============================== ==========================================
   Opcode Name           Operands                       Action
   ====== ============== ============================== ==========================================
   0x01   weights        addr[7:0], addr[9:8], count,   writes count 32-bit weight words from
                         count x 4 bytes                addr on, into the shadow bank
   0x02   coefficients   table, addr, count,            writes count 64-bit words from addr on,
                         count x 8 bytes                table 0 Doppler, 1 delay
   0x03   segment        segment                        selects the ephemeris segment (section 8)
   0x04   bank           control                        bit 7 swaps the banks, bits 3:0 select
                                                        the precoding set (section 9)
   0x05   status         none                           requests a status packet (section 10.2)
   ====== ============== ============================== ==========================================

Addresses increment by one for each word and wrap at the end of the memory.
Bits 7:2 of the second address byte of a weights command are ignored. A count
of 0, a weights count above 63, a coefficients count above 31, a table
other than 0 or 1, a segment above 15, bank control bits 6:4 not zero, an
unknown opcode, or a command that runs past the payload is a command error.
The command error counter is incremented, and the rest of the payload is
ignored. Commands before it have taken effect.

Commands execute one at a time in stream order. After a bank command no
later command executes until the bank change has applied (section 9.3). After
a segment command none executes until the engine has started the new
evaluation, so a status command that follows it shows the new segment and the
armed engine.

7 Lane processing
=================

Lane b processes the beam-b sample of every taken vector. Let n be the lane's
sample count since ``rst_half_n`` (0 for the first sample) and x[n] the
sample, with I and Q handled alike and separately.

7.1 History and taps
--------------------

Sample x[n] is written to history address n mod 256 before the taps of sample
n are read. The active delay tau is a 24-bit unsigned value in samples with 16
fraction bits, between 2.0 (``24'h020000``) and 250.0 (``24'hFA0000``).

.. code-block:: none

   pos  = ({n[7:0], 16'h0000} - tau) mod 2^24
   base = pos[23:16]
   mu   = pos[15:0]                   (unsigned, mu / 65536 in [0, 1))
   x0 = h[base - 1]  x1 = h[base]  x2 = h[base + 1]  x3 = h[base + 2]   (mod 256)

A tap whose sample was not written since ``rst_half_n`` reads as 0.

7.2 Farrow interpolator
-----------------------

The interpolator is a cubic Catmull-Rom spline in Farrow form. All values are
integers, and ``>>>`` is an arithmetic shift right, which rounds toward minus
infinity. No step overflows at the widths of section 7.4.

.. code-block:: none

   d1 = x2 - x0
   d2 = 2*x0 - 5*x1 + 4*x2 - x3
   d3 = x3 - x0 + 3*(x1 - x2)
   a2 = d2 + ((d3 * mu) >>> 16)
   a1 = d1 + ((a2 * mu) >>> 16)
   y  = 2*x1 + ((a1 * mu) >>> 16)      (twice the interpolated sample)

7.3 Phase rotation
------------------

The phase accumulator phi is 32 bits and is 0 after ``rst_half_n``. Sample n
is rotated by phi_n, and then phi_(n+1) = (phi_n + omega_n) mod 2^32, where
omega_n is the active frequency word for sample n.

.. code-block:: none

   k  = phi_n[31:24]
   C  = T[(k + 64) mod 256]            S = T[k]
   zi = sat14((yi*C - yq*S + 2^15) >>> 16)
   zq = sat14((yi*S + yq*C + 2^15) >>> 16)

T[k] = round(8191 sin(2 pi k / 256)), listed for k = 0 to 64 in
``rtl/sine_table.sv``; the rest follows from the symmetry of the sine. sat14
limits to -8192 and 8191. The lane output (zi, zq) is the sample of beam b
for the precoder.

7.4 Widths
----------

x is 16 bits, d1 17, d2 20, d3 19, a2 21, a1 22 and y 22 bits, all signed. The
products before rounding in section 7.3 are held in 38 bits.

8 Polynomial engine
===================

8.1 Coefficients
----------------

Each beam has 16 ephemeris segments, each with a cubic Doppler polynomial and
a cubic delay polynomial of four signed 32-bit coefficients c0 to c3. Table 0
holds the Doppler and table 1 the delay coefficients, at word address
``{beam[2:0], segment[3:0], pair}``. Pair 0 holds c0 in bits 31:0 and c1 in
bits 63:32; pair 1 holds c2 and c3.

8.2 Evaluation
--------------

The engine keeps a segment s, a block position t of 8 bits, an armed flag and
one result set (omega and tau for each beam). For each beam and table it
evaluates, with 32-bit wrap-around sums and t taken as unsigned. The delay
result is an unsigned value in samples with 24 fraction bits, so its clamp
compares unsigned numbers.

.. code-block:: none

   r3 = c3
   r2 = c2 + ((r3 * t) >>> 8)
   r1 = c1 + ((r2 * t) >>> 8)
   r0 = c0 + ((r1 * t) >>> 8)
   omega = r0 of table 0
   tau   = clamp(r0 of table 1, 2 << 24, 250 << 24) >> 8   (r0 unsigned here)

8.3 Blocks and segments
-----------------------

Taken vectors are counted from 0 since the last ``rst_q_n`` or ``rst_half_n``.
Vector v starts a block when v is a positive multiple of 256. The rules are:

1. A segment command with segment s sets the position to (s, 0), arms the
   engine and starts an evaluation. A result set that has not been applied is
   replaced.
2. At the take of a vector that starts a block, if a complete result set is
   waiting, every lane loads it and uses it from that vector on. If the engine
   is armed, the position then advances (t + 1; after t = 255 the segment
   advances by one, mod 16, and t returns to 0) and a new evaluation starts.
3. If an evaluation is still running at a block start, nothing happens at that
   block start.

An evaluation ends within 300 ``clk_q`` cycles, well inside one block of at
least 2,048 ``clk_q`` cycles. Until the first result set applies after
``rst_half_n``, each lane uses tau = 2.0 and omega = 0.

9 Precoding
===========

9.1 Weights
-----------

A weight word at address ``{set[3:0], feed[2:0], beam[2:0]}`` holds wi in
bits 13:0 and wq in bits 29:16, both signed 14-bit. Bits 15:14 and 31:30 are
stored and not used. Feeds 0 to 3 belong to unit 0 and feeds 4 to 7 to unit 1
(all to unit 0 with one unit). Each unit has two banks. One is active and is
read by the unit; the other is the shadow bank. Weight commands write the
shadow bank.

9.2 Products
------------

For each taken vector and each feed f, with the active set s of the active
bank:

.. code-block:: none

   acc_i = sum over b of (zi_b * wi[s][f][b] - zq_b * wq[s][f][b])
   acc_q = sum over b of (zi_b * wq[s][f][b] + zq_b * wi[s][f][b])
   out_i = sat16((acc_i + 2^12) >>> 13)
   out_q = sat16((acc_q + 2^12) >>> 13)

The sums are exact in 32 bits. sat16 limits to -32768 and 32767.

9.3 Bank changes
----------------

A bank command applies at the next precoding boundary: at once if neither unit
is precoding, else when both have finished the vector that they hold. Both
units change together, so every vector is precoded with one bank and one set.
A swap exchanges active and shadow; the set field selects the active set in
either case. Weight writes that follow the bank command in the stream land in
the new shadow bank, because no later command executes until the change has
applied.

10 Egress
=========

10.1 Sample beats
-----------------

Each taken vector gives eight beats, feeds 0 to 7 in order, in the order in
which the vectors were taken.

.. table:: Egress sample beat

   ======================== ============================================
   Field                    Meaning
   ======================== ============================================
   ``m_axis_tdata[15:0]``   out_i of the feed
   ``m_axis_tdata[31:16]``  out_q of the feed
   ``m_axis_tuser[2:0]``    feed number
   ``m_axis_tuser[3]``      0
   ``m_axis_tlast``         1 on feed 7
   ======================== ============================================

``m_axis_tvalid`` stays high with the same beat until the beat is taken,
except while ``rst_half_n`` is asserted.

10.2 Status packet
------------------

A status command makes the slice send one status packet. It uses the framing
of section 6.1, four bytes a beat with byte j in ``m_axis_tdata[8j+7:8j]``,
``m_axis_tuser = 4'b1000`` on every beat and ``m_axis_tlast`` on the fifth. The
destination is the source address of the request (of the first request where
requests merge), the source is ``slice_address``, and N is 13. The payload
holds the counters below, each 16 bits, little endian, wrapping at 2^16, and
cleared by ``rst_q_n``.

.. table:: Status payload

   ====== ======================================================
   Bytes  Content
   ====== ======================================================
   0-1    CRC errors
   2-3    framing errors
   4-5    command errors
   6-7    vector errors
   8-9    skipped frames
   10-11  resync frames
   12     bit 0 active bank, bit 1 engine armed, bit 2 shadow bank
          written (from revision 1.1; 0 in 1.0), bit 3 zero,
          bits 7:4 segment
   ====== ======================================================

The counters are sampled when the request executes. A status packet is sent
between two vectors, never inside one. The packet is assembled in two
``clk_q`` cycles after the request executes, which wait while configuration
beats arrive, at most until the packet buffer is full. While it then waits for
room in the egress FIFO, no vector is taken, so at most six vectors begin on
the egress between its assembly and its first beat, whatever the rate of
``m_axis_tready``. A request merges with a status packet
until the packet's last beat has been offered on the egress, which the slice
sees up to two ``clk_q`` cycles later. A merged request gets that packet's
sample: its counters and bits are those of the first request, even where a
bank swap has applied between the two requests, so that bit 0 and bit 2 show
the banks from before the swap.

Bit 2, shadow bank written, tells chip firmware whether the bank that bit 0
shows as shadow has been written since it became shadow. The firmware reads
it before it swaps the banks.

* It is set when a weight word of a weights command is written to the shadow
  bank.
* It is cleared whenever the active bank changes: when a swap applies (not
  when the bank command executes, since ``rst_core_n`` can drop a swap that
  has not applied), and when ``rst_core_n`` makes bank 0 active while bank 1
  was active. It is also cleared by ``rst_q_n``.
* A bank command without the swap bit, a swap that ``rst_core_n`` drops
  before it applies, and ``rst_core_n`` while bank 0 is active leave it
  unchanged. A packet dropped for a CRC error, a framing error or a foreign
  destination changes nothing, and a weights command rejected as a command
  error writes nothing, so it does not set the bit.
* It is sampled with the counters. A weights command after the status
  command in the same packet is not shown in that packet.

The slice sees a change of the active bank up to one ``clk_q`` cycle after the
change, and section 12 gives the outcome where a weight word and a change
meet.

11 Return link
==============

``rl_out_data`` and ``rl_out_valid`` equal ``rl_in_data`` and
``rl_in_valid`` delayed by exactly two ``clk_half`` cycles. The two ranks have
no reset.

12 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
resource.

.. table:: Ordering rules

   =========================================== ====================================================
   Requests                                    Outcome
   =========================================== ====================================================
   weight write and bank swap                  the write lands in the bank that is shadow when it
                                               executes; a write after the bank command in the
                                               stream lands in the new shadow bank
   two bank commands in a row                  each applies at its own precoding boundary
   coefficient write and engine read           the engine's read goes first; a write to a segment
                                               that an evaluation is reading may take effect in it
                                               or in the next one, so the order is free
   segment command and block start             a command executed within one evaluation time before
                                               a block start may apply there or at the next block
                                               start, so the order is free
   status request and a waiting status packet  merged into one packet, with the counters and bits
                                               sampled for the first request
   status request and a reset                  the sample may show the state from before or after
                                               the reset's effect, so the order is free
   weight word and a change of the active      a word written in the ``clk_q`` cycle in which the
   bank (shadow bank written, section 10.2)    slice sees the change sets the bit, since it lands
                                               in the new shadow bank. A swap cannot meet a weight
                                               word, because no command executes until the swap
                                               has applied; only ``rst_core_n`` can. A word that
                                               the parser issues in the ``clk_q`` cycle in which
                                               ``rst_core_n`` changes the active bank, and that
                                               lands in the new shadow bank, may leave the bit 0
                                               if no later word follows: the bit can read 0 for a
                                               written shadow bank, never 1 for one not written
   status packet and sample vectors            the packet goes between two vectors once the egress
                                               FIFO has room for its five beats beyond the room
                                               reserved for vectors. Until then no vector is
                                               taken, so it waits behind at most six vectors
   sample beat and configuration beat          separate streams, no ordering between them
   =========================================== ====================================================

13 Throughput and latency
=========================

With two units one vector is taken every frame when the FIFOs hold one and
the egress has room: 1,125 MHz / 32 = 35.16 Msps per beam and per feed, and
17.58 Msps with one unit. The egress needs eight of the 16 ``clk_half``
cycles of a frame. For a vector that finds the lane FIFOs empty, with
``m_axis_tready`` high, the latency from its last beat to its first egress
beat is at most five frames. Each vector ahead of it in the FIFOs adds one
frame.
