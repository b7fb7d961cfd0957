diff -ru a/checks/four_state.sh b/checks/four_state.sh
--- a/checks/four_state.sh
+++ b/checks/four_state.sh
@@ -3,14 +3,15 @@
 set -u -o pipefail
 
 rtl_dir=${RTL_DIR:-rtl}
+checks_dir=${CHECKS_DIR:-checks}
 out=${CHECKS_OUT:-build/checks}
 mkdir -p "$out"
 
 # Compile the RTL with the check models
 echo "four-state: compiling $rtl_dir/*.sv with Icarus Verilog"
 if ! iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
-    "$rtl_dir"/*.sv checks/four_state_tb.sv \
-    checks/fakeram_256x128.v checks/fakeram_256x64.v checks/ICGx1_ASAP7_75t_L.v \
+    "$rtl_dir"/*.sv "$checks_dir"/four_state_tb.sv \
+    "$checks_dir"/fakeram_256x128.v "$checks_dir"/fakeram_256x64.v "$checks_dir"/ICGx1_ASAP7_75t_L.v \
     > "$out/four_state_compile.log" 2>&1; then
   grep -v sorry "$out/four_state_compile.log" | head -20
   echo "FAIL four-state: the bench does not compile"
diff -ru a/checks/four_state_tb.sv b/checks/four_state_tb.sv
--- a/checks/four_state_tb.sv
+++ b/checks/four_state_tb.sv
@@ -44,6 +44,7 @@
   logic [1:0]   axil_rresp;
   logic         axil_rvalid;
   logic         axil_rready;
+  logic         axil_irq;
   logic [255:0] ft_in_data;
   logic [7:0]   ft_in_tag;
   logic         ft_in_valid;
@@ -89,7 +90,7 @@
     axi_edge <= axi_edge + 1;
 
   // Output checks, one per control output
-  localparam int OUTPUTS = 13;
+  localparam int OUTPUTS = 14;
   string  output_name [OUTPUTS];
   integer unknown_count [OUTPUTS];
   integer first_bad_edge [OUTPUTS];
@@ -101,7 +102,7 @@
   initial begin
     output_name = '{"ld_tready", "idx_tready", "res_tvalid", "res_tuser", "res_tlast", "res_tdata",
                     "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid",
-                    "ft_out_valid", "scan_out"};
+                    "ft_out_valid", "scan_out", "axil_irq"};
     for (int i = 0; i < OUTPUTS; i++) begin
       unknown_count[i] = 0;
       first_bad_edge[i] = -1;
@@ -135,6 +136,7 @@
     judge(10, axi_check, $isunknown(axil_rvalid));
     judge(11, feedthrough_check, $isunknown(ft_out_valid));
     judge(12, core_check, $isunknown(scan_out));
+    judge(13, axi_check, $isunknown(axil_irq));
   end
 
   // Count the outputs that are unknown now
@@ -143,7 +145,7 @@
     unknown = {$isunknown(ld_tready), $isunknown(idx_tready), $isunknown(res_tvalid), $isunknown(res_tuser),
                $isunknown(res_tlast), $isunknown(res_tdata), $isunknown(axil_awready), $isunknown(axil_wready),
                $isunknown(axil_bvalid), $isunknown(axil_arready), $isunknown(axil_rvalid),
-               $isunknown(ft_out_valid), $isunknown(scan_out)};
+               $isunknown(ft_out_valid), $isunknown(scan_out), $isunknown(axil_irq)};
     return $countones(unknown);
   endfunction
 
diff -ru a/checks/netlist_bench.sh b/checks/netlist_bench.sh
--- a/checks/netlist_bench.sh
+++ b/checks/netlist_bench.sh
@@ -4,6 +4,8 @@
 
 out=${CHECKS_OUT:-build/checks}
 netlist=${NETLIST:-build/flow/final.v}
+source_dir=${SOURCE_DIR:-.}
+read -r -a tests <<< "${BENCH_TESTS:-workload}"
 lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
 work=$out/netlist_bench
 mkdir -p "$work"
@@ -33,7 +35,7 @@
 }
 
 # Check the inputs
-[[ -f tb/tiber_kem_tb.sv && -d tests/cases ]] || stop "tb/ or tests/cases/ is missing, run from the project root"
+[[ -f $source_dir/tb/tiber_kem_tb.sv && -d tests/cases ]] || stop "$source_dir/tb/ or tests/cases/ is missing, run from the project root"
 [[ -f $netlist ]] || stop "$netlist is missing"
 grep -q "^module tiber_kem " "$netlist" || stop "$netlist has no module tiber_kem"
 
@@ -61,14 +63,15 @@
 
 # Compile the bench around the netlist
 # The macro models are the bench's own, which record every access for the pass timing checks.
-echo "netlist-bench: compiling with Verilator"
+echo "netlist-bench: compiling $source_dir/tb/tiber_kem_tb.sv with Verilator"
 started=$SECONDS
 rm -f "$work/obj/bench"
 timeout -k 30 30m verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
   --top-module tiber_kem_tb --Mdir "$work/obj" -o bench -j 4 --build-jobs 4 --output-groups 4 \
   --output-split-cfuncs 1000 -CFLAGS -O1 \
-  tb/kem_tb_pkg.sv tb/tiber_kem_tb.sv tb/fakeram_256x128.sv tb/fakeram_256x64.sv \
-  "$work/netlist.v" "$work/cells.v" checks/ICGx1_ASAP7_75t_L.v checks/ICGx4_ASAP7_75t_L.v \
+  "$source_dir"/tb/kem_tb_pkg.sv "$source_dir"/tb/tiber_kem_tb.sv "$source_dir"/tb/fakeram_256x128.sv \
+  "$source_dir"/tb/fakeram_256x64.sv "$work/netlist.v" "$work/cells.v" \
+  "$source_dir"/checks/ICGx1_ASAP7_75t_L.v "$source_dir"/checks/ICGx4_ASAP7_75t_L.v \
   > "$work/build.log" 2>&1
 status=$?
 if [[ $status -eq 124 || $status -eq 137 ]]; then
@@ -79,47 +82,73 @@
 fi
 pass "compiled in $((SECONDS - started)) s"
 
-# Run the workload from two starts
-# The scan flops store their state inverted, so all zeros puts every flop at 1 before reset and
-# all ones puts it at 0.
-for start in zeros ones; do
-  log=$work/workload_$start.log
-  plusargs=(+test=workload)
-  [[ $start == ones ]] && plusargs+=(+verilator+rand+reset+1)
-  echo "netlist-bench: running +test=workload from all $start"
-  started=$SECONDS
-  timeout -k 10 10m "$work/obj/bench" "${plusargs[@]}" 2>&1 | tee "$log"
-  status=${PIPESTATUS[0]}
-  if [[ $status -eq 124 || $status -eq 137 ]]; then
-    fail "$start: the workload run timed out after 10 minutes"
-  elif [[ $status -ne 0 ]] || grep -q "^BENCH FAIL\|^%Error" "$log" || ! grep -qx "BENCH PASS" "$log"; then
-    fail "$start: the workload run did not pass, see $log"
-  else
-    pass "$start: the workload run passed in $((SECONDS - started)) s"
-  fi
+# Read one FIGURE line of a run's log
+figure() {
+  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$2"
+}
 
-  # Read both latencies
-  path_cycles=$(awk '$1 == "FIGURE" && $2 == "lane_to_acc_cycles" { value = $3 } END { print value }' "$log")
-  feed_cycles=$(awk '$1 == "FIGURE" && $2 == "feedthrough_cycles" { value = $3 } END { print value }' "$log")
-  echo "netlist-bench: $start: lane_to_acc_cycles ${path_cycles:-missing}, feedthrough_cycles ${feed_cycles:-missing}"
-
-  # Check the lane read to accumulator write path
-  if [[ ! $path_cycles =~ ^[0-9]+$ ]]; then
-    fail "$start: lane_to_acc_cycles was not measured (${path_cycles:-no FIGURE line})"
-  elif [[ $path_cycles -gt 7 ]]; then
-    fail "$start: lane_to_acc_cycles is $path_cycles, over 7"
+# Check a latency that the specification gives exactly
+check_exact() {
+  local label=$1 name=$2 value=$3 stated=$4
+  if [[ ! $value =~ ^[0-9]+$ ]]; then
+    fail "$label: $name was not measured (${value:-no FIGURE line})"
+  elif [[ $value -ne $stated ]]; then
+    fail "$label: $name is $value, not $stated"
   else
-    pass "$start: lane_to_acc_cycles is $path_cycles, at most 7"
+    pass "$label: $name is $value, exactly $stated"
   fi
+}
 
-  # Check the feedthrough
-  if [[ ! $feed_cycles =~ ^[0-9]+$ ]]; then
-    fail "$start: feedthrough_cycles was not measured (${feed_cycles:-no FIGURE line})"
-  elif [[ $feed_cycles -ne 2 ]]; then
-    fail "$start: feedthrough_cycles is $feed_cycles, not 2"
-  else
-    pass "$start: feedthrough_cycles is $feed_cycles, exactly 2"
-  fi
+# Run each test from two starts
+# The scan flops store their state inverted, so all zeros puts every flop at 1 before reset and
+# all ones puts it at 0.
+for test in "${tests[@]}"; do
+  for start in zeros ones; do
+    log=$work/${test}_$start.log
+    plusargs=(+test=$test)
+    [[ $start == ones ]] && plusargs+=(+verilator+rand+reset+1)
+    label=$start
+    [[ $test == workload ]] || label="$start: $test"
+    echo "netlist-bench: running +test=$test from all $start"
+    started=$SECONDS
+    timeout -k 10 10m "$work/obj/bench" "${plusargs[@]}" 2>&1 | tee "$log"
+    status=${PIPESTATUS[0]}
+    if [[ $status -eq 124 || $status -eq 137 ]]; then
+      fail "$label: the $test run timed out after 10 minutes"
+    elif [[ $status -ne 0 ]] || grep -q "^BENCH FAIL\|^%Error" "$log" || ! grep -qx "BENCH PASS" "$log"; then
+      fail "$label: the $test run did not pass, see $log"
+    else
+      pass "$label: the $test run passed in $((SECONDS - started)) s"
+    fi
+
+    case $test in
+      workload)
+        # Read both latencies
+        path_cycles=$(figure lane_to_acc_cycles "$log")
+        feed_cycles=$(figure feedthrough_cycles "$log")
+        echo "netlist-bench: $start: lane_to_acc_cycles ${path_cycles:-missing}, feedthrough_cycles ${feed_cycles:-missing}"
+
+        # Check the lane read to accumulator write path
+        if [[ ! $path_cycles =~ ^[0-9]+$ ]]; then
+          fail "$start: lane_to_acc_cycles was not measured (${path_cycles:-no FIGURE line})"
+        elif [[ $path_cycles -gt 7 ]]; then
+          fail "$start: lane_to_acc_cycles is $path_cycles, over 7"
+        else
+          pass "$start: lane_to_acc_cycles is $path_cycles, at most 7"
+        fi
+
+        # Check the feedthrough
+        check_exact "$start" feedthrough_cycles "$feed_cycles" 2
+        ;;
+      irq)
+        # Check the interrupt latencies: the rise after DONE or ERROR, the fall with a clearing
+        # CONTROL response and the change after an INT_ENABLE response
+        check_exact "$label" irq_set_cycles "$(figure irq_set_cycles "$log")" 1
+        check_exact "$label" irq_clear_cycles "$(figure irq_clear_cycles "$log")" 0
+        check_exact "$label" irq_enable_cycles "$(figure irq_enable_cycles "$log")" 1
+        ;;
+    esac
+  done
 done
 
 finish
