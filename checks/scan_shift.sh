#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -u -o pipefail

out=${CHECKS_OUT:-build/checks}
odb=${SCAN_ODB:-build/flow/scan.odb}
reports=${SCAN_REPORTS:-build/flow/reports}
netlist=${SCAN_NETLIST:-$out/scan_netlist.v}
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
mkdir -p "$out"

fail() {
  echo "FAIL scan-shift: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Write the netlist unless one is given
if [[ -z ${SCAN_NETLIST:-} ]]; then
  echo "scan-shift: writing the netlist of $odb"
  [[ -f $odb ]] || fail "$odb is missing"
  SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -no_splash -threads 4 -exit \
    -log "$out/scan_netlist.log" checks/scan_netlist.tcl > /dev/null || fail "the netlist was not written"
  grep "note:" "$out/scan_netlist.log"
fi
[[ -f $netlist ]] || fail "$netlist is missing"

# Build cell models from the slow-corner Liberty. Yosys has no model of the clock gate, which
# comes from checks/ instead.
echo "scan-shift: building cell models from $lib_dir"
libs=()
for group in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
    SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib; do
  libs+=("read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group;")
done
TMPDIR=/tmp yosys -q -l "$out/scan_cells.log" -p "${libs[*]} write_verilog -noattr $out/scan_cells.v" \
  > /dev/null || fail "the cell models were not built"

# Read the chains from the report and count them again in the listing
echo "scan-shift: reading $reports/scan_chains.txt"
[[ -f $reports/scan_chains.txt && -f $reports/scan_chain_order.txt ]] || fail "the chain reports are missing"
awk '
  FNR == 1 { next }
  FILENAME ~ /scan_chain_order/ { if ($3 ~ /^DLL/) latches[$1]++; else flops[$1]++; next }
  { chain[$1] = 1; length_[$1] = $2; latch_[$1] = $3; invert[$1] = ($5 == "yes") }
  END {
    for (c = 0; c < 16; c++) {
      if (!(c in chain)) { print "chain " c " is not in the report" > "/dev/stderr"; bad = 1 }
      if (flops[c] != length_[c] || latches[c] + 0 != latch_[c]) {
        print "chain " c ": report and listing disagree" > "/dev/stderr"; bad = 1
      }
      lengths = lengths (c ? ", " : "") length_[c]
      latch_list = latch_list (c ? ", " : "") latch_[c]
      inverts = inverts (c ? ", " : "") invert[c]
    }
    print "int chain_length [16] = (" lengths ");"
    print "int chain_latches [16] = (" latch_list ");"
    print "bit chain_inverts [16] = (" inverts ");"
    exit bad
  }' "$reports/scan_chain_order.txt" "$reports/scan_chains.txt" | sed "s/= (/= '{/; s/);/};/" \
  > "$out/scan_chains.svh" || fail "the chain reports do not agree"

# Compile the netlist with the cell and macro models
echo "scan-shift: compiling $netlist with Icarus Verilog"
iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" checks/scan_shift_tb.sv "$netlist" \
  "$out/scan_cells.v" checks/ICGx1_ASAP7_75t_L.v checks/ICGx4_ASAP7_75t_L.v checks/fakeram_256x128.v checks/fakeram_256x64.v \
  > "$out/scan_shift_compile.log" 2>&1 || { head -20 "$out/scan_shift_compile.log"; fail "the netlist does not compile"; }

# Shift, passing plusargs through
echo "scan-shift: simulating"
vvp -n "$out/scan_shift.vvp" "$@" 2>&1 | grep --line-buffered -v '\$finish called' | tee "$out/scan_shift.log"

summary=$(tail -n 1 "$out/scan_shift.log")
[[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] || fail "the simulation ended without a result"
[[ ${BASH_REMATCH[2]} -eq 0 && ${BASH_REMATCH[1]} -eq 16 ]]
