#!/bin/bash
# TIMING ECO STAGE: extraction, one session per corner and mode to probe the hold cells, the choice of the
# cells to remove, then the edit and route session (flow/eco.tcl). Each step fails the stage on any error.
set -euo pipefail
build=$FLOW_BUILD
threads=${ECO_THREADS:-14}
export ECO_INPUT=$build/9_route.odb
export ECO_SPEF=$build/10_eco.spef
openroad -no_init -no_splash -exit -threads 4 -log $build/10_eco.extract.log flow/eco_extract.tcl > /dev/null
test -s $ECO_SPEF

# One session per corner and mode, the modes of a corner side by side.
probe_sessions() {
  local script=$1 folder=$2 suffix=$3 modes=$4 corner mode pid
  for corner in slow typical fast; do
    local pids=()
    for mode in $modes; do
      ECO_CORNER=$corner ECO_MODE=$mode ECO_OUT=$folder/${corner}_$mode$suffix FLOW_THREADS=1 \
        openroad -no_init -no_splash -exit -threads 1 -log $folder/${corner}_$mode.log $script > /dev/null &
      pids+=($!)
    done
    for pid in "${pids[@]}"; do
      wait $pid
    done
  done
}

mkdir -p $build/eco
rm -f $build/eco/*.tsv
probe_sessions flow/eco_probe.tcl $build/eco .tsv "func capture shift"

# Hold cells refused for hold get a second look: their endpoints are probed, and eco_select.py moves a cell's
# delay onto the endpoints below it that need it, where their setup allows.
mkdir -p $build/eco_loads
rm -f $build/eco_loads/*.tsv
python3 flow/eco_select.py $build/eco $build/10_eco.remove $build/10_eco.hold $build/10_eco.select.rpt \
  --candidates $build/eco_loads/candidates.txt
if [ -s $build/eco_loads/candidates.txt ]; then
  ECO_CANDIDATES=$build/eco_loads/candidates.txt probe_sessions flow/eco_loads.tcl $build/eco_loads .loads.tsv \
    "func capture"
  python3 flow/eco_select.py $build/eco $build/10_eco.remove $build/10_eco.hold $build/10_eco.select.rpt \
    --loads $build/eco_loads --pads $build/10_eco.pads
else
  : > $build/10_eco.pads
fi

ECO_LIST=$build/10_eco.remove ECO_HOLD=$build/10_eco.hold ECO_PADS=$build/10_eco.pads FLOW_THREADS=4 \
  openroad -no_init -no_splash -exit -threads 4 -log $build/10_eco.log flow/eco.tcl > /dev/null
test -s $build/10_eco_edit.odb

# Detailed route, again with the net of each pin that the router finds without access point stripped. Up to
# r17 two iterations (0 and 1); the route repair stage (flow/route_fix.tcl) runs the later ones in a session of its own.
# On r13's database the first three, in incremental mode, took 11, 8 and 4 minutes at 14 threads and ended at
# 57,716, 24,811 and 23,798 violations (runs/r14-timing-eco.rst). On r16's database with r17's edits (1,787 nets
# stripped) iterations 0 and 1 ended at 48,269 and 3,842, and iteration 2 stopped with DRT-1231 in each of three
# attempts, each time on another pin of a net that the edits had not touched; the route repair stage's fresh
# session met no such pin on r16's ECO database (runs/r17-eco-slew-ties.rst).
# Since r18 the session takes every wire off and routes the level again along the ECO's guides, with the first
# detailed route's four passes (ECO_STRIP_ALL=1, ECO_DRT_END=3); the route repair stage runs the later ones.
export ECO_EDIT=$build/10_eco_edit.odb ECO_STRIP=$build/10_eco.strip ECO_DRT_END=${ECO_DRT_END:-3}
export ECO_STRIP_ALL=${ECO_STRIP_ALL:-1}
export ECO_DRC=$build/10_eco.drc.rpt ECO_ROUTED=$build/10_eco.odb
: > $ECO_STRIP
rm -f $ECO_ROUTED
for attempt in 1 2 3 4 5 6 7 8; do
  log=$build/10_eco.route$attempt.log
  if FLOW_THREADS=$threads openroad -no_init -no_splash -exit -threads $threads -log $log flow/eco_route.tcl \
      > /dev/null; then
    break
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log | head -1)
  if [ -z "$pin" ]; then
    echo "eco: detailed route failed without DRT-1231, see $log" >&2
    exit 1
  fi
  ECO_PIN="$pin" ECO_INPUT=$ECO_EDIT FLOW_THREADS=1 openroad -no_init -no_splash -exit -threads 1 \
    -log $build/10_eco.pin$attempt.log flow/eco_pin_net.tcl > /dev/null
  sed -n 's/^eco_pin_net: //p' $build/10_eco.pin$attempt.log >> $ECO_STRIP
  echo "eco: attempt $attempt stopped at $pin; nets to strip: $(tr '\n' ' ' < $ECO_STRIP)"
done
test -s $ECO_ROUTED
