.. ==============================================================================
.. integration.rst   Chip integration notes for the prc slice
.. ==============================================================================

=====================================
PRC precoder slice: integration notes
=====================================

1 Placement in the chip
=======================

The chip holds eight ``prc`` slices, stacked from north to south. Each slice
receives the ingress stream on its west edge and sends the egress stream from
its east edge. The return-link bus enters each slice on the north edge and
leaves it on the south edge, so neighbouring slices connect by abutment. The
outline is 1.6:1, width to height. Its size is fixed at RTL freeze and is
given by the LEF, which the flow writes (section 8).

2 Pins
======

2.1 Edges
---------

Every pin belongs to one edge, as below.

.. table:: Pins by edge

   ====== ===== ==================================================
   Edge   Pins  Groups
   ====== ===== ==================================================
   West   91    ingress stream, ``slice_address``
   North  257   return link in
   South  297   clock, reset and test pins, return link out
   East   39    egress stream
   Total  684
   ====== ===== ==================================================

Pins are listed below in their order along each edge. West and east pins are
counted from north to south and north and south pins from west to east. The
ingress and egress groups are centred on their edges.

2.2 West edge
-------------

The west edge holds the ingress stream and the slice address.

.. table:: West edge, north to south

   ========= ======================================== ====
   Position  Port                                     Pins
   ========= ======================================== ====
   1         ``s_axis_tvalid``                        1
   2         ``s_axis_tready``                        1
   3         ``s_axis_tlast``                         1
   4 to 11   ``s_axis_tuser[7:0]``, bit 0 first       8
   12 to 19  ``s_axis_tkeep[7:0]``, bit 0 first       8
   20 to 83  ``s_axis_tdata[63:0]``, bit 0 first      64
   84 to 91  ``slice_address[7:0]``, bit 0 first      8
   ========= ======================================== ====

2.3 North edge
--------------

The north edge holds the return-link input.

.. table:: North edge, west to east

   ========= ============================================ ====
   Position  Port                                         Pins
   ========= ============================================ ====
   1 to 256  ``rl_in_data[0]`` to ``rl_in_data[255]``     256
   257       ``rl_in_valid``                              1
   ========= ============================================ ====

2.4 South edge
--------------

The south edge holds the clock, reset and test pins west of the bus, and the
return-link output. Two free tracks separate ``div_sync``, ``scan_clk`` and
``clk_core``, and three separate ``clk_core`` from ``rl_out_data[0]``.

.. table:: South edge, west to east

   ========= ============================================================== ====
   Position  Port                                                           Pins
   ========= ============================================================== ====
   1 to 32   ``scan_in[i]`` then ``scan_out[i]``, chain 15 first to chain 0  32
   33        ``scan_en``                                                    1
   34        ``scan_mode``                                                  1
   35        ``rst_q_n``                                                    1
   36        ``rst_half_n``                                                 1
   37        ``rst_core_n``                                                 1
   38        ``div_sync``                                                   1
   39        ``scan_clk``                                                   1
   40        ``clk_core``                                                   1
   41 to 296 ``rl_out_data[0]`` to ``rl_out_data[255]``                     256
   297       ``rl_out_valid``                                               1
   ========= ============================================================== ====

2.5 East edge
-------------

The east edge holds the egress stream.

.. table:: East edge, north to south

   ========= ======================================== ====
   Position  Port                                     Pins
   ========= ======================================== ====
   1         ``m_axis_tvalid``                        1
   2         ``m_axis_tready``                        1
   3         ``m_axis_tlast``                         1
   4 to 7    ``m_axis_tuser[3:0]``, bit 0 first       4
   8 to 39   ``m_axis_tdata[31:0]``, bit 0 first      32
   ========= ======================================== ====

2.6 Return link
---------------

