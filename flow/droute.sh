#!/usr/bin/env bash
# Detailed routing after an incremental stage, a fresh session for each attempt
#
# A second detailed_route in the session that stopped keeps violations on wires that nobody
# touched, so each attempt reads the stage's unrouted database again.
set -u -o pipefail
stage=$1
threads=$2
out=$FLOW_OUT

if [[ ! -f $out/${stage}_unrouted.odb ]]; then
  if [[ -f $out/$stage.odb ]]; then
    echo "droute: $stage changed nothing, nothing to route"
    exit 0
  fi
  echo "droute: $out/${stage}_unrouted.odb is missing"
  exit 1
fi
rm -f "$out/${stage}_access.txt" "$out/$stage.odb"

# Route, at most three attempts, each after a stop on DRT-1231
for attempt in 1 2 3; do
  echo "droute: $stage, attempt $attempt"
  ROUTE_STAGE=$stage openroad -no_init -no_splash -threads "$threads" -exit \
    -log "$out/logs/${stage}_route_$attempt.log" flow/droute.tcl
  status=$?
  if ((status == 0)); then
    rm -f "$out/${stage}_unrouted.odb"
    exit 0
  fi
  if ((status != 3)); then
    echo "droute: $stage failed with status $status"
    exit 1
  fi
done
echo "droute: $stage stopped on DRT-1231 three times"
exit 1
