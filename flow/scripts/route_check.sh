#!/bin/bash
# ==============================================================================
# route_check.sh   Routing markers of the ECO database repaired in rounds
# ==============================================================================
# route_check.sh ODB, from the project's root, with BUILD, OPENROAD,
# ECO_ROUTE_THREADS and DETAILED_ROUTE_END_ITERATION set.
#
# Sign-off's routing check runs on the database. Its markers name the nets
# that the next round routes again (route_repair.tcl). Once the check is
# clean, a repaired database replaces ODB, whose first state is kept beside
# it as *_unrepaired.odb; a clean ODB is not touched. A check that cannot
# run, a marker that names no net, or markers left after the last round stop
# the stage.
set -u
odb=$1
input=$odb
rounds=${ROUTE_REPAIR_ROUNDS:-3}
work=$BUILD/route_check
rm -rf "$work"
mkdir -p "$work"

round=0
while true; do
  # Sign-off reads files.odb as $layout/7_eco.odb
  mkdir -p "$work/layout.$round"
  ln -sf "$(readlink -f "$input")" "$work/layout.$round/7_eco.odb"
  signoff run signoff/prc.toml --only routing -D layout="$work/layout.$round" \
    --out "$work/check.$round" > "$work/check.$round.log" 2>&1
  status=$(python3 - "$work/check.$round/report.json" <<'END' 2>"$work/check.$round.items"
import json, sys
check = json.load(open(sys.argv[1]))['checks']['routing']
for item in check['items']:
    if item['status'] != 'pass':
        print(f"  {item['name']}: {item['text']}", file=sys.stderr)
print(check['status'])
END
)
  echo "route check, round $round: routing $status"
  cat "$work/check.$round.items"
  case "$status" in
    pass)
      if [ "$input" != "$odb" ]; then
        mv "$odb" "${odb%.odb}_unrepaired.odb"
        cp "$input" "$odb"
      fi
      exit 0
      ;;
    fail|open) ;;
    *)
      echo "route check: sign-off's routing check did not run, see $work/check.$round.log"
      exit 1
      ;;
  esac
  if [ ! -s "$work/check.$round/routing/violations.txt" ]; then
    echo "route check: routing failed without markers, see $work/check.$round/report.json"
    exit 1
  fi
  sed 's/^/  /' "$work/check.$round/routing/violations.txt" | head -20
  if [ $round -ge $rounds ]; then
    echo "route check: markers left after $rounds rounds of repair"
    exit 1
  fi

  round=$((round + 1))
  repaired=${odb%.odb}_repair_$round.odb
  INPUT_ODB=$input OUTPUT_ODB=$repaired MARKERS=$work/check.$((round - 1))/routing/violations.txt \
    REPORTS_DIR=$BUILD/reports \
    $OPENROAD -exit -no_init -log "$BUILD/logs/7_eco_repair_$round.log" flow/scripts/route_repair.tcl \
    > /dev/null 2>&1 || { echo "route check: repair round $round failed, see $BUILD/logs/7_eco_repair_$round.log"; exit 1; }
  grep '^route repair' "$BUILD/logs/7_eco_repair_$round.log"
  input=$repaired
done