The return-link pins keep the neighbour's bit order, with bit 0 westmost and
the valid pin east of bit 255. They are centred on the vertical centreline of
the slice. The pin of ``rl_out_data[i]`` has the same x as the pin of
``rl_in_data[i]``, and ``rl_out_valid`` the same x as ``rl_in_valid``, so the
south pins of one slice meet the north pins of the next slice without a
jog. Inside, the bus passes through exactly two ``clk_half`` register ranks
that have no reset. It therefore needs ``clk_core`` running and ``div_sync``
pulsed, but it passes through while the slice is in reset.

2.7 Pin order file
------------------

The pin order is handed over as ``views/prc_pins.csv``, a comma-separated
file with one row for each of the 684 signal pins. It is written from the
routed layout by ``make pin-order``, which places a new copy in
``build/prc/handoff/prc_pins.csv``. The file holds no date or path, so a copy
rebuilt from the same layout must be identical to the committed one. Its
first line is a comment that names the target, the second line holds the
column names, and the rows follow by edge (west, north, south, east) and by
order along the edge. The outline and pin check of the sign-off run holds the
floorplan to the committed file. Every pin of the layout must be listed, with
the same direction, edge, layer and order, and its centre must lie within
1 nm of the listed position. A pin listed but absent from the layout also
fails the check.

The columns of the file are listed below.

.. table:: Columns of the pin order file

   ============= ================================================================
   Column        Content
   ============= ================================================================
   ``pin``       port name, with the bit index in brackets (``rl_in_data[7]``)
   ``direction`` ``input`` or ``output``
   ``edge``      ``west``, ``north``, ``south`` or ``east``
   ``layer``     pin layer, M4 on the west and east edges, M5 on the others
   ``x_um``      x of the pin centre from the die origin (um)
   ``y_um``      y of the pin centre from the die origin (um)
   ``order``     place along the edge from 0, west to east on the north and
                 south edges and south to north on the west and east edges
   ============= ================================================================

Note that ``order`` counts the west and east edges from south to north, the
direction of increasing y, while the tables of sections 2.2 and 2.5 count
them from north to south.

3 Clocks and phase alignment
============================

``clk_core`` is the only functional clock input. ``clk_half`` and ``clk_q``
are made inside the slice by clock gates on the ``clk_core`` tree, and each
keeps the ``clk_core`` high phase (444 ps). Every port on a divided clock is
timed against that clock as it appears at the boundary.

The phase is set by ``div_sync``, which is sampled by ``clk_core``. Let E0 be
the ``clk_core`` rising edge at which it is sampled high. ``clk_half`` and
``clk_q`` then rise together at edge E0 + 4, and after it ``clk_half`` rises
on every second and ``clk_q`` on every fourth ``clk_core`` edge. The same
``div_sync`` must reach every slice in the same ``clk_core`` cycle, so that
the divided clocks of neighbours rise on the same ``clk_core`` edge and the
return link between them stays on one ``clk_half`` edge. It must be pulsed
once after power-up, with every reset asserted, before any reset is
released, because the divided clocks have no defined phase until then. The
rules for a later pulse are given in the interface specification, section 3.

``scan_clk`` reaches the same root mux, branch cells and trees as
``clk_core`` when ``scan_mode`` is 1. ``scan_mode`` must be static while
either clock runs.

4 Port budgets and boundary conditions
======================================

The port delays that the slice meets are listed below. They count from the
mean clock arrival at the port registers, and the chip must meet the
remainder of each period outside the slice.

.. table:: Port budgets

   ============================================== ====================== ================================== ============================
   Ports                                          Clock at the boundary  Input delay (min, max)             Output delay
   ============================================== ====================== ================================== ============================
   ``s_axis_*``, ``slice_address``                ``clk_q``              100 ps, 1,600 ps                   1,600 ps (``s_axis_tready``)
   ``m_axis_*``                                   ``clk_half``           0 ps, 710 ps (``m_axis_tready``)   710 ps
   ``rl_in_*``                                    ``clk_half``           0 ps, 890 ps
   ``rl_out_*``                                   ``clk_half``                                              890 ps
   ``div_sync``                                   ``clk_core``           0 ps, 450 ps
   ``rst_core_n``, ``rst_half_n``, ``rst_q_n``    asynchronous           synchronized inside
   ``scan_in``, ``scan_en``, ``scan_out``         ``scan_clk``           shift constraints                  shift constraints
   ``scan_mode``                                  static
   ============================================== ====================== ================================== ============================

