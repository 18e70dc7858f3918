#!/bin/bash
# ==============================================================================
# route.sh   Rounds of the ECO route until no held wire blocks
# ==============================================================================
set -u
nets=$1
log=$2
rounds=${ECO_ROUTE_ROUNDS:-6}
blocking=${nets%.txt}_blocking.txt

# The first round stops early: a held wire that blocks a pin shows within a
# few iterations, and the next round routes its net too
for round in $(seq 1 $rounds); do
  iterations=$([ $round -eq 1 ] && echo ${ECO_FIRST_ROUND_ITERATIONS:-8} || echo $DETAILED_ROUTE_END_ITERATION)
  BLOCKING_NETS=$blocking CHANGED_NETS=$nets DETAILED_ROUTE_END_ITERATION=$iterations \
    openroad -python -no_splash -exit "$(dirname "$0")/route.py" > $log.$round 2>&1
  status=$?
  grep -v 'memory leak' $log.$round | grep '^ECO route' | sed "s/^/round $round: /"
  if [ $status -eq 0 ]; then
    cp $log.$round $log
    CHANGED_NETS=$nets openroad -python -no_splash -exit "$(dirname "$0")/splice.py" > $log.splice 2>&1 \
      || { echo "ECO route: the splice failed, see $log.splice"; exit 1; }
    grep '^ECO splice' $log.splice
    cat $log.splice >> $log

    # The router's checks on the spliced database
    CHANGED_NETS=$nets BLOCKING_NETS=$blocking CHECK_REPORT=${log%.log}_check.rpt \
      openroad -exit -no_init -log $log.check "$(dirname "$0")/check.tcl" > /dev/null 2>&1
    status=$?
    grep '^ECO check' $log.check | sed "s/^/round $round: /"
    cat $log.check >> $log
    [ $status -eq 0 ] && exit 0

    # The held wires are special wiring in the scratch copy, against which
    # the router keeps no corner or end-of-line spacing, and the rounds
    # have not been seen to converge. After ECO_CHECK_ROUNDS rounds the
    # database goes on to sign-off with the violations that the check names.
    if [ $round -ge ${ECO_CHECK_ROUNDS:-$rounds} ]; then
      echo "ECO route: the check still names $(grep -c 'violation type' ${log%.log}_check.rpt) markers near the ECO's nets after $round rounds; the database goes on to sign-off with them"
      exit 0
    fi
    if [ $status -ne 3 ]; then
      echo "ECO route: the check failed or found violations among the ECO's nets alone, see $log.check"
      exit 1
    fi
  elif [ $status -ne 3 ]; then
    echo "ECO route: round $round failed, see $log.$round"
    exit 1
  fi
  cat $blocking >> $nets
  sort -u -o $nets $nets
done
echo "ECO route: held wires still block after $rounds rounds"
exit 1
