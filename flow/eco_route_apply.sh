#!/bin/bash
# Runs the apply phase of a level's routed ECO (flow/LEVEL/eco_route.tcl) and repeats it where the detailed route
# stops on a pin without an access point (DRT-1231). Such a pin can sit on a net that the ECO did not touch: on run
# T20 the top's detailed route stopped twice on u_arbiter/entry_slot[8] SE, whose net kept its wire and had no new
# cell within 30 um. Each repeat starts again from the ECO's input database, and the named pins' nets lose their
# wires too (the file 5_3_eco_route_access.txt, one pin a line). Any other failure, a stop that names no pin, or a
# pin named twice ends the stage with an error.
# Usage: flow/eco_route_apply.sh LEVEL OPENROAD_COMMAND...
set -u
level=$1
shift
build=build/flow_$level
access=$build/5_3_eco_route_access.txt
log=$build/logs/5_3_eco_route_apply.log
attempts=4
rm -f "$access"
touch "$access"
for attempt in $(seq 1 $attempts); do
  if LEVEL=$level ECO_PHASE=apply "$@" -log "$log" flow/$level/eco_route.tcl; then
    echo "eco route apply: routed on attempt $attempt, $(grep -c . "$access") pins named for access"
    exit 0
  fi
  cp "$log" "$build/logs/5_3_eco_route_apply_$attempt.log"
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "eco route apply: attempt $attempt failed with no DRT-1231 pin named (see $log)" >&2
    exit 1
  fi
  while IFS= read -r pin; do
    if grep -qxF -- "$pin" "$access"; then
      echo "eco route apply: $pin named again on attempt $attempt, its net's new route did not give it access" >&2
      exit 1
    fi
    printf '%s\n' "$pin" >> "$access"
    echo "eco route apply: attempt $attempt stopped on $pin, whose net is routed again on the next attempt"
  done <<< "$pins"
done
echo "eco route apply: no route after $attempts attempts" >&2
exit 1
