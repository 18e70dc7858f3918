.. ==============================================================================
.. specification.rst   Architecture, floorplan and budgets of prc
.. ==============================================================================

=====================================
PRC precoder slice: specification
=====================================

1 Design
========

The slice pre-compensates eight satellite beams for Doppler shift and path
delay and precodes them into eight feeds. Samples arrive as vectors of eight
beam samples on a 64-bit AXI4-Stream. Each of eight beam lanes delays its beam
by a fractional number of samples, using its own history memory and a cubic
Farrow interpolator, and rotates the result by a phase ramp. A crossbar hands
the lane outputs to the precoder units, which multiply them by an 8x8 complex
weight matrix. The egress sends the eight feed samples on a 32-bit
AXI4-Stream. Configuration packets share the input stream and load the
weights and the ephemeris coefficients. A polynomial engine evaluates each
beam's Doppler and delay polynomials once per block of 256 vectors. A 256-bit
return-link bus from the northern neighbour passes through two ``clk_half``
register ranks to the southern neighbour.

Data flows from west to east: ingress and parser on ``clk_q``, lanes on
``clk_half``, precoder units on ``clk_core``, and egress on ``clk_half``. The
behaviour at the ports, the packet format and the arithmetic are defined in
the interface specification and are not repeated here.

The block is implemented flat, as one level named ``prc``, which is both the
top module and the sign-off configuration. Its 105,174 synthesized cells
(against the statement of work's estimate of about 50,000) and 18 macros fit
one flat run, which keeps the crossbar and every crossing between the
divided clocks in one timing graph and one clock tree. There are no hardened
partitions.

The only sizing parameter is ``NUM_UNITS``, planned at 2 and accepted at 1 or
2. The table below gives what it sets.

.. table:: Sizing by ``NUM_UNITS``

   ===================================== ============= =============
   Quantity                              2 units       1 unit
   ===================================== ============= =============
   Frame length (``clk_core`` cycles)    32            64
   Feeds per unit                        4             8
   SRAM macros per weight bank           2             4
   SRAM macros in the block              18            18
   Throughput per beam                   35.16 Msps    17.58 Msps
   ===================================== ============= =============

2 Clocks
========

2.1 Clock domains
-----------------

The three functional clocks come from the ``clk_core`` port and share one
root. They are listed below.

.. table:: Clocks

   ============ ======================= ========== ========== ============ =====================================
   Clock        Source                  Frequency  Period     Uncertainty  Drives
                                                              setup, hold
   ============ ======================= ========== ========== ============ =====================================
   ``clk_core`` port ``clk_core``       1,125 MHz  888.9 ps   27, 8 ps     precoder units, weight banks,
                                                                           crossbar capture, phase chain
   ``clk_half`` gated, every 2nd pulse  562.5 MHz  1,777.8 ps 53, 8 ps     lanes, history SRAMs, egress,
                                                                           return-link ranks
   ``clk_q``    gated, every 4th pulse  281.25 MHz 3,555.6 ps 107, 8 ps    ingress, parser, coefficient SRAMs,
                                                                           polynomial engine, lane FIFO storage
   ``scan_clk`` port ``scan_clk``       100 MHz    10 ns      100, 8 ps    every register, shift mode only
   ============ ======================= ========== ========== ============ =====================================

No setup uncertainty is specified for ``scan_clk``. The value of 100 ps is 1%
of its period, a tester clock's jitter.

2.2 Clock root
--------------

The root holds a clock mux and three branch cells, and nothing else. The
cells are listed below.

.. table:: Root cells

   ================= ================ ============================ ================================
   Instance          Wrapper          Kit cell                     Function
   ================= ================ ============================ ================================
   ``u_root_mux``    ``clock_mux``    ``AO22x2_ASAP7_75t_L``,      selects ``scan_clk`` when
                                      ``INVx2_ASAP7_75t_L``        ``scan_mode`` is 1
   ``u_core_branch`` ``clock_buffer`` ``BUFx4_ASAP7_75t_L``        ``clk_core`` branch
   ``u_half_gate``   ``clock_gate``   ``ICGx2_ASAP7_75t_L``        ``clk_half`` branch
   ``u_q_gate``      ``clock_gate``   ``ICGx2_ASAP7_75t_L``        ``clk_q`` branch
   ================= ================ ============================ ================================

No register is clocked on the root. A register there would see the clock 200
to 300 ps before every leaf that it drives and would break the skew and
arrival-difference targets. The ``clk_core`` branch has a buffer instead of a
gate because the timer passes no clock edge through a gate whose enable is a
constant. The buffer is sized for about the delay of the gate, so the three
branches start level. The root is placed at the centre of the die and is fed
from the ``clk_core`` and ``scan_clk`` pins on the south edge.

2.3 Phase chain and gate enables
--------------------------------

The phase chain sits in ``clock_reset`` on the ``clk_core`` tree. It consists
of the ``div_sync`` capture register, a counter ``phase_count`` of 64 /
``NUM_UNITS`` states, and the registered gate enables. The counter holds the
count of the ``clk_core`` edge that began the current cycle. An even count is
a ``clk_half`` edge, a multiple of four is a ``clk_q`` edge, and zero is a
frame start. The enables ``half_enable`` and ``q_enable`` are registers that
predict the count of the next edge, because the clock gate samples its enable
before the rising edge that it passes.

The constraints create ``clk_half`` and ``clk_q`` as generated clocks on the
gate outputs with the edges ``{1 2 5}`` and ``{1 2 9}`` of ``clk_core``. Both
have the high phase of ``clk_core`` (444 ps). No logic uses a falling edge.

The chain has no reset. Only ``div_sync`` loads it, so no domain reset can
move the phase. The chain also produces the qualifiers of section 6 and the
frame flags for ``clk_q`` (``q_frame_start``, ``q_frame_lost``).

2.4 Phase alignment
-------------------

The port rule for ``div_sync``, including the edge E0 + 4 at which the divided
clocks and the frame start, is given in the interface specification, section
3. Inside, ``div_sync`` is captured like any port register, and the chain is
loaded with 64 / ``NUM_UNITS`` - 3 so that the fourth edge after the sampling
edge has count 0. A pulse that moves the phase skips every divided pulse that
would come early, holds back the frame flag until the first whole frame of the
new phase, and reports that frame once to ``clk_q`` as a resync frame.

2.5 Modes
---------

The block has two modes, set by static inputs as below.

.. table:: Modes

   ========= ============== ============ =============================================
   Mode      ``scan_mode``  ``scan_en``  Clocks defined
   ========= ============== ============ =============================================
   ``func``  0              0            ``clk_core``, ``clk_half``, ``clk_q``
   ``shift`` 1              1            ``scan_clk``
   ========= ============== ============ =============================================

In shift the mux selects ``scan_clk``, and ``scan_en`` on the gates' test
enable makes every branch pass every ``scan_clk`` edge through the same trees
as in function. The timer propagates no clock through a gate whose test
enable is a constant, so the shift constraints hold ``scan_en`` at 1 on the
registers' scan enable pins and leave the port and the gates free. The
gates then pass ``scan_clk`` with their true delay. The flow's constraints
leave ``scan_en`` free as well, so that the trees are timed and repaired for
shift hold.

The SRAM clock gates of section 7.1 take ``scan_en`` as their test enable
too, so in shift every macro sees every ``scan_clk`` edge, with its select,
write, address and data inputs driven by logic whose registers are shifting.
A macro may then be written with any data. Nothing in the shift test
depends on a macro's contents: no scan chain passes through a macro, and in
shift every scan flop loads its scan input, so no read data is captured.

3 Resets
========

Each domain has its own active-low reset port (``rst_core_n``,
``rst_half_n``, ``rst_q_n``). The chip may assert it at any time. A
``reset_sync`` wrapper, two registers on the domain's own clock, turns it into
the synchronous active-high reset of the domain (``rst_core``, ``rst_half``,
``rst_q``). Every other register uses a synchronous reset, because no ASAP7
scan register has an asynchronous one.

A synchronized reset that a unit in another domain needs is registered once
into that domain. The copies are listed below.

.. table:: Registered reset copies

   ================== ============ ============= ==================================================
   Copy               Source       Register      Used by
   ================== ============ ============= ==================================================
   ``rst_core_q``     ``rst_core`` ``clk_q``     ``axis_ingress`` (no take, ``s_axis_tready`` low),
                                                 ``cfg_parser`` (drops a waiting bank request)
   ``rst_half_q``     ``rst_half`` ``clk_q``     ``axis_ingress`` (FIFO pointers, vector count)
   ``rst_core_half``  ``rst_core`` ``clk_half``  ``axis_egress`` (takes the result toggle as seen)
   ================== ============ ============= ==================================================

A store written in one domain and read in another (the lane FIFOs, the result
buffer of the egress) is cleared by the reset of either side through these
copies. The return-link ranks have no reset, so the neighbour's bus passes
through whatever this slice does.

The minimum length of a reset pulse and the effect of each reset alone are
given in the interface specification, section 4. The length is counted so
that the synchronizer and the registered copy in the slowest other domain are
both asserted for at least one cycle of their own clock. The divided domains'
synchronizers need their clocks, which run only after the first ``div_sync``.

4 Frame schedule
================

Work is scheduled in frames of 64 / ``NUM_UNITS`` ``clk_core`` cycles. With
two units a frame is 32 ``clk_core``, 16 ``clk_half`` or 8 ``clk_q`` cycles
(28.44 ns). At the start of a frame (``q_frame_start``) the ingress takes one
vector from the lane FIFOs under the conditions of the interface
specification, section 5.3. The take then starts a fixed sequence in each unit
that follows, as below.

.. table:: Sequence started by a take

   ================= ============ ====================================================================
   Unit              Clock        Step
   ================= ============ ====================================================================
   ``axis_ingress``  ``clk_q``    ``take`` high for one cycle, with ``take_index`` and
                                  ``take_block_start``
   ``beam_lane``     ``clk_half`` sees ``take`` with ``half_q_first``, reads the FIFO slot, writes the
                                  history, reads four taps, interpolates and rotates, and raises
                                  ``lane_done`` after a fixed count of at most 16 cycles, the same
                                  in every lane
   ``precoder_unit`` ``clk_core`` starts on ``lane_done`` with ``core_half_first`` and runs 8 x 8 /
                                  ``NUM_UNITS`` cycles, cycle k reading lane k mod 8 for local
                                  feed k div 8, then flips ``result_toggle``
   ``axis_egress``   ``clk_half`` reserves room for eight results at the take, writes them to its
                                  output FIFO after the toggle, and sends feeds 0 to 7 in order
   ================= ============ ====================================================================

Each step is started by the one before it and runs a fixed number of cycles of
its own clock. A phase change only skips divided pulses, never shortens one,
and withholds the take of the next frame, so it never cuts a vector in
process. Blocks of 256 are counted in taken vectors, not in frames (interface
specification, section 8.3).

With two units every unit is busy in all 32 cycles of a frame. With one unit
the lanes finish their work in the first half of each 64-cycle frame and wait.
The ingress needs four of its eight beats a frame for samples, and the rest
can carry configuration packets at the rates given in the interface
specification, section 5.3. The egress needs eight of its 16 beats, and
status packets use the rest.

5 Units
=======

Every unit is one module in its own file. The units are listed below in data
flow order, followed by the wrappers.

.. table:: Units

   ===================================== ================== ==============================================================
   Module                                Clock              Function
   ===================================== ================== ==============================================================
   ``clock_reset``                       root, ``clk_core`` clock mux and branch cells, ``div_sync`` register, phase
                                                            chain, gate enables, qualifiers, reset synchronizers and
                                                            copies
   ``axis_ingress``                      ``clk_q``          beat split, vector assembly and pair order check, lane FIFO
                                                            pointers, take decision, ``s_axis_tready`` register,
                                                            configuration beats to the parser, vector and frame counters
   ``cfg_parser``                        ``clk_q``          packet framing, CRC-16 and address check, 256-byte packet
                                                            ring buffer, command execution, bank handshake, status packet
   ``coef_store``                        ``clk_q``          two ``sram_256x64`` for the Doppler and delay coefficients,
                                                            engine read ahead of configuration writes
   ``poly_engine``                       ``clk_q``          Horner evaluation of both cubics for every beam on one
                                                            time-shared multiplier, result set applied at a block start
   ``beam_lane`` (x8)                    ``clk_half``       FIFO storage of eight vectors (on ``clk_q``), ``sram_256x32``
                                                            history, integer delay, Farrow interpolator, phase
                                                            accumulator, rotation and rounding to 14 bits on one
                                                            time-shared multiplier pipeline
   ``sine_table``                        ``clk_half``       quarter-wave sine table of 65 entries
   ``lane_xbar``                         ``clk_core``       one 8:1 lane select per unit into its operand register
   ``precoder_unit`` (x ``NUM_UNITS``)   ``clk_core``       one complex multiply-accumulate per cycle for 8 /
                                                            ``NUM_UNITS`` feeds, bank and set selection, weight writes to
                                                            the shadow bank
   ``weight_bank`` (x2 per unit)         ``clk_core``       16 sets x 8 / ``NUM_UNITS`` feeds x 8 beams of 32-bit words in
                                                            two ``sram_256x32`` (four with one unit)
   ``axis_egress``                       ``clk_half``       room reservation, result FIFO, status packet merge,
                                                            ``m_axis_*`` registers
   ``return_link``                       ``clk_half``       two register ranks from ``rl_in_*`` to ``rl_out_*``, no reset
   ``clock_mux``                         root               clock mux of kit cells
   ``clock_gate``                        root               kit clock gate with test enable
   ``clock_buffer``                      root               kit clock buffer
   ``reset_sync``                        own clock          two-stage reset synchronizer
   ``sram_256x32``                       as used            ``fakeram7_256x32`` macro
   ``sram_256x64``                       ``clk_q``          ``fakeram_256x64`` macro
   ===================================== ================== ==============================================================

6 Crossings between the clocks
==============================

Every path between ``clk_core``, ``clk_half`` and ``clk_q`` is an ordinary
synchronous path. The constraints hold no multicycle path, no false path and
no clock group among them. Because every divided edge coincides with a
``clk_core`` edge, the timer gives every crossing with ``clk_core`` at either
end one ``clk_core`` period (888.9 ps), and a crossing between ``clk_half``
and ``clk_q`` one ``clk_half`` period. Every crossing is designed to fit one
``clk_core`` period, so it carries at most a small mux or gate between its
two registers. Hold is checked at the common edge.

A fast domain acts on a signal from a slower one only in its cycle that
begins at a slow edge. Three registered qualifiers mark those cycles, as
below.

.. table:: Qualifiers

   =================== ============ ========================================================
   Qualifier           Register     High in
   =================== ============ ========================================================
   ``core_half_first`` ``clk_core`` the ``clk_core`` cycle that begins at a ``clk_half`` edge
   ``core_q_first``    ``clk_core`` the ``clk_core`` cycle that begins at a ``clk_q`` edge
   ``half_q_first``    ``clk_half`` the ``clk_half`` cycle that begins at a ``clk_q`` edge
   =================== ============ ========================================================

From fast to slow, a one-cycle pulse can fall between two slow edges. Those
crossings carry levels held until acknowledged, or toggles. The crossings are
listed below.

.. table:: Crossings

   ============== ============== ========================= ====================================================
   From           To             Scheme                    Signals
   ============== ============== ========================= ====================================================
   ``clk_q``      ``clk_half``   ``half_q_first``          ``take``, ``take_index``, ``poly_apply``,
                                                           ``omega_all``, ``tau_all``, lane FIFO storage
   ``clk_half``   ``clk_core``   ``core_half_first``       ``lane_outputs`` (crossbar), ``lane_done``
   ``clk_q``      ``clk_core``   ``core_q_first``          ``weight_write`` with its address and data
   ``clk_q``      ``clk_core``   level, four-phase         ``bank_request`` with ``bank_swap`` and ``bank_set``
   ``clk_core``   ``clk_q``      level, four-phase         ``bank_done``
   ``clk_core``   ``clk_half``   toggle, registered once   ``result_toggle`` with ``results``
   ``clk_q``      ``clk_half``   level request             ``status_toggle`` with ``status_words``
   ``clk_half``   ``clk_q``      level acknowledge         ``status_taken_toggle``
   ``clk_half``   ``clk_q``      level, registered once    ``vector_room``
   ``clk_core``   ``clk_q``      predicted one cycle ahead frame flag to ``q_frame_start``, ``q_frame_lost``
   ``clk_core``   ``clk_half``   predicted one cycle ahead ``q_enable`` to ``half_q_first``
   own domain     other domain   level                     reset copies of section 3
   ============== ============== ========================= ====================================================

7 Memories
==========

The block holds 18 single-port SRAM macros of the ASAP7 platform, each behind
a wrapper. They are listed below with the power that the IR analysis counts.

.. table:: Memories

   ============== ===== ==================== ============== ============ ======================================= ========
   Use            Count Macro                Size (um)      Clock        Accesses                                IR power
   ============== ===== ==================== ============== ============ ======================================= ========
   Coefficients   2     ``fakeram_256x64``   16.72 x 42.0   ``clk_q``    configuration writes, two reads per     0.3 mW
                                                                         beam per evaluation in each
   Lane history   8     ``fakeram7_256x32``  8.36 x 42.0    ``clk_half`` one write and six reads per vector      1.5 mW
   Weight banks   8     ``fakeram7_256x32``  8.36 x 42.0    ``clk_core`` active bank read every cycle, shadow    1.5 mW
                                                                         bank written by configuration
   ============== ===== ==================== ============== ============ ======================================= ========

7.1 Clock gates
---------------

The macros' Liberty charges the same energy on every clock edge, whether
the macro reads, writes or idles: about 3.0 mW for a weight SRAM at
``clk_core`` and 1.5 mW for a history SRAM at ``clk_half``. So from
revision 2.0 on, each wrapper (``sram_256x32``, ``sram_256x64``) clocks its
macro through an integrated clock gate, ``ICGx8DC_ASAP7_75t_L``, enabled by
the wrapper's ``select``, which is high in every cycle in which the macro is
read or written. The macro thus sees an edge only in a cycle with an access.
The gate's test enable is ``scan_en`` (section 2.5).

The function is unchanged. Read data is used only in the cycle after a read
with ``select`` high; the macro's output then holds the last read word where
it was undefined after an unselected cycle, and no logic reads it there. A
weight bank's select comes straight from a register; a history SRAM's and a
coefficient SRAM's select is logic on registers of their own clock.

On the bench workload of revision 1.1, the select is high in 70% of the
cycles of the active weight bank's first SRAM, 23% of the other bank's, in
none of the second SRAMs of either bank, which the workload leaves unused,
41% of a history SRAM's and 3% of a coefficient SRAM's (the power report
of 1.1, ``runs/power_1.1.txt``). Gated, the macros' Liberty power falls by
the idle share, about 29 mW of the 40.3 mW.

The gate stands beside the macro's clock pin in the place of release 1.x's
SRAM clock buffer and is fed one level above the nearest leaf buffer of the
macro's clock (section 10.1), as that buffer was.

Registers are not clock-gated in revision 2.0: every enabled register is a
flip-flop with a recirculating mux on a free-running clock. The flow can
infer gates for enabled banks in synthesis, but with them the trees missed
the 80 ps skew limit in every trial (run 21), so the pass is off
(``CLOCK_GATE_MIN_BITS`` = 0 in the flow's settings).

7.2 Timing
----------

Read data is valid in the cycle after the read. The platform gives a 218 ps
clock-to-output delay and a 50 ps setup on the inputs, from a typical view
only, so sign-off derates the macros by 10% and the read becomes 240 ps.

The macro power figures are estimates: 1.5 mW for a weight SRAM, 1.2 mW for a
history SRAM and 0.3 mW for a coefficient SRAM. The history SRAMs share the
weight SRAMs' master, so the limits count them at 1.5 mW, 24.6 mW in all,
2.4 mW above the 22.2 mW estimate. Sign-off's power analysis adds these
24.6 mW to the power that the macros' Liberty gives on the workload, which
was 40.3 mW in run 13, so the macro share of its figure is pessimistic.

8 Floorplan
===========

8.1 Size
--------

The die is 1.6:1, width to height, and its core is sized so that standard
cells, taps and macros fill 52% of it at the floorplan (the floorplan
stage reports 21,404 um² of instances). The area was set
after the first synthesis of the whole RTL and is fixed at RTL freeze
(section 12). That synthesis gave 105,174 cells, about twice the statement
of work's estimate of 50,000, mostly in the eight lanes and the 256-byte
packet buffer. The planned size has been 105,000 cells since then. The
derivation is below.

.. table:: Core size

   ============================== ===================================== ================
   Quantity                       Derivation                            Value
   ============================== ===================================== ================
   Coefficient macros             2 x 16.72 x 42.0 um                   1,404.5 um²
   History and weight macros      16 x 8.36 x 42.0 um                   5,617.9 um²
   Macro area                                                           7,022.4 um²
   Cells and taps at floorplan    synthesized netlist with scan flops   14,382 um²
   Core width                     4,744 sites of 0.054 um               256.176 um
   Core height                    593 rows of 0.270 um                  160.110 um
   Core area                      256.176 x 160.110 um                  41,016 um²
   Utilization                    (7,022.4 + 14,382) / 41,016           52.19%
   Die                            core with 2.16 um and 1.35 um margins 260.496 x 162.810 um
   ============================== ===================================== ================

8.2 Placement
-------------

Data flows from west to east. The return-link bus is a column on the vertical
centreline. Rank 1 is placed near the north edge and rank 2 near the south
edge, so the middle of the column is free for the crossbar wires, which cross
it on horizontal layers.

The macros sit along the north and south edges, in pairs whose pin edges face
a shared channel. The south row is placed in R0 and MY. The north row is
mirrored top to bottom (MX and R180), so that every macro's clock pin, at the
top of the macro in R0, faces the middle of the die. The rows hold, from west
to east:

* North: coefficient SRAM 0, history SRAMs 0 to 3, the bus column, the four
  weight SRAMs of unit 0.
* South: coefficient SRAM 1, history SRAMs 4 to 7, the bus column, the four
  weight SRAMs of unit 1.

Each lane's logic sits beside its history SRAM. The ingress, parser and
polynomial engine sit at the middle of the west edge. The lane output
registers and the lane selects sit just west of the bus column and the
operand registers just east of it, so the crossbar wire is the column's width
plus a few microns. Each unit's datapath sits beside its weight SRAMs, and
the egress at the middle of the east edge. The clock root sits at the centre
of the die.

Signals are routed on M1 to M7. M8 and M9 carry the power mesh. The pins are
grouped by edge as given in the integration notes: 91 on the west, 257 on the
north, 297 on the south and 39 on the east edge.

9 Timing budgets
================

The budgets below hold at SS (0.63 V, 100 C) with 5% OCV. From each period
are subtracted the fixed delay (a port delay, the derated SRAM read or the
late launch of a leaf register), the setup uncertainty of the capturing clock,
the arrival difference, the setup time and the OCV on the clock paths that the
two ends do not share. What remains is the derated delay left for
clock-to-output, logic and wire. Setup is taken from the kit's SS Liberty at
moderate slews and rounded up to 40 ps for a register and 60 ps for the gate
enable. OCV is 5% of the unshared clock path: 250 ps below the branch cells
on each side of an internal path (25 ps), or one insertion delay on a port
path (17.5 ps on ``clk_core``, 21 ps on a divided clock). Port budgets count
from the mean clock arrival at the port registers, so they carry no arrival
term.

.. table:: Timing budgets (ps)

   ========================================= ======= ===== ===== ======= ===== ===== =========
   Path                                      Period  Fixed Unc.  Arrival Setup OCV   Remainder
   ========================================= ======= ===== ===== ======= ===== ===== =========
   Lane output register to operand register  888.9   0     27    80      40    25    716.9
   Weight SRAM read to register              888.9   240   27    0       40    25    556.9
   ``div_sync`` pin to register              888.9   450   27    0       40    17.5  354.4
   Return link pin to rank 1                 1,777.8 890   53    0       40    21    773.8
   Return link rank 2 to pin                 1,777.8 890   53    0       0     21    813.8
   Phase chain register to gate enable       888.9   230   27    0       60    11.5  560.4
   ``s_axis_tready`` register to pin         3,555.6 1,600 107   0       0     21    1,827.6
   ========================================= ======= ===== ===== ======= ===== ===== =========

The crossbar path is a lane-select mux and a wire from the west half to the
east half, crossing the bus column, and it gets no multicycle relief because
each unit reads a different lane in every cycle. The weight read assumes that
each macro and the register that takes its data sit together on one clock
branch, so that their skew stays within the OCV allowance. The gate enable is
launched from a leaf about 230 ps after the gate's own clock pin and must
reach the gate at the centre of the die before the next ``clk_core`` edge.
The precoder multiply-accumulate is split into partial-product, carry and
accumulate stages, each of which must fit the 796.9 ps left of a
``clk_core`` period after uncertainty, setup and OCV.

Each input port's buffer is placed beside its pin after global placement
and drives the wire to its loads itself, so that the port sees one short
wire and the hand-off models' input arcs match flat timing (run 29: 4.47
ps worst over all arcs, against 19.9 ps in run 21 with buffers up to 139 um
away).

10 Clock tree and power grid
============================

10.1 Clock targets
------------------

The clock targets are listed below. They are measured by the project's own
script on the routed layout (section 11).

.. table:: Clock targets

   ============================================== ============ =======================================
   Target                                         Limit        Budget
   ============================================== ============ =======================================
   Skew within each clock                         80 ps
   Insertion delay, ``clk_core``                  350 ps       90 ps pin to branch output, 250 ps
                                                               branch output to leaves
   Insertion delay, ``clk_half`` and ``clk_q``    420 ps       as ``clk_core``
   Arrival difference on every cross-ratio path   80 ps        branches balanced against each other
   ============================================== ============ =======================================

Each SRAM's clock gate (section 7.1) is held off the tree while it is
built and then fed one level above the nearest leaf buffer of its clock,
beside the macro's clock pin. The gate is slower than release 1.x's
``BUFx12f`` SRAM clock buffer (45.7 against 31.3 ps at FF at lane 1's
history SRAM, runs 21 and 22), so the history SRAMs are clocked up to 26 ps
after a flop that launches their inputs, and their inputs' 50 ps hold
takes 81 hold buffers against 2 in 1.x (run 21). The clock target report
gives each macro's offset ahead of the flops that launch its inputs, and
the number of hold buffers on SRAM inputs.

The trees are built for the three branch nets from the root at the centre,
and are balanced against each other because each branch's own tree sets its
insertion delay. The port buffer, the root mux, the branch cells and the
tree buffers are SLVT cells. With LVT cells there, ``clk_core`` kept only
6.6 ps of its insertion limit in run 13, and the root mux alone took 60 ps.
The centre placement and the mirrored north row keep the longest path from
the root to a clock pin near half the die height. If placement shows that the ``clk_core`` budget cannot
hold, the weight SRAMs of unit 0 move closer to the centre.

10.2 Power grid
---------------

M8 and M9 carry the mesh, joined to the M1 and M2 rails through straps on the
lower layers. The macros' M4 supply pins are reached by straps over them. The
grid is fed from the chip's bump array, assumed at a pitch of 50 um for each
rail with VDD and VSS interleaved and a 16 um pad at each bump. The source
points of the IR analysis are the M9 straps under each pad, as fixed under
DR-11 of the design review. Feeding every strap end is not used, because it
hides the drop.

The grid was sized for the 24.6 mW of macro power of section 7 and an
estimate of 10 to 15 mW of logic, 1.2 to 1.4 W/mm² over the core of
28,697 um², and about 3 W/mm² over each weight-SRAM cluster, which holds
6 mW of macros and a unit datapath. On the bench workload of run 13 the
logic drew about 31 mW and sign-off counted 96.3 mW in all (3.4 W/mm²), and
the drop stayed within its limit. The static drop
must stay within 2% of the supply on each rail.

11 Sign-off
===========

Sign-off uses the installed ``signoff`` command with the configuration of
level ``prc``, which includes the locked limits. It covers two modes, each
with its own constraints, at the kit's corners listed below.

.. table:: Sign-off corners

   ====== ======== =========== ==============================================================
   Corner Supply   Temperature Used for
   ====== ======== =========== ==============================================================
   SS     0.63 V   100 C       setup and hold in ``func`` and ``shift``, 5% OCV, macros 10%
   TT     0.70 V   25 C        power and static IR drop in ``func`` on the bench workload
   FF     0.77 V   0 C         setup and hold in ``func`` and ``shift``, 5% OCV, macros 10%
   ====== ======== =========== ==============================================================

The project's own scripts measure what the command does not. They are listed
below. ``make signoff`` runs the clock scripts and the hand-off checks
before the command and the others after it.

.. table:: Project scripts

   ================================ ==================================================================
   Script                           Measures
   ================================ ==================================================================
   ``scripts/clock_targets.tcl``    skew, insertion delay and cross-ratio arrival difference, after
                                    clock tree synthesis and on the routed layout
   ``scripts/cross_ratio.tcl``      cross-ratio report: every path group among the three functional
                                    clocks with its worst setup and hold slack at SS and FF
   ``scripts/check_floorplan.tcl``  outline and utilization, keep-outs, pin sides and order, macro
                                    orientation, scan chains and routing layers of the placed design
   ``scripts/slvt_share.tcl``       share of SLVT cells, at most 35%
   ``scripts/outline_pins.tcl``     outline, utilization, pin rules and the committed pin order at
                                    the floorplan
   ``flow/handoff/model_check.tcl`` every arc of each Liberty model against flat timing of the
                                    netlist and SPEF at its corner
   ``flow/handoff/sdc_check.tcl``   every port slack of each hand-off SDC against the project's
                                    constraints
   ``tests/scan_shift/run.sh``      shift simulation of a pattern through all 16 chains
   ``tests/reset_x/run.sh``         four-state simulation (Icarus) in which no control output is
                                    unknown after reset
   ================================ ==================================================================

Four more scripts are analyses that the closure work used, and do not
judge. ``scripts/hold_classes.tcl`` sorts a run's hold buffers by the class
of the endpoint they serve, ``scripts/parasitic_gap.tcl`` compares the
flow's parasitic estimate with extraction endpoint by endpoint, and
``scripts/sram_timing.tcl`` gives the SRAM pins' setup and hold and their
clock arrival against the launching flops. ``scripts/ir_flow.tcl`` (``make
ir-flow``) runs the flow's own static drop analysis with a chosen feed and
activity.

The bench prints ``FIGURE msps_per_beam`` from its sustained workload,
measured on the egress as samples per feed per microsecond of simulated time.

12 RTL freeze
=============

The RTL is frozen at commit ``73dc0ad``, the last change under ``rtl/``
(carry-save accumulate in the precoder units). The outline and size at
freeze are given below.

.. table:: Frozen outline and size

   ============================ ===========================================
   Quantity                     Value
   ============================ ===========================================
   Die                          260.496 x 162.810 um, 1.6:1
   Core                         (2.160, 1.350) to (258.336, 161.460) um
   Synthesized cells            105,174 with 18 SRAM macros
   Synthesized area             20,217 um², macros included
   Utilization at floorplan     52.19%
   ============================ ===========================================

After freeze, an RTL change needs a reason from a report, a review finding
or a failing test, and the change and its reason are recorded with it.
