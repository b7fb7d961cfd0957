#!/usr/bin/env bash
# Own checks of the routed design
set -u -o pipefail

out=${CHECKS_OUT:-build/checks}
pending=${PENDING:-signoff/pending}
mkdir -p "$out"
summary=$out/own_checks.txt
: > "$summary"

# Run each check to the end, whatever the others give
checks=("$@")
for check in "${checks[@]}"; do
  echo "own-checks: running $check, log in $out/$check.log"
  if ${MAKE:-make} --no-print-directory "$check" > "$out/$check.log" 2>&1; then
    echo "PASS $check" | tee -a "$summary"
  else
    echo "FAIL $check" | tee -a "$summary"
    grep -E '^FAIL' "$out/$check.log" | head -n 5 | sed 's/^/  /'
  fi
done

# Hold the misses to the pending list, whose own rows carry no colon
unlisted=0
stale=0
for check in "${checks[@]}"; do
  listed=0
  if [[ -f $pending ]] && grep -q -E "^$check[[:space:]]" "$pending"; then
    listed=1
  fi
  if grep -q "^FAIL $check\$" "$summary" && ((!listed)); then
    echo "own-checks: $check failed and is not in $pending"
    unlisted=$((unlisted + 1))
  fi
  if grep -q "^PASS $check\$" "$summary" && ((listed)); then
    echo "own-checks: $check passed but stands in $pending"
    stale=$((stale + 1))
  fi
done
failed=$(grep -c '^FAIL' "$summary")
echo "$(grep -c '^PASS' "$summary") passed, $failed failed, $unlisted unlisted, $stale stale"
((unlisted == 0 && stale == 0))
