#!/bin/sh
# ==============================================================================
# run.sh   Front-end unit tests: ingress, parser, coefficients, engine
# ==============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$(mktemp -d)}
mkdir -p "$work"
command -v verilator >/dev/null || { echo "frontend: FAIL (verilator not found)"; exit 1; }

flags="--binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-TIMESCALEMOD -Wno-INITIALDLY"
memory="$root/sim/kit_cells.sv $root/sim/fakeram_256x64.sv $root/rtl/sram_256x64.sv $root/rtl/coef_store.sv $root/rtl/poly_engine.sv"

verilator $flags --Mdir "$work/poly_engine" --top-module poly_engine_tb \
  $memory "$here/poly_engine_tb.sv" >"$work/poly_engine_build.log" 2>&1 ||
  { echo "poly_engine: FAIL (build, $work/poly_engine_build.log)"; exit 1; }
"$work/poly_engine/Vpoly_engine_tb" | tee "$work/poly_engine.log"

verilator $flags --Mdir "$work/frontend" --top-module frontend_tb \
  $memory "$root/rtl/axis_ingress.sv" "$root/rtl/cfg_parser.sv" "$here/frontend_tb.sv" >"$work/frontend_build.log" 2>&1 ||
  { echo "frontend: FAIL (build, $work/frontend_build.log)"; exit 1; }
"$work/frontend/Vfrontend_tb" | tee "$work/frontend.log"

grep -q "poly_engine: PASS" "$work/poly_engine.log"
grep -q "frontend: PASS" "$work/frontend.log"
