#!/usr/bin/env bash
# Clock insertion and skew at every corner
set -u -o pipefail

out=${CHECKS_OUT:-build/checks}
here=$(dirname "$0")
export FLOW_OUT=${FLOW_OUT:-build/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export FUNC_SDC=${FUNC_SDC:-constraints/func.sdc}
mkdir -p "$out"

# Run each corner in its own session, because the latencies of several corners mix in one
passed=0
failed=0
for corner in slow fast typical; do
  log=$out/clock_check_$corner.log
  echo "clock-check: $corner corner, log in $log"
  CLOCK_CORNER=$corner openroad -no_init -no_splash -threads 4 -exit "$here/clock_check.tcl" 2>&1 | tee "$log" |
    grep --line-buffered -E '^(clock-check|PASS|FAIL|[0-9]+ passed)'
  status=${PIPESTATUS[0]}

  # Count the session's items and hold its summary and exit status to them
  session_passed=$(grep -c '^PASS ' "$log")
  session_failed=$(grep -c '^FAIL ' "$log")
  passed=$((passed + session_passed))
  failed=$((failed + session_failed))
  summary=$(tail -n 1 "$log")
  if [[ ! $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "FAIL session $corner: ended without a result (exit $status); last line: $summary"
    failed=$((failed + 1))
  elif [[ ${BASH_REMATCH[1]} -ne $session_passed || ${BASH_REMATCH[2]} -ne $session_failed ]]; then
    echo "FAIL session $corner: summary '$summary' does not match the items listed"
    failed=$((failed + 1))
  elif [[ $((session_passed + session_failed)) -eq 0 ]]; then
    echo "FAIL session $corner: no item was judged"
    failed=$((failed + 1))
  elif [[ $session_failed -eq 0 && $status -ne 0 || $session_failed -ne 0 && $status -eq 0 ]]; then
    echo "FAIL session $corner: exit $status with $session_failed failed items"
    failed=$((failed + 1))
  fi
done

# Gather the corners into one table
logs=("$out"/clock_check_{slow,fast,typical}.log)
if grep -q '^clock ' "${logs[@]}"; then
  echo
  grep -h -m 1 '^clock ' "${logs[@]}" | head -n 1
  for clock in core_clk axi_clk; do
    grep -h "^$clock " "${logs[@]}"
  done
  echo
else
  echo "clock-check: no corner was measured"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
