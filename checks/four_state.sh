#!/usr/bin/env bash
# Four-state reset simulation of the RTL
set -u -o pipefail

rtl_dir=${RTL_DIR:-rtl}
checks_dir=${CHECKS_DIR:-checks}
out=${CHECKS_OUT:-build/checks}
mkdir -p "$out"

# Compile the RTL with the check models
echo "four-state: compiling $rtl_dir/*.sv with Icarus Verilog"
if ! iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
    "$rtl_dir"/*.sv "$checks_dir"/four_state_tb.sv \
    "$checks_dir"/fakeram_256x128.v "$checks_dir"/fakeram_256x64.v "$checks_dir"/ICGx1_ASAP7_75t_L.v \
    > "$out/four_state_compile.log" 2>&1; then
  grep -v sorry "$out/four_state_compile.log" | head -20
  echo "FAIL four-state: the bench does not compile"
  echo "0 passed, 1 failed"
  exit 1
fi

# Simulate, passing plusargs through
echo "four-state: simulating"
vvp -n "$out/four_state.vvp" "$@" 2>&1 | grep --line-buffered -v '\$finish called' | tee "$out/four_state.log"

# Take the verdict from the bench's last line
summary=$(tail -n 1 "$out/four_state.log")
if [[ ! $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  echo "FAIL four-state: the simulation ended without a result"
  echo "0 passed, 1 failed"
  exit 1
fi
[[ ${BASH_REMATCH[2]} -eq 0 && ${BASH_REMATCH[1]} -gt 0 ]]
