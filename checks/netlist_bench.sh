#!/usr/bin/env bash
# Workload bench on the routed netlist
set -u -o pipefail

out=${CHECKS_OUT:-build/checks}
netlist=${NETLIST:-build/flow/final.v}
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
work=$out/netlist_bench
mkdir -p "$work"

passed=0
failed=0

pass() {
  echo "PASS netlist-bench: $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL netlist-bench: $1"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

stop() {
  fail "$1"
  finish
}

# Check the inputs
[[ -f tb/tiber_kem_tb.sv && -d tests/cases ]] || stop "tb/ or tests/cases/ is missing, run from the project root"
[[ -f $netlist ]] || stop "$netlist is missing"
grep -q "^module tiber_kem " "$netlist" || stop "$netlist has no module tiber_kem"

# Leave out the filler and tap cells. They have no pins and no Liberty function, and a million
# empty instances would only slow the compile.
echo "netlist-bench: preparing $netlist"
awk -v prepared="$work/netlist.v" '
  /^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(L|R|SL) [^ ]+ \(\);$/ { physical++; next }
  /^ *fakeram_256x(128|64) / { macros++ }
  { print > prepared }
  END { printf "netlist-bench: %d filler and tap cells left out, %d macros kept\n", physical, macros }
' "$netlist" || stop "the netlist could not be prepared"

# Build cell models from the slow-corner Liberty of every threshold flavour
echo "netlist-bench: building cell models from $lib_dir"
libs=()
for flavour in LVT RVT SLVT; do
  for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
      OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
    libs+=("read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group;")
  done
done
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "${libs[*]} write_verilog -noattr $work/cells.v" \
  > /dev/null || stop "the cell models were not built"

# Compile the bench around the netlist
# The macro models are the bench's own, which record every access for the pass timing checks.
echo "netlist-bench: compiling with Verilator"
started=$SECONDS
rm -f "$work/obj/bench"
timeout -k 30 30m verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module tiber_kem_tb --Mdir "$work/obj" -o bench -j 4 --build-jobs 4 --output-groups 4 \
  --output-split-cfuncs 1000 -CFLAGS -O1 \
  tb/kem_tb_pkg.sv tb/tiber_kem_tb.sv tb/fakeram_256x128.sv tb/fakeram_256x64.sv \
  "$work/netlist.v" "$work/cells.v" checks/ICGx1_ASAP7_75t_L.v checks/ICGx4_ASAP7_75t_L.v \
  > "$work/build.log" 2>&1
status=$?
if [[ $status -eq 124 || $status -eq 137 ]]; then
  stop "the compile timed out after 30 minutes"
elif [[ $status -ne 0 || ! -x $work/obj/bench ]]; then
  grep -m 10 "%Error" "$work/build.log"
  stop "the netlist does not compile, see $work/build.log"
fi
pass "compiled in $((SECONDS - started)) s"

# Run the workload from two starts
# The scan flops store their state inverted, so all zeros puts every flop at 1 before reset and
# all ones puts it at 0.
for start in zeros ones; do
  log=$work/workload_$start.log
  plusargs=(+test=workload)
  [[ $start == ones ]] && plusargs+=(+verilator+rand+reset+1)
  echo "netlist-bench: running +test=workload from all $start"
  started=$SECONDS
  timeout -k 10 10m "$work/obj/bench" "${plusargs[@]}" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [[ $status -eq 124 || $status -eq 137 ]]; then
    fail "$start: the workload run timed out after 10 minutes"
  elif [[ $status -ne 0 ]] || grep -q "^BENCH FAIL\|^%Error" "$log" || ! grep -qx "BENCH PASS" "$log"; then
    fail "$start: the workload run did not pass, see $log"
  else
    pass "$start: the workload run passed in $((SECONDS - started)) s"
  fi

  # Read both latencies
  path_cycles=$(awk '$1 == "FIGURE" && $2 == "lane_to_acc_cycles" { value = $3 } END { print value }' "$log")
  feed_cycles=$(awk '$1 == "FIGURE" && $2 == "feedthrough_cycles" { value = $3 } END { print value }' "$log")
  echo "netlist-bench: $start: lane_to_acc_cycles ${path_cycles:-missing}, feedthrough_cycles ${feed_cycles:-missing}"

  # Check the lane read to accumulator write path
  if [[ ! $path_cycles =~ ^[0-9]+$ ]]; then
    fail "$start: lane_to_acc_cycles was not measured (${path_cycles:-no FIGURE line})"
  elif [[ $path_cycles -gt 7 ]]; then
    fail "$start: lane_to_acc_cycles is $path_cycles, over 7"
  else
    pass "$start: lane_to_acc_cycles is $path_cycles, at most 7"
  fi

  # Check the feedthrough
  if [[ ! $feed_cycles =~ ^[0-9]+$ ]]; then
    fail "$start: feedthrough_cycles was not measured (${feed_cycles:-no FIGURE line})"
  elif [[ $feed_cycles -ne 2 ]]; then
    fail "$start: feedthrough_cycles is $feed_cycles, not 2"
  else
    pass "$start: feedthrough_cycles is $feed_cycles, exactly 2"
  fi
done

finish
