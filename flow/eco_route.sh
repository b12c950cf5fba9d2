#!/bin/bash
# ============================================================================
# eco_route.sh
# ECO route sessions: eco_route.tcl ends with status 3 after a DRT-1231
# stop, and the next session reads the ECO's database again
# ============================================================================
# Usage: eco_route.sh OPENROAD-COMMAND...

for attempt in 1 2 3 4 5 6; do
  "$@" flow/eco_route.tcl
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
done
echo "eco_route.sh: six sessions stopped at DRT-1231"
exit 1
