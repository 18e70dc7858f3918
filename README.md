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

The table below compares the specification's targets with the routed layout
of the first full pass (6_final.odb at commit of the run records 05 to 09).
Sign-off figures come from `signoff run` on a saved copy of that layout, the
clock figures from `scripts/clock_targets.tcl` with its extracted SPEF.
SRAM timing and power rest on typical-only models, so the IR and power
figures are estimates.

| Target                                     | Limit                  | Measured                                   | Run                     |
|--------------------------------------------|------------------------|--------------------------------------------|-------------------------|
| Throughput per beam, two units             | at least 35.1 Msps     | 35.156 Msps                                | sign-off bench          |
| Setup, `func` and `shift`, SS/TT/FF        | slack at least 0       | +21.3 ps worst (func, SS)                  | sign-off slack          |
| Hold, `func` and `shift`, SS/TT/FF         | slack at least 0       | +5.0 ps worst (FF)                         | sign-off slack          |
| Skew within each clock, func               | at most 80 ps          | 23.9 / 54.6 / 31.7 ps (core/half/q, SS)    | clock_targets, run 10   |
| Skew, shift                                | at most 80 ps          | 54.6 ps (SS), run 10                       | clock_targets           |
| Insertion delay, `clk_core`                | at most 350 ps         | 339.5 ps (SS), run 10                      | clock_targets           |
| Insertion delay, `clk_half` and `clk_q`    | at most 420 ps         | 368.8 / 363.1 ps (SS), run 10              | clock_targets           |
| Cross-ratio arrival difference             | at most 80 ps          | 42.1 ps worst, run 10                      | clock_targets           |
| Cross-ratio paths                          | all timed, positive    | all six groups positive at SS and FF       | runs/cross_ratio.rst    |
| Outline, width to height                   | 1.6:1                  | 1.6000                                     | outline_pins            |
| Starting utilization                       | 52%                    | 52.19% at the floorplan                    | outline_pins            |
| SLVT cells                                 | at most 35%            | 5.9% (placed, clean-checkout CI flow)      | check_floorplan         |
| Static IR drop per rail                    | at most 2%             | 1.91% (estimate)                           | sign-off ir             |
| Cells                                      | about 50,000 planned   | 105,174 synthesized, 112,274 placed        | sign-off size, placement|
| DRC, LVS, routing                          | clean                  | pass                                       | sign-off drc, lvs       |
| Line and branch coverage                   | at least 90%           | 98.5% / 97.5%                              | sign-off coverage       |
| Mutants caught                             | 85% / 70%              | 96.7% / 90%                                | sign-off mutants        |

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
PASS, with the project's own scripts passing, counts as signed off. The first
full pass was run stage by stage, not yet as one `make signoff` from a clean
checkout, and sign-off was run by groups on a saved copy of its layout.

Open items, also listed in `signoff/pending`:

* The 32 scan ports have no port buffer (sign-off `electrical`).
* `runs/signoff.csv` is not recorded yet (sign-off `record`).
* The clock figures above come from run 10, which meets every clock target
  (`clk_core` insertion with 10.5 ps to spare). The sign-off figures come
  from run 08, where insertion was over (377.4 ps on `clk_core`, 423.3 ps on
  `clk_q`). Sign-off has not been run on run 10, whose final report shows
  two small slew misses.
* The cell count is about twice the plan's estimate, mostly in the eight
  lanes and the packet buffer, which made the die 1.19 times wider and taller.
* Two control mutants survive (parser payload-end compare, bank handshake
  flag), and one mutant of the clock mux select cannot be seen in `func`.
* RTL freeze is not declared.