In the ``shift`` mode every port is timed against ``scan_clk`` at a 10 ns
period. The tester drives every input from 1.0 ns to 4.0 ns after its clock
edge and samples every output 4.0 ns before the next edge, with no hold
requirement beyond 0 ns. The resets stay asynchronous in both modes, and the
wire from each reset port to its synchronizer is bounded to one period of
the synchronizer's clock in ``func`` and to one tester period in ``shift``.

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with a 5 fF load, which is a neighbour's port buffer over a short abutment
wire. A longer wire or a heavier load on the chip must be buffered outside
the slice.

5 Reset sequencing
==================

The three reset ports are active low and may be asserted at any time, in any
combination. Each is synchronized inside by two stages on its own clock.
Every reset pulse must last at least 16 ``clk_core`` cycles (14.2 ns), which
is 8 ``clk_half`` or 4 ``clk_q`` cycles. After power-up they must be
released in this order:

1. Run ``clk_core`` with all three resets asserted.
2. Pulse ``div_sync`` high for one ``clk_core`` cycle. Let E0 be the edge at
   which it is sampled high.
3. Keep every reset asserted for at least its minimum length after edge
   E0 + 4, at which the divided clocks start.
4. Release the resets, in any order.

``s_axis_tready`` stays low until all three domains are out of reset. The
effect of each reset alone is given in the interface specification,
section 4.

6 Scan
======

The slice has 16 scan chains of 894 or 895 flops, 14,311 in all. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_out[i]`` is held low
while ``scan_en`` is 0. Every scan flop is an ``SDFHx1`` or wider, whose
only output is inverted, so a chain inverts at every stage. The chains are
stitched by the layout flow and read from the final netlist of the
hand-off.

Each chain lies in one clock domain, but for two. The flow puts the
``clk_half``, ``clk_q`` and ``clk_core`` flops one after another and cuts
them into equal lengths, so that chain 8 runs from ``clk_half`` into
``clk_q`` flops and chain 4 from ``clk_q`` into ``clk_core`` flops. Inside a
domain a chain takes the flops of one leaf net of the clock tree at a time.
In shift every domain is clocked by ``scan_clk`` through the same trees, and
the hold of each link, the two crossings included, is signed off in the
``shift`` mode. No chain ends on the first stage of a reset synchronizer.

Shift uses ``scan_clk`` at up to 100 MHz with ``scan_mode`` and ``scan_en``
both at 1. ``scan_mode`` must be static while ``scan_clk`` or ``clk_core``
runs, since it switches the clock root. Only the shift mode is timed and
signed off. Capture, with ``scan_en`` at 0, is not timed in this slice.

7 Power
=======

The slice has one VDD and one VSS rail, carried on M8 and M9. The IR-drop
analysis assumes that the chip's bump array lies over the slice with a pitch
of 50 um for each rail, VDD and VSS interleaved, and a 16 um pad at each
bump. The grid is fed at the M9 straps under each pad's footprint. The chip
must provide bumps at least this dense over every slice.

The limit of 2% static drop per rail belongs to the slice grid alone,
measured from those pads. The drop of the package, the bumps and any chip
grid above the pads adds to it and must be budgeted by the chip. The slice is
one flat level, so no share of its 2% goes to a lower level.

The limit is met for the activity of the bench's sustained workload, which is
the activity that sign-off uses. The table below compares sign-off's figures
for the release layout (runs 16 and 17, byte-identical) with the flow's own
grid analysis of the same layout (``make ir-flow``). Every analysis runs at TT and 0.7 V and adds the
estimated SRAM power of the specification, section 7, to the macros' own.
The power figures rest on typical-only SRAM models and are estimates.

