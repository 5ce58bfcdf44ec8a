#!/bin/bash
# CLOSING ECO STAGE on the route-repaired database, in rounds. Each round: extraction as sign-off extracts
# (close_extract.tcl), the edit session (close_edit.tcl), one-corner hold probes in every mode (close_probe.tcl),
# delay cells and the route plan (close_hold.tcl), then the detailed route (close_route.tcl), which keeps every
# untouched wire. When the router stops with DRT-1231, the pin's net loses its wires too and the session starts
# again; when it ends with markers, their nets lose their wires on the result and a further pass routes them, kept
# only if it leaves fewer markers. Any other failure fails the stage.
# Round 1 starts from 11_fix.odb; round 2 from round 1's routed result, so that it sizes on the routed wires of
# round 1's changes (r35: round 1's estimate read -8.0 ps at SS, its routed result -92.2 ps, on other paths).
set -euo pipefail
build=$FLOW_BUILD
threads=${CLOSE_THREADS:-14}
export CLOSE_HOLD_MARGIN=${CLOSE_HOLD_MARGIN:-6}

run() { # log script [VAR=value...]
  local log=$1 script=$2
  shift 2
  env "$@" openroad -no_init -no_splash -exit -threads ${FLOW_THREADS:-4} -log $log $script > /dev/null \
    || { echo "close: $script failed, see $log" >&2; exit 1; }
}
markers() { grep -c '^violation type' "$1" || true; }

route() { # input strip-file routed drc tag
  local input=$1 strip=$2 routed=$3 drc=$4 tag=$5 attempt pin log
  for attempt in 1 2 3 4 5 6; do
    log=$build/$tag.attempt$attempt.log
    if CLOSE_ROUTE_INPUT=$input CLOSE_STRIP=$strip CLOSE_ROUTED=$routed CLOSE_DRC=$drc FLOW_THREADS=$threads \
        openroad -no_init -no_splash -exit -threads $threads -log $log flow/close_route.tcl > /dev/null; then
      cp $log $build/$tag.log
      return 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log | head -1)
    if [ -z "$pin" ]; then
      echo "close: detailed route failed without DRT-1231, see $log" >&2
      return 1
    fi
    ECO_PIN="$pin" ECO_INPUT=$input FLOW_THREADS=1 openroad -no_init -no_splash -exit -threads 1 \
      -log $build/$tag.pin$attempt.log flow/eco_pin_net.tcl > /dev/null
    sed -n 's/^eco_pin_net: //p' $build/$tag.pin$attempt.log >> $strip
    echo "close: $tag attempt $attempt stopped at $pin"
  done
  return 1
}

close_round() { # round input markers-report, then the round's settings as VAR=value
  local r=$1 input=$2 drc_in=$3
  shift 3
  local p=$build/12_close$r
  export "$@"
  export CLOSE_SPEF=$p.spef
  CLOSE_INPUT=$input run $p.extract.log flow/close_extract.tcl
  test -s $CLOSE_SPEF
  CLOSE_INPUT=$input CLOSE_EDIT=${p}_edit.odb CLOSE_TOUCHED=$p.touched run $p.edit.log flow/close_edit.tcl
  test -s ${p}_edit.odb

  # One corner and mode a session, the modes of a corner side by side.
  mkdir -p $build/close$r
  rm -f $build/close$r/*.hold
  local corner mode pid pids
  for corner in fast typical slow; do
    pids=()
    for mode in func capture shift; do
      CLOSE_INPUT=${p}_edit.odb CLOSE_CORNER=$corner CLOSE_MODE=$mode CLOSE_OUT=$build/close$r/${corner}_$mode.hold \
        FLOW_THREADS=1 openroad -no_init -no_splash -exit -threads 1 -log $build/close$r/${corner}_$mode.log \
        flow/close_probe.tcl > /dev/null &
      pids+=($!)
    done
    for pid in "${pids[@]}"; do
      wait $pid || { echo "close: a hold probe at $corner failed, see $build/close$r" >&2; exit 1; }
    done
  done
  for corner in fast typical slow; do
    for mode in func capture shift; do
      test -f $build/close$r/${corner}_$mode.hold
      grep '^close_probe:' $build/close$r/${corner}_$mode.log
    done
  done
  CLOSE_EDIT=${p}_edit.odb CLOSE_TOUCHED=$p.touched CLOSE_PROBES=$build/close$r CLOSE_MARKERS=$drc_in \
    CLOSE_STRIP_LIST=$p.strip CLOSE_PLAN=${p}_hold.odb run $p.hold.log flow/close_hold.tcl
  test -s ${p}_hold.odb

  rm -f $p.odb
  : > $p.route.strip
  route ${p}_hold.odb $p.route.strip $p.odb $p.drc.rpt 12_close$r.route
  local pass left
  for pass in 1 2; do
    left=$(markers $p.drc.rpt)
    [ "$left" -gt 0 ] || break
    grep -o 'net:[^ ]*' $p.drc.rpt | sed 's/^net://' | grep -v -x -E 'VDD|VSS' | sort -u > $p.pass$pass.strip || true
    [ -s $p.pass$pass.strip ] || break
    echo "close: round $r, $left markers left; pass $pass routes $(tr '\n' ' ' < $p.pass$pass.strip) anew"
    mv $p.odb $p.before$pass.odb
    cp $p.drc.rpt $p.before$pass.drc.rpt
    if route $p.before$pass.odb $p.pass$pass.strip $p.odb $p.drc.rpt 12_close$r.pass$pass \
        && [ "$(markers $p.drc.rpt)" -lt "$left" ]; then
      continue
    fi
    echo "close: round $r, pass $pass left no fewer markers, its result is dropped"
    mv $p.before$pass.odb $p.odb
    cp $p.before$pass.drc.rpt $p.drc.rpt
    break
  done
  echo "close: round $r, $(markers $p.drc.rpt) router markers left"
  test -s $p.odb
}

# Round 1: sizing and threshold swaps with a 10 ps margin, the rclk and aclk insertion swaps, the ties.
close_round 1 $build/11_fix.odb $build/11_fix.drc.rpt CLOSE_SEQUENCE=sizeup,vt_swap CLOSE_BUFFERING=0 \
  CLOSE_SETUP_MARGIN=10 CLOSE_CLOCK_SWAPS=24 CLOSE_SKEW_SWAPS=0
# Round 2: on round 1's routed wires, sizing, threshold swaps and buffering with a 15 ps margin, and the
# launch-clock swaps.
close_round 2 $build/12_close1.odb $build/12_close1.drc.rpt CLOSE_SEQUENCE=sizeup,vt_swap,buffer CLOSE_BUFFERING=1 \
  CLOSE_SETUP_MARGIN=15 CLOSE_CLOCK_SWAPS=0 CLOSE_SKEW_SWAPS=12
cp $build/12_close2.odb $build/12_close.odb.new
mv $build/12_close.odb.new $build/12_close.odb
