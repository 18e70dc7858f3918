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

The targets of the specification are listed below against the measured
results. No run of the flow or of sign-off has been made yet.

| Target                                     | Limit                  | Measured          | Run  |
|--------------------------------------------|------------------------|-------------------|------|
| Throughput per beam, two units             | at least 35.1 Msps     | not measured yet  | none |
| Setup and hold, `func` and `shift`, SS, FF | slack at least 0       | not measured yet  | none |
| `clk_core` period                          | 888.9 ps               | not measured yet  | none |
| Skew within each clock                     | at most 80 ps          | not measured yet  | none |
| Insertion delay, `clk_core`                | at most 350 ps         | not measured yet  | none |
| Insertion delay, `clk_half` and `clk_q`    | at most 420 ps         | not measured yet  | none |
| Cross-ratio arrival difference             | at most 80 ps          | not measured yet  | none |
| Outline, width to height                   | 1.6:1                  | not measured yet  | none |
| Starting utilization                       | 52%                    | not measured yet  | none |
| SLVT cells                                 | at most 35%            | not measured yet  | none |
| Static IR drop per rail                    | at most 2%             | not measured yet  | none |
| Cells                                      | about 50,000 planned   | not measured yet  | none |
| DRC and LVS                                | clean                  | not measured yet  | none |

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

The lock, design and bench checks run from the repository root with

```
signoff run signoff/prc.toml --only lock,design,bench
```

and `make ci` runs the rest of CI: the flow through global placement, the
early sign-off run and the floorplan check. `make signoff` rebuilds the block
from a clean checkout to GDS and runs the whole sign-off with the project's
own scripts. It takes hours and runs outside CI.

## Status

The design is not signed off yet. Only a `make signoff` run that ends in
SIGNOFF PASS, with the project's own scripts passing, counts as signed off.

Open at present:

* The top level, the clock root with its divider chain and the memory and
  clock-cell wrappers are written. The other units, the reference model and
  the testbench are not finished.
* The constraints, the flow scripts, the project's own scripts and the
  Makefile are not written, so no target above is measured.
* The cell area, and with it the die size, comes from the first synthesis,
  which has not run.
* The macro power figures used for IR drop are estimates, and the SRAM
  timing rests on a typical-only model, so every figure that depends on them
  will be an estimate.