.. table:: Static drop per rail by feed and activity, runs 16 and 17

   ========= ============== ========== ========== ======== ======== ======================================================
   Analysis  Feed           Activity   Power (mW) VDD drop VSS drop Worst nodes
   ========= ============== ========== ========== ======== ======== ======================================================
   Sign-off  bump pads      bench      97.4       1.63%    1.91%    weight SRAMs of bank 1 in units 0 and 1
   Flow      bump pads      bench      97.2       1.54%    1.78%    weight SRAMs of bank 1, at (236, 140) and (236, 22) um
   Flow      bump pads      vectorless 183.7      10.91%   10.41%   parser CRC and status XOR trees, at (162, 85) um
   ========= ============== ========== ========== ======== ======== ======================================================

The bench's activity annotates 99.6% of the signal pins. Without it, the
toggle rates are propagated from the inputs, and an XOR gate's output takes
the sum of its inputs' rates. The outputs of the configuration parser's CRC
and status-packet XOR trees then switch about 1.6 x 10^11 times a second,
against 6.9 x 10^7 in the bench (run 13's layout), and the 411 cells within
5 um of the worst VDD node draw 12.3 mW. These cells lie east of the bus
column, between x 140 and 180 um and y 80 and 100 um, where almost every
node over 2% is found. On run 13's layout, feeding every M9 strap in place
of the bumps lowered the vectorless drop only from 11.39% to 10.67%, because
the drop arises in the rails and lower straps under the cluster rather than
in the mesh.

The vectorless drop with the bump feed is over the 2% limit. It is a known
risk for chip integration, since a vectorless analysis at chip level will
report the same region. The sign-off figure, taken with the bench's
activity, stands.

8 Hand-off views
================

The views below are built by ``make handoff`` from the database of the ECO
stage, which is the one that sign-off judges, into ``build/prc/handoff/``.
Each view also has a target of its own. The LEF, the Liberty files, the
constraints and the pin order are committed under ``views/`` from the
release run, and sign-off holds each committed copy to the one just built.
The GDS, the netlist and the SPEF are not committed.

.. table:: Hand-off views

   ========== ================= ===================================== =====================================================
   View       Target            File                                  Content
   ========== ================= ===================================== =====================================================
   GDS        ``handoff-gds``   ``prc.gds``                           routed layout with the SRAMs' GDS merged
   LEF        ``lef``           ``prc.lef``                           outline, pins, obstructions on M1 to M7 and the M8
                                                                      straps, supply pins on the M9 straps
   Liberty    ``lib``           ``prc_MODE_CORNER.lib``               max timing model for ``func`` and ``shift`` at SS,
                                                                      TT, FF
                                ``prc_MODE_CORNER_min.lib``           min timing model of the same mode and corner
   Netlist    ``netlist``       ``prc.v``                             final netlist with the scan chains as routed
   SPEF       ``spef``          ``prc.spef``                          extraction of the routed layout (platform rules)
   SDC        ``sdc``           ``prc_MODE_CORNER.sdc``               constraints with the port delays as plain numbers
   Pin order  ``pin-order``     ``prc_pins.csv``                      section 2.7
   Report     ``handoff``       ``cross_ratio.rst``                   cross-ratio paths of the release run
   ========== ================= ===================================== =====================================================

The platform's extraction rules have one process corner, so one SPEF
serves every corner, as in sign-off. The port delays of the project's
constraints count from the mean clock arrival of the built trees, which a
helper of the sign-off tool computes. The hand-off constraints hold those
delays as numbers, one file for each mode and corner, and source nothing.
``sdc-check`` reads each file alone with the netlist and SPEF and finds
every port slack equal to that of the project's constraints.

Each mode and corner has a max and a min Liberty model, both written in one
OpenROAD session of that corner alone, from constraints without a driving
cell on the clock port. Their arcs refer to the clock port (``clk_core`` in
``func``, ``scan_clk`` in ``shift``), because the divided clocks are made
inside the slice. Ports that the slice times on ``clk_half`` or ``clk_q``
therefore need 2:1 and 4:1 multicycle constraints at chip level, with the
phase of section 3.

The chip reads both models of a corner, the max model for late analysis and
the min model for early analysis. For ``func`` at SS:

.. code-block:: tcl

   read_liberty -max prc_func_ss.lib
   read_liberty -min prc_func_ss_min.lib

OpenSTA's ``write_timing_model`` gives every clock-to-output and
input-to-output arc the late delay alone. The min model is therefore the
written model with each of these delay tables moved by the early less the
late arrival at the port, and each output transition table by the early
less the late slew. Both are taken in the same session, with no load on the
outputs, as the writer times them. The load dependence of a moved table
stays that of the late path. Setup and hold arcs are the same in both
models, because the writer already takes setup from late and hold from
early analysis. Each input has its late load in the max model and its early
load in the min model, and both models carry the range.

``lib-check`` reads the two models as the chip does and compares every arc
with flat timing of the netlist and SPEF at the same corner. Input setup and
late clock-to-output are judged on the max model, input hold and early
clock-to-output on the min model. It fails above 8 ps for any arc, or above
1 ps for the median of the late or of the early arcs. Read as the min model,
the max model fails it by 28.3 ps in ``func`` (``m_axis_tvalid``) and 48.1 ps
in ``shift`` (``scan_out[6]``) at SS, in both cases with the model later
than flat timing, which is optimistic for hold.

The table below gives ``lib-check`` on the release 1.0 layout. Each
difference is the model's slack less the flat slack, so a positive one is
optimistic, for setup on a late arc and for hold on an early arc.

.. table:: Timing models against flat timing (ps)

   ===== ====== ========== ========== ========== ========== ================
   Mode  Corner Late       Late       Early      Early      Early output,
                worst      median     worst      median     worst and most
                                                            optimistic
   ===== ====== ========== ========== ========== ========== ================
   func  SS     -4.701     0.089      +4.485     0.162      -2.867, -0.213
   func  TT     -5.074     0.085      +4.890     0.056      -2.456, -0.172
   func  FF     -4.432     0.089      +4.297     0.032      -2.693, -0.199
   shift SS     -4.700     0.089      +4.485     0.165      -2.867, -0.042
   shift TT     -5.073     0.088      +4.890     0.059      -2.457, -0.006
   shift FF     -4.432     0.092      +4.297     0.036      -2.693, -0.032
   ===== ====== ========== ========== ========== ========== ================

The worst late arc is the setup of ``s_axis_tuser[7]``, and the worst early
arc its hold, both from the lumped load of its 11.9 fF port net. Late
clock-to-output is within 2.72 ps, with the model earlier than flat timing
(``s_axis_tready``). No early arc to an output is later in the model than in
flat timing. The largest difference is 2.87 ps (``s_axis_tready``, model
earlier), which is pessimistic for hold, so chip-level hold at the slice's
outputs can be read from the min model.

9 Revision 1.1
==============

Revision 1.1 adds the shadow bank written bit to the status packet (byte 12,
bit 2, interface specification, section 10.2). Chip firmware reads it
before it swaps the weight banks: it is 1 once a weight word has been
written to the bank that is now shadow, and a swap, ``rst_q_n``, or
``rst_core_n`` with bank 1 active clears it. In revision 1.0 the bit is 0.
Nothing else on the pins changes.

The change was made as a functional ECO on the routed database of revision
1.0, so the outline, the pins, the pin order, the supply grid and every
cell of 1.0 keep their places. The LEF and the pin order of 1.1 are
therefore those of 1.0, and sign-off holds the ECO's own LEF and pin order
to the committed copies of 1.0. The ECO's routes and repair buffers move
some arrivals inside the slice, so 1.1 has timing models and constraints of
its own.

.. table:: Views of revision 1.1

   ========== ======================================= ===================================================
   View       File                                    Source
   ========== ======================================= ===================================================
   LEF        ``views/prc.lef``                       unchanged from 1.0
   Pin order  ``views/prc_pins.csv``                  unchanged from 1.0
   Liberty    ``views/eco1/prc_MODE_CORNER.lib``       max model of the ECO database (at ``60f0434``)
              ``views/eco1/prc_MODE_CORNER_min.lib``   min model of the ECO database (at ``60f0434``)
   SDC        ``views/eco1/prc_MODE_CORNER.sdc``       constraints with port delays of the ECO database (at ``60f0434``)
   GDS        ``make eco1-handoff`` at ``60f0434``     ``build/eco1/handoff/prc.gds``, not committed
   Netlist    ``make eco1-handoff`` at ``60f0434``     ``build/eco1/handoff/prc.v``, not committed
   SPEF       ``make eco1-handoff`` at ``60f0434``     ``build/eco1/handoff/prc.spef``, not committed
   ========== ======================================= ===================================================

The models of 1.1 are written and checked exactly as those of 1.0 (section
8), and the chip reads them the same way. Four new scan flops join four of
the scan chains, so chains 2, 3, 7 and 8 hold one flop more than in 1.0 and
every chain holds 894 or 895 flops. A chip that loads scan patterns must
use the 1.1 netlist.

10 Revision 2.0
===============

Revision 2.0 is the slice laid out again with revision 1.1's function in
its RTL, so the status bit of section 9 is in every 2.0 slice. For chip
integration nothing changes in the pins, the pin order or the budgets: the
outline (260.496 x 162.810 um), every pin's place and ``views/prc_pins.csv``
are those of 1.x, and the port budgets of section 4 hold as before.

What changes is inside the slice:

* Each SRAM's clock is gated by its access (specification, section 7.1).
  In shift every macro is clocked on every ``scan_clk`` edge, and nothing
  in the shift test depends on a macro's contents. The scan chains hold
  the same 14,315 flops in 16 chains of 894 to 895 flops.
* Power on the bench workload is 69.99 mW against 97.36 mW in 1.1 (run 21,
  sign-off's power at TT with the macro estimates), so the slice's share of
  the chip's supply budget falls by 27.4 mW.
* The static drop with the bump feed of section 7 is 1.09% on VDD and 1.28%
  on VSS on the bench workload (run 21), against 1.63% and 1.91% in 1.x.
* The flow's vectorless analysis now bounds every propagated toggle rate by
  the frequency of the net's fastest launching clock. On 1.1's layout it
  reads 103.47 mW and 1.00% / 1.18% (VDD / VSS) where the unbounded
  analysis of 1.0's layout read 183.7 mW and 10.91% / 10.41%; on 2.0's
  layout it reads 101.21 mW and 0.87% / 0.99% (table below). A pin under
  its bound keeps the rate that its unbounded inputs gave it, so the
  figure errs high. Sign-off's figure on the bench workload remains the
  limit.
* The timing models and constraints of 2.0 are its own (section 8 explains
  how they are written and checked), committed in ``views/`` from run 29,
  whose ``lib-check`` passed in all six cases with a worst arc difference of
  4.47 ps. The LEF and the pin order are 1.x's, byte for byte. 1.x's models
  must not be used with a 2.0 slice. Every input port's buffer now stands
  beside its pin, so each input port's pin capacitance in the models is a
  short wire and one buffer.

.. table:: Power and drop of revision 2.0 (run 21)

   ========= ============== ========== ========== ======== ======== ======================================================
   Analysis  Feed           Activity   Power (mW) VDD drop VSS drop Worst nodes
   ========= ============== ========== ========== ======== ======== ======================================================
   Sign-off  bump pads      bench      69.99      1.09%    1.28%    at (235.8, 140.3) and (235.8, 22.2) um
   Flow      bump pads      vectorless 101.21     0.87%    0.99%    rates bounded by the launching clock (41,870 of
                            (bounded)                               105,144 output pins capped), at (41.4, 140.3) and
                                                                    (235.8, 22.2) um
   ========= ============== ========== ========== ======== ======== ======================================================
