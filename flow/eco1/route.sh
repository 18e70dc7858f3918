#!/bin/bash
# ==============================================================================
# route.sh   Rounds of the ECO route until the router's check is clean
# ==============================================================================
# route.sh NETS LOG, with INPUT_ODB, OUTPUT_ODB, ROUTES_DEF and DRC_REPORT
# set. ECO_EARLIER_NETS names files of nets that an earlier route of the ECO
# changed, whose markers count too, and ECO_EARLIER_KEEPOUTS the keep-outs
# that it left.
#
# The scratch copy (route.py) holds other nets as special wiring, against
# which the router keeps no corner or end-of-line spacing. After each splice
# the router's own check runs on the database (check.tcl), and the next
# round starts from the spliced database and routes again only the nets in
# its markers: above M2 the ECO's nets, with each marker kept out on its
# layer; on M2 both nets of the marker, so that the router sees the pair as
# ordinary wiring without a keep-out over a pin.
set -u
nets=$1
log=$2
rounds=${ECO_CHECK_ROUNDS:-4}
scripts=$(dirname "$0")
base=${nets%.txt}
blocking=${base}_blocking.txt
markers=${base}_markers.txt
keepouts=${base}_keepouts.txt
round_nets=${base}_round.txt
input=$INPUT_ODB
# Keep-outs of an earlier route of the ECO (ECO_EARLIER_KEEPOUTS) stay, so
# that the nets in their markers are not routed back into them
cat ${ECO_EARLIER_KEEPOUTS:-/dev/null} > $keepouts
: > $log
sort -u $nets -o $round_nets

blocked=0
round=1
while [ $round -le $rounds ]; do
  # A round's first pass stops early: a held wire that blocks a pin shows
  # within a few iterations, and the next pass routes its net too
  iterations=$([ $blocked -eq 0 ] && echo ${ECO_FIRST_PASS_ITERATIONS:-8} || echo $DETAILED_ROUTE_END_ITERATION)
  # Wires over new cells are found in the first round only: later rounds
  # hold the ECO's own routes, which were made with the cells in place
  crossing=$([ $round -eq 1 ] && echo ${CROSSING_KIND:-added} || echo none)
  INPUT_ODB=$input KEEPOUTS=$keepouts BLOCKING_NETS=$blocking CHANGED_NETS=$round_nets \
    DETAILED_ROUTE_END_ITERATION=$iterations CROSSING_KIND=$crossing \
    openroad -python -no_splash -exit "$scripts/route.py" 2>&1 \
    | grep -v '^swig/python detected a memory leak' > $log.$round.$blocked
  status=${PIPESTATUS[0]}
  grep '^ECO route' $log.$round.$blocked | sed "s/^/round $round: /"
  cat $log.$round.$blocked >> $log
  if [ $status -eq 3 ] && [ $blocked -lt ${ECO_BLOCKED_PASSES:-4} ]; then
    # Held nets whose wires block a changed net's pin: the same round is
    # run again with them among the changed nets
    cat $blocking >> $round_nets
    sort -u -o $round_nets $round_nets
    blocked=$((blocked + 1))
    continue
  elif [ $status -eq 4 ] && [ $blocked -eq 0 ]; then
    # Violations among the changed nets alone get the full iterations
    blocked=1
    continue
  elif [ $status -ne 0 ]; then
    echo "ECO route: round $round failed, see $log.$round.$blocked"
    exit 1
  fi
  blocked=0
  # route.py adds the nets whose wires cross a new cell to the round's nets
  cat $round_nets >> $nets
  sort -u -o $nets $nets

  INPUT_ODB=$input CHANGED_NETS=$round_nets \
    openroad -python -no_splash -exit "$scripts/splice.py" 2>&1 \
    | grep -v '^swig/python detected a memory leak' > $log.splice.$round
  [ ${PIPESTATUS[0]} -eq 0 ] || { echo "ECO route: the splice failed, see $log.splice.$round"; exit 1; }
  grep '^ECO splice' $log.splice.$round | sed "s/^/round $round: /"
  cat $log.splice.$round >> $log

  # The router's check on the spliced database, over all of the ECO's nets
  ECO_NETS="$nets ${ECO_EARLIER_NETS:-}" MARKER_NETS=$markers KEEPOUTS=$keepouts \
  CHECK_REPORT=${log%.log}_check.$round.rpt \
    openroad -exit -no_init -log $log.check.$round "$scripts/check.tcl" > /dev/null 2>&1
  status=$?
  grep '^ECO check' $log.check.$round | sed "s/^/round $round: /"
  cat $log.check.$round >> $log
  if [ $status -eq 0 ]; then
    exit 0
  elif [ $status -ne 3 ]; then
    echo "ECO route: the check failed, see $log.check.$round"
    exit 1
  fi
  input=${OUTPUT_ODB%.odb}_round$round.odb
  cp $OUTPUT_ODB $input
  sort -u $markers -o $round_nets
  round=$((round + 1))
done

# Rounds that do not end clean hand the database on with the markers that
# the check names: sign-off's routing and drc checks judge them
echo "ECO route: after $rounds rounds the check still names markers at the ECO's nets ($(grep -h '^ECO check' $log.check.$rounds)); the database goes on to sign-off with them"
exit 0
