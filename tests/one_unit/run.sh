#!/bin/sh
# ==============================================================================
# run.sh   One-unit build against the reference model
# ==============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK:-$(mktemp -d)}
rtl=$(sed -n 's/^ *"\(rtl\/[a-z0-9_]*\.sv\)",\{0,1\}$/\1/p' "$root/design.json")

# The top level takes NUM_UNITS = 1 from the wrapper, so the sign-off bench
# itself stays free of parameter overrides.
cd "$root"
verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --threads 1 -j 4 --top-module one_unit_tb --Mdir "$work/obj" -o one_unit_tb \
  sim/fakeram7_256x32.sv sim/fakeram_256x64.sv sim/kit_cells.sv $rtl \
  model/prc_model.sv tb/prc_tb.sv "$here/one_unit_tb.sv" > "$work/build.log" 2>&1

status=0
for test in workload banks resets status; do
  "$work/obj/one_unit_tb" +test=$test +length=2 +period_ns=0.8889 > "$work/$test.log" 2>&1 || true
  result=$(tail -n 12 "$work/$test.log" | grep -E "^BENCH (PASS|FAIL)" || echo "BENCH FAIL (no verdict)")
  echo "one_unit $test: $result"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
