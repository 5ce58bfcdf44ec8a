#!/bin/bash
# ROUTE REPAIR STAGE: flow/route_fix.tcl on the ECO's database. When the router stops with DRT-1231 (a pin
# without access point), the pin's net is added to FIX_STRIP and the session starts again, with that net's wires
# taken off (eco.sh does the same for the ECO's route). Any other failure fails the stage.
set -euo pipefail
build=$FLOW_BUILD
threads=${FIX_THREADS:-14}
export FIX_STRIP=$build/11_fix.strip
: > $FIX_STRIP
rm -f $build/11_fix.odb
for attempt in 1 2 3 4 5 6; do
  log=$build/11_fix.attempt$attempt.log
  if FLOW_THREADS=$threads openroad -no_init -no_splash -exit -threads $threads -log $log flow/route_fix.tcl \
      > /dev/null; then
    cp $log $build/11_fix.log
    break
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log | head -1)
  if [ -z "$pin" ]; then
    echo "route_fix: detailed route failed without DRT-1231, see $log" >&2
    exit 1
  fi
  ECO_PIN="$pin" ECO_INPUT=$build/10_eco.odb FLOW_THREADS=1 openroad -no_init -no_splash -exit -threads 1 \
    -log $build/11_fix.pin$attempt.log flow/eco_pin_net.tcl > /dev/null
  sed -n 's/^eco_pin_net: //p' $build/11_fix.pin$attempt.log >> $FIX_STRIP
  echo "route_fix: attempt $attempt stopped at $pin; nets to strip: $(tr '\n' ' ' < $FIX_STRIP)"
done
test -s $build/11_fix.odb
