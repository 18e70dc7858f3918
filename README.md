<!-- ==============================================================================
     README.md   Overview, targets and status of the prc slice
     ============================================================================== -->

# prc

`prc` is one of eight slices of a gateway baseband chip for 64 satellite
beams. It delays, interpolates and rotates eight beams to pre-compensate their
Doppler shift and path delay, and precodes them into eight feeds with an 8x8
complex weight matrix, at 35.16 Msps per beam. It is built flat in ASAP7 with
a 1,125 MHz main clock, on-block 2:1 and 4:1 dividers, 105,884 cells after
synthesis (the statement of work estimated about 50,000) and 18 SRAM macros.

Releases 1.0 and 1.1 stand (section Release). Revision 1.1 added a status
bit (shadow bank written) as a functional ECO on the routed layout of 1.0.
Revision 2.0, on main, is laid out again: 1.1's function is folded into
the RTL, and each SRAM's clock is gated by its access, which brings sign-off
power on the bench workload from 97.36 mW to 69.99 mW against a goal of at
most 80 mW (run 21). Its configuration packets now pass beside the sample
stream, with any number of packets waiting in the packet buffer, a waiting
status packet is bounded, and a status command after a segment command
shows the new segment (runs 28 and 29). Run 30 rebuilt the clock tree
with every SRAM clock gate fed at the tree's common depth, and its layout
passes sign-off and every project script. Revision 2.0 is not yet released.

![Layout of prc](runs/layout.png)

The layout picture is written by the flow after routing.

## Targets

Revision 2.0 gives the figures below in run 30 (record
`runs/30_gate_feeds.rst`): `make eco` in a clone with the flow and RTL
files of commit `0cfc167`, which took run 29's synthesis, floorplan and placement (from a clean clone of
`bdecb99`, with the same logic) and built the clock tree and every later
stage again, then `make handoff`, and sign-off on the same build at commit
`9dd0853` with `--record`. That commit adds run 30's views and documents;
its flow and RTL files are those of `0cfc167`. Sign-off ended in SIGNOFF
PASS with 28 checks passed, in 3,817 s (`lock` not applicable, since the
clone had no lock beside it). The project scripts of `make signoff` ran
one at a time on the same build, and all passed. Clock figures come from
`scripts/clock_targets.tcl` on the extracted layout of the same build.

| Target                                  | Limit               | Measured, run 30 (2.0)                  | Source                 |
|-----------------------------------------|---------------------|-----------------------------------------|------------------------|
| Power on the bench workload             | at most 80.0 mW     | 70.04 mW (run 28: 70.14; 1.1: 97.36)    | sign-off power, goals  |
| Throughput per beam, two units          | at least 35.1 Msps  | 35.156 Msps                             | sign-off bench         |
| Setup, `func` and `shift`, SS/TT/FF     | slack at least 0    | +21.6 ps worst                          | sign-off slack         |
| Hold, `func` and `shift`, SS/TT/FF      | slack at least 0    | +3.5 ps worst (FF)                      | sign-off slack         |
| Skew within each clock, func            | at most 80 ps       | 39.1 / 55.3 / 41.0 ps (core/half/q, SS) | clock_targets          |
| Skew, shift                             | at most 80 ps       | 71.0 ps (SS)                            | clock_targets          |
| Insertion delay, `clk_core`             | at most 350 ps      | 290.2 ps (SS)                           | clock_targets          |
| Insertion delay, `clk_half` and `clk_q` | at most 420 ps      | 322.1 / 296.5 ps (SS)                   | clock_targets          |
| Cross-ratio arrival difference          | at most 80 ps       | 56.4 ps worst (`clk_q` to `clk_half`, SS) | clock_targets        |
| Starting utilization                    | 52%, within 1 point | 52.58% at run 29's floorplan (run 28: 52.78%) | check_floorplan |
| SRAM clock offset ahead of launching flops | none stated      | -20.9 to +3.0 ps (FF)                   | clock_targets          |
| Hold buffers on SRAM inputs             | none stated         | 97                                      | clock_targets          |
| Hold buffers in all                     | none stated         | 1,882                                   | hold repair log        |
| Static IR drop per rail                 | at most 2%          | 1.10% VDD, 1.29% VSS (estimate)         | sign-off ir            |
| SLVT cells                              | at most 35%         | 5.5%                                    | slvt_share             |
| ECO stage                               | no whole-block route | 1 slew buffer, 2 nets routed again, 2,373 s | ECO log          |
| Routing check of the ECO database       | clean               | clean in the route check stage and in sign-off | route check, sign-off routing |
| Equivalence with the RTL                | every register      | pass                                    | sign-off equiv         |
| DRC, LVS                                | clean               | pass                                    | sign-off drc, lvs      |
| Hand-off models against flat timing     | within 8 ps an arc  | 4.26 ps worst, late and early arcs      | lib-check              |
| Line and branch coverage                | at least 90%        | 98.8% / 97.7%                           | sign-off coverage      |
| Mutants caught                          | 85% / 70%           | 100% / 100%                             | sign-off mutants       |
| Scan shift through 16 chains            | every chain         | pass, 887 to 888 flops a chain          | tests/scan_shift       |
| Control outputs known after reset       | none unknown        | pass                                    | tests/reset_x          |

