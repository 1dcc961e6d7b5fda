#!/bin/bash
# usage: INPUT=db OUTPUT=db SPEF=spef SDC=sdc REPORTS=dir LOG=log THREADS=n flow/run_eco.sh
# The route part of the timing change stage (eco_route.tcl, on the database that eco_repair.tcl wrote)
# starts again, at most three times, when the router names a pin without access point (exit 3), with
# that pin's net added to the list of nets routed anew.
set -u
mkdir -p "$REPORTS"
rm -f "$REPORTS/reroute_nets.txt" "$REPORTS/reroute_pins.txt"
for attempt in 1 2 3 4; do
  INPUT=$INPUT OUTPUT=$OUTPUT SDC=$SDC REPORTS=$REPORTS LOG=$LOG \
    openroad -no_init -exit -threads "$THREADS" "$(dirname "$0")/eco_route.tcl" > "$LOG" 2>&1
  status=$?
  cp "$LOG" "${LOG%.log}.attempt$attempt.log"
  if [ $status -eq 3 ] && [ $attempt -lt 4 ]; then
    echo "timing change: attempt $attempt stopped on DRT-1231"
    continue
  fi
  if [ $status -ne 0 ]; then
    tail -30 "$LOG"
    exit 1
  fi
  exit 0
done
