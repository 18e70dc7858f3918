#!/bin/sh
# ==============================================================================
# run.sh   Divider phase and resync test of clock_reset
# ==============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$(mktemp -d)}
iverilog -g2012 -o "$work/clock_reset.vvp" \
  "$root/sim/kit_cells.sv" "$root/rtl/clock_mux.sv" "$root/rtl/clock_buffer.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/reset_sync.sv" "$root/rtl/clock_reset.sv" \
  "$here/clock_reset_tb.sv"
vvp -n "$work/clock_reset.vvp" | tee "$work/clock_reset.log"
grep -q "clock_reset: PASS" "$work/clock_reset.log"