Release 1.0 was measured as below. The table compares the specification's targets with run 17
(record `runs/17_clean_release.rst`): `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `b36e37b`, and on
the same build the release run `signoff run --release` at commit
`138d9bb`, which adds only that run's record. Sign-off figures come from
the release run, clock figures from `scripts/clock_targets.tcl` on the
extracted layout in the same `make signoff`. SRAM timing and power rest on typical-only models, so the
IR and power figures are estimates.

| Target                                  | Limit               | Measured, run 17                        | Source                 |
|-----------------------------------------|---------------------|-----------------------------------------|------------------------|
| Throughput per beam, two units          | at least 35.1 Msps  | 35.156 Msps                             | sign-off bench         |
| Setup, `func` and `shift`, SS/TT/FF     | slack at least 0    | +21.2 ps worst (func, SS)               | sign-off slack         |
| Hold, `func` and `shift`, SS/TT/FF      | slack at least 0    | +7.3 ps worst (FF)                      | sign-off slack         |
| Skew within each clock, func            | at most 80 ps       | 29.7 / 46.0 / 35.4 ps (core/half/q, SS) | clock_targets          |
| Skew, shift                             | at most 80 ps       | 59.2 ps (SS)                            | clock_targets          |
| Insertion delay, `clk_core`             | at most 350 ps      | 279.8 ps (SS), 70.2 ps of margin        | clock_targets          |
| Insertion delay, `clk_half` and `clk_q` | at most 420 ps      | 309.4 / 302.8 ps (SS)                   | clock_targets          |
| Cross-ratio arrival difference          | at most 80 ps       | 37.7 ps worst (SS)                      | clock_targets          |
| Cross-ratio paths                       | all timed, positive | all six groups positive at SS and FF    | runs/cross_ratio.rst   |
| Outline, width to height                | 1.6:1               | 1.6000, die 42,411 um²                  | outline_pins, sign-off |
| Starting utilization                    | 52%                 | 52.61% at the floorplan                 | outline_pins           |
| SLVT cells                              | at most 35%         | 7.0%                                    | slvt_share             |
| Static IR drop per rail                 | at most 2%          | 1.91% worst rail (estimate)             | sign-off ir            |
| Power on the bench workload             | none stated         | 97.4 mW (estimate)                      | sign-off power         |
| Cells                                   | 105,000 planned     | 105,174 synthesized with 18 macros      | sign-off size          |
| Hold buffers                            | none stated         | 1,374 (run 13: 10,958)                  | hold repair log        |
| DRC, LVS, routing                       | clean               | pass                                    | sign-off drc, lvs      |
| Line and branch coverage                | at least 90%        | 98.5% / 97.7%                           | sign-off coverage      |
| Mutants caught                          | 85% / 70%           | 100% / 100% (one proved equivalent)     | sign-off mutants       |
| Scan shift through 16 chains            | every chain         | pass, 894 to 895 flops a chain          | tests/scan_shift       |
| Control outputs known after reset       | none unknown        | pass                                    | tests/reset_x          |
| Hand-off models against flat timing     | within 8 ps an arc  | 5.1 ps worst                            | lib-check              |

Revision 1.1 (run 20, `make eco1-signoff SIGNOFF_FLAGS=--record`, record
`runs/20_eco1_ends.rst`) gives the figures below on the ECO database, where
sign-off ended in SIGNOFF PASS with 30 checks passed.

| Target                                  | Limit               | Measured, run 20 (1.1)                  | Source                 |
|-----------------------------------------|---------------------|-----------------------------------------|------------------------|
| Setup, `func` and `shift`, SS/TT/FF     | slack at least 0    | +21.3 ps worst (SS)                     | sign-off slack         |
| Hold, `func` and `shift`, SS/TT/FF      | slack at least 0    | +3.2 ps worst (FF)                      | sign-off slack         |
| Skew within each clock, func            | at most 80 ps       | 29.7 / 45.5 / 35.4 ps (core/half/q, SS) | clock_targets          |
| Insertion delay, `clk_core`             | at most 350 ps      | 280.7 ps (SS)                           | clock_targets          |
| Cells moved, ECO                        | 0                   | 0                                       | sign-off frozen        |
| Nets routed again, ECO                  | at most 1,000       | 389                                     | sign-off frozen        |
| Cells added and removed, ECO            | recorded            | 123 added, 30 removed                   | sign-off frozen        |
| ECO stage run time                      | none stated         | 4,874 s (`make eco1`)                   | ECO log                |
| Equivalence with the patched RTL        | every register      | pass, every register                    | sign-off equiv         |
| DRC, LVS, routing                       | clean               | pass                                    | sign-off drc, lvs, routing |
| Mutants of the patched RTL              | 85% / 70%           | 100% / 100% (one proved equivalent)     | sign-off mutants       |
| Scan shift through 16 chains            | every chain         | pass, 894 to 895 flops a chain          | tests/scan_shift       |
| Hand-off models against flat timing     | within 8 ps an arc  | 5.07 ps worst, late and early arcs      | model-check            |

The static drop maps of the run are `runs/ir_map_vss.png` and
`runs/ir_map_vdd.png`, drawn by `scripts/ir_map.py` from the sign-off
voltage reports.

## Documents

The design is described in four documents under `doc/`:

* PRC precoder slice: specification (architecture, floorplan, budgets and sign-off)
* PRC precoder slice: interface (ports, packets, registers and arithmetic)
* PRC precoder slice: integration notes (pins, budgets, power and hand-off views)
* PRC precoder slice: design review (findings and their fixes)

## Tools

The project needs the installed tools below.

| Tool                  | Use                            | Version installed |
|-----------------------|--------------------------------|-------------------|
| `signoff`             | the project's sign-off         | installed         |
| OpenROAD-flow-scripts | layout flow and ASAP7 platform | installed         |
| Yosys                 | synthesis                      | 0.69              |
| OpenROAD              | floorplan to routing, timing   | 26Q2              |
| Verilator             | lint and fast simulation       | 5.046             |
| Icarus Verilog        | four-state simulation          | 13.0              |
| KLayout               | GDS merge and layout picture   | 0.30.8            |

## Tests

The test command, run from the repository root, is

```
signoff run signoff/prc.toml --only lock,design,bench,coverage,mutants
```

`bash .ci/run` runs it with the unit tests, the four-state reset check, the
one-unit build, the flow through global placement with its checks, the early
sign-off and the scan shift of the placed netlist, in three lanes side by
side. `make signoff` rebuilds the block to GDS, runs the ECO stage, builds
the hand-off views and the reference synthesis that `equiv` compares with
(`make reference-synth`), and runs the whole sign-off with the project's own
scripts. It runs outside CI. `make signoff SIGNOFF_FLAGS=--record` also
renews `runs/signoff.csv`. `make handoff` builds the hand-off views alone
(integration notes, section 8).

`scripts/power_report.py` sums a sign-off run's power table by group, unit
and instance, with each SRAM's access duty (`runs/power_1.1.txt`,
`runs/power_2.0.txt`):

```
SIGNOFF_OUT=build/signoff/prc LIMITS=signoff/prc.limits.toml REPORT=power.txt \
  openroad -python -exit scripts/power_report.py
