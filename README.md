<!-- ==============================================================================
     README.md   Overview, targets and status of the prc slice
     ============================================================================== -->

# prc

`prc` is one of eight slices of a gateway baseband chip for 64 satellite
beams. It delays, interpolates and rotates eight beams to pre-compensate their
Doppler shift and path delay, and precodes them into eight feeds with an 8x8
complex weight matrix, at 35.16 Msps per beam. It is built flat in ASAP7 with
a 1,125 MHz main clock, on-block 2:1 and 4:1 dividers, about 50,000 cells and
18 SRAM macros.

![Layout of prc](runs/layout.png)

The layout picture is written by the flow after routing.

## Targets

The table below compares the specification's targets with run 11, the first
`make signoff` from a clean checkout (commit `2392764`, record
`runs/11_first_make_signoff.rst`). Sign-off figures come from its
`signoff run`, clock figures from `scripts/clock_targets.tcl` on its
extracted layout. SRAM timing and power rest on typical-only models, so the
IR and power figures are estimates.

| Target                                     | Limit                  | Measured, run 11                           | Source                  |
|--------------------------------------------|------------------------|--------------------------------------------|-------------------------|
| Throughput per beam, two units             | at least 35.1 Msps     | 35.156 Msps                                | sign-off bench          |
| Setup, `func` and `shift`, SS/TT/FF        | slack at least 0       | +21.8 ps worst (func, SS)                  | sign-off slack          |
| Hold, `func` and `shift`, SS/TT/FF         | slack at least 0       | +0.3 ps worst (FF)                         | sign-off slack          |
| Skew within each clock, func               | at most 80 ps          | 26.5 / 55.7 / 31.2 ps (core/half/q, SS)    | clock_targets           |
| Skew, shift                                | at most 80 ps          | 64.8 ps (SS)                               | clock_targets           |
| Insertion delay, `clk_core`                | at most 350 ps         | 329.0 ps (SS)                              | clock_targets           |
| Insertion delay, `clk_half` and `clk_q`    | at most 420 ps         | 367.3 / 359.5 ps (SS)                      | clock_targets           |
| Cross-ratio arrival difference             | at most 80 ps          | 56.8 ps worst (SS)                         | clock_targets           |
| Cross-ratio paths                          | all timed, positive    | all six groups positive at SS and FF       | runs/cross_ratio.rst    |
| Outline, width to height                   | 1.6:1                  | 1.6000                                     | outline_pins            |
| Starting utilization                       | 52%                    | 52.19% at the floorplan                    | outline_pins            |
| SLVT cells                                 | at most 35%            | 5.6%                                       | slvt_share              |
| Static IR drop per rail                    | at most 2%             | 2.04% on VSS (estimate), missed            | sign-off ir             |
| Cells                                      | about 50,000 planned   | 105,174 synthesized with 18 macros         | sign-off size           |
| DRC, LVS, routing                          | clean                  | pass                                       | sign-off drc, lvs       |
| Line and branch coverage                   | at least 90%           | 98.5% / 97.5%                              | sign-off coverage       |
| Mutants caught                             | 85% / 70%              | 96.7% / 90%                                | sign-off mutants        |

The bench at commit `2a89b3a` and later catches every mutant of both draws
(30 of 30 and 20 of 20, one proved equivalent, coverage 98.5% / 97.7%), in a
`signoff run --only lock,design,bench,coverage,mutants` of that commit.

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
sign-off and the scan shift of the placed netlist. `make signoff` rebuilds
the block to GDS and runs the whole sign-off with the project's own scripts.
It takes hours and runs outside CI.

## Status

The design is not signed off. Only a `make signoff` run that ends in SIGNOFF
PASS, with the project's own scripts passing, counts as signed off.

RTL freeze is declared at commit `73dc0ad`, the last change under `rtl/`.
The die is 260.496 x 162.810 um with its core from (2.160, 1.350) to
(258.336, 161.460) um, and synthesis gives 105,174 cells and 18 SRAM macros.
From here on, an RTL change needs a reason from a report, a review finding
or a failing test.

Run 11 ended SIGNOFF FAIL on one real miss: 2.04% of static drop on VSS
between two weight SRAMs, where an SRAM clock buffer and a leaf clock
buffer end a short row in a 10 um channel. Its electrical and record
checks failed only on pending rows that the run had cleared, which are
removed. Its hold slack was +0.3 ps.

Other open items:

* The cell count is about twice the plan's estimate, mostly in the eight
  lanes and the packet buffer, which made the die 1.19 times wider and taller.
* Hold repair inserts about 8,800 buffers, over half of them on scan links.
* The bench never toggles `scan_clk`. It checks that the block stands still
  on a still `scan_clk` in scan mode, not that it runs on it.
