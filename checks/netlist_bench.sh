#!/usr/bin/env bash
# Testbench on the routed netlist
set -u -o pipefail

out=${CHECKS_OUT:-build/checks}
netlist=${NETLIST:-build/flow/final.v}
source_dir=${SOURCE_DIR:-.}
read -r -a tests <<< "${BENCH_TESTS:-workload irq irq_wait}"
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
[[ -f $source_dir/tb/tiber_kem_tb.sv && -d tests/cases ]] || stop "$source_dir/tb/ or tests/cases/ is missing, run from the project root"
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
echo "netlist-bench: compiling $source_dir/tb/tiber_kem_tb.sv with Verilator"
started=$SECONDS
rm -f "$work/obj/bench"
timeout -k 30 30m verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module tiber_kem_tb --Mdir "$work/obj" -o bench -j 4 --build-jobs 4 --output-groups 4 \
  --output-split-cfuncs 1000 -CFLAGS -O1 \
  "$source_dir"/tb/kem_tb_pkg.sv "$source_dir"/tb/tiber_kem_tb.sv "$source_dir"/tb/fakeram_256x128.sv \
  "$source_dir"/tb/fakeram_256x64.sv "$work/netlist.v" "$work/cells.v" \
  "$source_dir"/checks/ICGx1_ASAP7_75t_L.v "$source_dir"/checks/ICGx4_ASAP7_75t_L.v \
  > "$work/build.log" 2>&1
status=$?
if [[ $status -eq 124 || $status -eq 137 ]]; then
  stop "the compile timed out after 30 minutes"
elif [[ $status -ne 0 || ! -x $work/obj/bench ]]; then
  grep -m 10 "%Error" "$work/build.log"
  stop "the netlist does not compile, see $work/build.log"
fi
pass "compiled in $((SECONDS - started)) s"

# Read one FIGURE line of a run's log
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$2"
}

# Check a latency that the specification gives exactly
check_exact() {
  local label=$1 name=$2 value=$3 stated=$4
  if [[ ! $value =~ ^[0-9]+$ ]]; then
    fail "$label: $name was not measured (${value:-no FIGURE line})"
  elif [[ $value -ne $stated ]]; then
    fail "$label: $name is $value, not $stated"
  else
    pass "$label: $name is $value, exactly $stated"
  fi
}

# Run each test from two starts
# The scan flops store their state inverted, so all zeros puts every flop at 1 before reset and
# all ones puts it at 0.
for test in "${tests[@]}"; do
  for start in zeros ones; do
    log=$work/${test}_$start.log
    plusargs=(+test=$test)
    [[ $start == ones ]] && plusargs+=(+verilator+rand+reset+1)
    label=$start
    [[ $test == workload ]] || label="$start: $test"
    echo "netlist-bench: running +test=$test from all $start"
    started=$SECONDS
    timeout -k 10 10m "$work/obj/bench" "${plusargs[@]}" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    if [[ $status -eq 124 || $status -eq 137 ]]; then
      fail "$label: the $test run timed out after 10 minutes"
    elif [[ $status -ne 0 ]] || grep -q "^BENCH FAIL\|^%Error" "$log" || ! grep -qx "BENCH PASS" "$log"; then
      fail "$label: the $test run did not pass, see $log"
    else
      pass "$label: the $test run passed in $((SECONDS - started)) s"
    fi

    case $test in
      workload)
        # Read both latencies
        path_cycles=$(figure lane_to_acc_cycles "$log")
        feed_cycles=$(figure feedthrough_cycles "$log")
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
        check_exact "$start" feedthrough_cycles "$feed_cycles" 2
        ;;
      irq)
        # Check the interrupt latencies: the rise after DONE or ERROR, the fall with a clearing
        # CONTROL response and the change after an INT_ENABLE response
        check_exact "$label" irq_set_cycles "$(figure irq_set_cycles "$log")" 1
        check_exact "$label" irq_clear_cycles "$(figure irq_clear_cycles "$log")" 0
        check_exact "$label" irq_enable_cycles "$(figure irq_enable_cycles "$log")" 1
        ;;
      irq_wait)
        # Check the WAIT_INDEX latencies: the rise after the m' beat and the fall after the last
        # index vector
        check_exact "$label" irq_wait_set_cycles "$(figure irq_wait_set_cycles "$log")" 1
        check_exact "$label" irq_wait_clear_cycles "$(figure irq_wait_clear_cycles "$log")" 1
        ;;
    esac
  done
done

finish