```

`make route-check` runs sign-off's routing check on the ECO database and
routes the nets of any marker again; `make eco` runs it before the views.

`make ir-flow` runs the flow's own drop analysis; without `IR_ACTIVITY` its
activity is vectorless, with each rate bounded by the frequency of its
launching clock.

A clean clone of commit `cf6692b` ran `.ci/run` with an empty HOME in
1,663 s (11 passed, 0 failed); commit `f3b4917` took 1,065 s alone.

## Status

### Revision 2.0

Revision 2.0 is laid out in run 30, whose layout passes sign-off (SIGNOFF
PASS, 28 checks passed) and every project script. Run 30 restarted from
run 29's placement, so 2.0 has not yet been built by one `make signoff`
from a clean checkout, and it is not released. ECO 1's RTL, bench and model are
folded into the sources (`8e5d3a4`). Each SRAM wrapper gates its
macro's clock by the cycle's access (specification, section 7.1), which
brought power on the bench workload from 97.36 mW (1.1) to 69.99 mW (run
21); `runs/power_1.1.txt` and `runs/power_2.0.txt` give it by group, unit
and instance. Faults at the ports were then repaired in the RTL and laid
out again in runs 28 and 29 (records `runs/24_packet_ring.rst` and
`runs/29_ring_headers.rst`), and run 30 built the clock tree again
(record `runs/30_gate_feeds.rst`):

* Configuration packets wait in a ring of 64 four-byte entries, each with its
  source and length in an entry of its own, so a packet is received while
  any number of earlier ones wait or execute, and sample beats keep flowing
  (interface specification, section 5.3, which gives the configuration rates
  that keep a vector in every frame).
* A status packet that waits for room holds back new vector takes, so it
  leaves within six vectors of its assembly at any egress rate (sections
  10.2 and 12). Before, it could wait for ever.
* A status command after a segment command in one packet shows the new
  segment and the armed engine (section 6.3).

The top-level bench checks each repair in runs that existed (packets,
status, segments). The cases of runs 28 and 29 fail on the RTL before
each (`ef16691`, `0e201b4`), and `test=packets` also sends paced streams at
the rates of section 5.3. Floorplan utilization is 52.58% (run 29), against
52.87% before the ring.

The ECO stage runs sign-off's routing check on its database (`make
route-check`, part of `make eco`) and routes the nets of each marker again,
in up to three rounds, before the views are made. In runs 29 and 30 it ran
inside `make eco` and found no marker (875 s in the check in run 30), and it stops when the
check cannot run; it has not yet met a marker, so its repair rounds are
unexercised.

Open items and known weaknesses of 2.0, with their figures:

* Registers are not clock-gated. The flow infers gates for enabled banks in
  synthesis (`CLOCK_GATE_MIN_BITS`), but in every trial on run 21's
  placement the trees missed the 80 ps skew limit (69 to 263 ps on
  `clk_half`; record `runs/21_power_gates.rst`, section 3), so the pass is
  off and its saving was not measured. Section 4 of the revision's work is
  not met.
* The SRAM clock gates clock the history SRAMs up to 20.9 ps after a flop
  that launches their inputs at FF (release 1.0: 0.3 ps), so 97 hold
  buffers sit on SRAM inputs against 2 in 1.x, and the tree stage inserts
  1,882 hold buffers in all (run 30) against 1,374.
* `scan_clk` skew is 71.0 ps at SS against 80 ps (run 30), the clock
  figure closest to its limit, and hold at FF is +3.5 ps on a scan input.
* The routing check stage has not met a marker, so its repair rounds are
  unexercised.
* The status packet's assembly waits while configuration beats arrive, at
  most until the packet buffer is full, and the bound of six vectors counts
  from its end (interface specification, section 10.2).
* A packet of 33 beats fills the packet buffer, and `s_axis_tready` stays
  low, for sample beats too, until execution has read eight of its entries.
  A stream of such packets at every spare beat skips frames (18 in 17
  packets in a probe, against 11 with run 28's RTL), so the stated rate is
  lower (interface specification, section 5.3).
* Coefficient words wait while the engine reads, so a coefficients packet
  of 28 to 31 words that executes during an evaluation can cost a frame
  below the stated rate (interface specification, section 5.3).
* The paced and spare-beat streams of `test=packets` run with the engine
  disarmed, so the bench does not measure the configuration rates during an
  evaluation. A probe outside the repository did (record
  `runs/29_ring_headers.rst`, section 6).
* The bench's status matching cannot place the end of a run of merged
  requests when several were taken in consecutive cycles: with the last
  status packet of a burst of eight queued requests suppressed in a scratch
  copy of the RTL, the bench passed.
* The parser can raise `segment_write` on the edge at which a block-start
  take starts an evaluation, and the engine restarts with the new segment
  (an order that section 12 allows). The front-end unit bench's check for a
  segment written while the engine is busy failed on it with
  `+verilator+seed+9` before its stimulus changed in run 29; seeds 1 to 40,
  100, 1234 and 99999 now pass, so the race is no longer reached by any seed
  tried.
* Floorplan utilization is 52.58%, 0.42 points inside the target.
* Release 1.x's ECO stage stops with DRT-1231 at one parser flop's SE pin
  and routes the whole block (2,983 s of detailed routing in run 22). 2.0's
  placements met no DRT-1231 in runs 21, 23 and 28, but the cause in 1.x
  was not found.
* The vectorless drop of the flow, with each rate bounded by its launching
  clock, reads 1.00% / 1.18% (VDD / VSS) on 1.1's layout; the unbounded
  figure was 10.91%. Sign-off's figure on the bench workload is the limit.
* The cell count is 105,884 against the statement of work's estimate of
  about 50,000.

### Releases 1.0 and 1.1

The block is signed off and released as version 1.0 (below), and
revision 1.1 as version 1.1 (run 20, below). Run 17's
`make signoff` from a clean checkout ended in SIGNOFF PASS with every
project script passing, its `signoff run --release` on the same build
ended in SIGNOFF PASS with nothing open, and `signoff/pending` holds no
row. The hold buffers fell from 10,958 in run 13 to 1,374, and
`clk_core`'s insertion delay keeps 70.2 ps of its limit instead of 6.6 ps
(runs 14 to 17).

Run 18 repeated release 1.0 from a clean clone of commit `d6c0284`, which
adds the min Liberty models and the early arcs of `lib-check`: SIGNOFF
PASS with 30 checks passed, the rebuilt views (max and min) equal to the
committed ones, `7_eco.odb` byte-identical to run 17's, and every project
script passing (2 h 11 min).

RTL freeze is declared at commit `73dc0ad`, the last change under `rtl/`.
The die is 260.496 x 162.810 um with its core from (2.160, 1.350) to
(258.336, 161.460) um, and synthesis gives 105,174 cells and 18 SRAM macros.
From here on, an RTL change needs a reason from a report, a review finding
or a failing test.

Run 20 repeated release 1.0 from a clean clone of commit `6fee16c`:
SIGNOFF PASS with 29 checks passed and `rebuilt` 20 of 20, `7_eco.odb`
byte-identical to runs 17 to 19, and every project script passing
(2 h 47 min, beside other runs).

Revision 1.1 (ECO 1, run 20) is signed off. In the same clone, with the
checkout moved to the ECO's commit `934c752` (make found every stage of
1.0 up to date), `make eco1` ran the ECO from the released database to
GDS in 4,874 s. Its route can leave the ECO's own wire ends within the
corner spacing of other wires, since the scratch copy holds those wires as
special wiring, and a last stage extends each such end past the other
wire's end (30 extensions, no marker left). `make eco1-signoff SIGNOFF_FLAGS=--record`
at `e9162cf` with the views of `374e741` in place ended in SIGNOFF PASS
with 30 checks passed, routing and DRC clean, and every project script
passing on the ECO database. On the same build, `signoff run
signoff/prc_eco1.toml --release` at `60f0434` (those views and the run's
figures) ended in SIGNOFF PASS with 31 checks passed and nothing open.
The ECO kept every released cell in place (`cells_moved` 0), added 123
cells, removed 30 and routed 389 nets again (goal at most 1,000).

Open items and known weaknesses:

* The cell count is about twice the statement of work's estimate, mostly in
  the eight lanes and the packet buffer, which made the die 1.19 times wider
  and taller than planned.
* The flow's own vectorless drop analysis with the bump feed reads
  10.91% on the release layout, in the parser's CRC and status XOR trees, against
  sign-off's 1.91% on the bench workload. The limit is met for the bench
  activity only, and the vectorless figure is a known risk for chip
  integration (integration notes, section 7).
* The chip reads a max and a min Liberty model for each mode and corner
  (`read_liberty -max`, `read_liberty -min`). Ports on `clk_half` and
  `clk_q` need 2:1 and 4:1 multicycles at chip level, because every arc
  refers to the clock port.
* Release 1.0's ECO stage routes the whole block again when a changed cell
  leaves a neighbour's pin without an access point (DRT-1231): 2,028 s of
  detailed routing in run 17 and 1,962 s in run 18. Its stop on router
  violations was seen to fail once, on a bad input (run 17's record,
  section 4).
* ECO 1 routes its changed nets in a scratch copy that holds every other
  wire as special wiring, and the router keeps no corner or end-of-line
  spacing against that wiring. Six rounds of the router's check on the
  spliced database do not converge (ECO route 122, 59, 50, 17, 22, 20;
  repair route 23, 20, 11, 15, 16, 30 markers in run 20). The ends stage
  clears corner spacing markers only: all 30 in run 20, all 23 of run
  19's, but an end-of-line marker (3 between two ECO nets in run 19's
  database) would stay, for sign-off's routing check to find. Holding the
  near nets as ordinary FIXED wires, against which the router keeps every
  rule, stopped the router with DRT-1231 on pins of held nets in every
  pass that was tried (run 20's record, section 2). Routing the block
  again, the last resort, would route every net against the goal of 1,000
  and was not tried.
* The ends stage appends each extension as a path of its own, 12 to 45 nm
  long on M2 or M3 (30 in run 20), that overlaps the wire's end. It reads
  the router's RECT patches from a DEF of the database, since odb's path
  iterator leaves them out.
* Nets whose wires cross a new cell are found by the cell's outline, not by
  its shapes, so the ECO route routes 15 nets again beside its own 247
  (runs 19 and 20). The repair route looks only at the cells that the
  repair placed (none extra in runs 19 and 20, 100 in run 18).
* Six leaf clock nets are routed again by ECO 1 in runs 19 and 20 (nine in
  run 18): those that gained a new flop, and others in the way of new
  cells or in markers. They are routed on M2 to M7, while the flow keeps
  clock nets on M4 to M7. The clock targets of run 20 hold (`clk_core`
  insertion 280.7 ps at SS, skew 29.7 / 45.5 / 35.4 ps).
* Two of ECO 1's four new flops join a scan link of another clock domain
  (a `clk_half` link for `active_bank_seen`, a `clk_core` link for
  `status_words[130]`), and `active_bank_seen` adds 44.9 um of scan wire.
* ECO 1's patch finder proves what it writes with yices, but it looks for
  changes with rare values only in registers whose reference cone reads a
  new register; a change elsewhere that random simulation misses would
  show only in sign-off's equivalence check. Its proofs run one after
  another and take most of its 15 min.
* Run 20 is one clone, not one release commit: release 1.0 was built at
  `6fee16c`, and the checkout was then moved to the ECO's commits
  (`045dd7f`, `934c752`), which change no input of release 1.0's stages
  (make found them up to date); the ECO's sign-off ran at `e9162cf` with
  the views of `374e741` in place, and the release run at `60f0434`.
* The hold slack of 1.1 is +3.2 ps at FF, against +7.3 ps in 1.0: the
  repair leaves the ECO's own paths with its 3 ps margin.
* The bench never toggles `scan_clk`. It checks that the block stands still
  on a still `scan_clk` in scan mode, not that it runs on it. Shift itself
  is simulated on the routed netlist by `tests/scan_shift`.

## Revisions

| Revision | Change                                                              | Commit    | Run | Verdict |
|----------|---------------------------------------------------------------------|-----------|-----|---------|
| 1.0      | first release                                                       | `138d9bb` | 17, repeated in 18 to 22 | SIGNOFF PASS, released |
| 1.1      | status byte 12 bit 2, shadow bank written, as functional ECO 1; min Liberty models beside the max ones (also rebuilt for 1.0) | `60f0434` (ECO flow `934c752`, views `374e741`) | 20 (tried in 18 and 19), rebuilt in 22 | SIGNOFF PASS, `--release` with nothing open; released |
| 2.0      | ECO 1 folded into the RTL; SRAM clocks gated by their access (97.36 to 69.99 mW); register clock gating in the flow, off; vectorless flow IR bounded; input port buffers beside their pins; packet ring, bounded status packet and status after a segment command; routing check stage; packets waiting in the ring without a queue; SRAM clock gates fed at the tree's common depth | main | 21, 23, 28, 29, 30 | run 30: SIGNOFF PASS, 28 passed, figures recorded, every project script passed; not built from a clean checkout in one run; not released |

## Release

Releases 1.0 and 1.1 stay buildable from their release commits. Each is
rebuilt from a clean checkout of its commit, in a folder with no lock
folder beside it: sign-off compares a checkout with the lock beside it,
which now holds revision 2.0's limits (with the `power_mw` goal of at most
80 mW) and ECO 1's bench, so a rebuild beside it fails `lock` and the power
goal, and 1.0's RTL lacks the status bit that today's bench checks.

| Release | Commit    | Rebuild from a clean checkout                                    | Judged against | Last rebuilt |
|---------|-----------|------------------------------------------------------------------|----------------|--------------|
| 1.0     | `138d9bb` | `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/prc.toml --release` | the limits at that commit (`signoff/prc.limits.toml`, no power goal) and its bench (`tb/prc_tb.sv`, without the status bit) | run 22 (at `60f0434`, whose 1.0 stages are 1.0's): SIGNOFF PASS, 29 passed, `7_eco.odb` byte-identical to run 17's |
| 1.1     | `60f0434` | `make signoff`, `make eco1`, `make eco1-views`, then `signoff run signoff/prc_eco1.toml --release` | the same limits, and the bench with ECO 1's bench patch (`eco/eco1/bench.patch`) applied | run 22, from one checkout, 18,808 s: SIGNOFF PASS, 30 passed, nothing open; `8_eco1.odb` byte-identical to run 20's |

ECO 1's patches and scripts stay in the tree as they were at `60f0434`,
where they run: `eco/eco1` (RTL and bench patches, design file),
`flow/eco1.mk` and `flow/eco1/` (the `eco1` make targets and their scripts)
and `signoff/prc_eco1.toml`. The Makefile does not include `flow/eco1.mk`,
and CI runs none of them; 1.1 is rebuilt from a checkout of `60f0434`,
which also holds ECO 1's views (`views/eco1`).

Version 1.0 of the slice is summarized below.

| Item               | Value                                                                  |
|--------------------|------------------------------------------------------------------------|
| Version            | 1.0                                                                    |
| Commit             | `138d9bb` (the design and flow of `b36e37b` with run 17's record)       |
| Run                | 17, record `runs/17_clean_release.rst`                        |
| Build              | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `b36e37b`, 2 h 14 min |
| Sign-off           | `signoff run signoff/prc.toml --release`: SIGNOFF PASS, 30 passed, nothing open |
| Project scripts    | all passed in the same `make signoff`                                  |
| Hand-off           | `make handoff`: GDS, LEF, max and min Liberty and SDC (both modes, SS/TT/FF), netlist, SPEF, pin order, cross-ratio report |

Run 17's `make signoff` built the block from an empty build folder,
ran the ECO stage and the hand-off, and ended in SIGNOFF PASS with every
project script passing; its record became `runs/signoff.csv` at `138d9bb`.
`make handoff` then ran on the same build, with nothing to remake, and
`signoff run --release` followed on its own, because `--release` and
`--record` cannot share a run. The run's databases from the hold stage to
`7_eco.odb` are byte-identical to those of run 16, the earlier sign-off in
the working build, and its views to the committed ones.

Known weaknesses of the release, with their figures:

* Hold at FF is +7.3 ps and setup at SS +21.2 ps, at 888.9 ps.
* The return-link inputs take 357 hold buffers, from their 0 ps minimum
  input delay at the mean `clk_half` arrival.
* Skew within `scan_clk` in shift is 59.2 ps at SS against 80 ps.
* The static drop of 1.91% (VSS) holds for the bench activity. The flow's
  vectorless analysis reads 10.91% (integration notes, section 7).
* SRAM timing, power and drop rest on typical-only models and are
  estimates.
* Read alone, the max Liberty models' early clock-to-output is up to
  48.1 ps later than flat timing (`scan_out` in shift at SS). The min
  models beside them are never later, and at most 2.9 ps earlier
  (integration notes, section 8).
* The cell count is 105,174 against the statement of work's estimate of
  about 50,000.
* On DRT-1231 the ECO stage routes the whole block again, 2,028 s of
  detailed routing in run 17, where a local repair would do.

Version 1.1 of the slice is summarized below.

| Item               | Value                                                                  |
|--------------------|------------------------------------------------------------------------|
| Version            | 1.1 (functional ECO 1 on version 1.0's routed database)                |
| Commit             | `60f0434` (the release run's checkout), with run 20's record after it   |
| Run                | 20, record `runs/20_eco1_ends.rst`                                      |
| Build              | in one clone: `make signoff SIGNOFF_FLAGS=--record` at `6fee16c` (1.0, SIGNOFF PASS, 2 h 47 min), then `make eco1` at `934c752` (4,874 s), `make eco1-views` (1,725 s) and `make eco1-signoff SIGNOFF_FLAGS=--record` at `e9162cf` (SIGNOFF PASS, 30 passed) |
| Sign-off           | `signoff run signoff/prc_eco1.toml --release` at `60f0434`: SIGNOFF PASS, 31 passed, nothing open |
| Project scripts    | all passed on the ECO database in the same `make eco1-signoff`          |
| Hand-off           | `make eco1-handoff` at `60f0434`; the models and constraints are in `views/eco1` at that commit, LEF and pin order as 1.0 |

Known weaknesses of version 1.1 are listed under Status above, with their
figures; the chief ones are the hold slack of +3.2 ps at FF, an ECO route
that needs its ends stage to close corner spacing, and a release built in
one clone whose checkout moved between commits.
