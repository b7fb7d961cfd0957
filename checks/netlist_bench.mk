# Netlist bench

NETLIST_BENCH_SOURCES := checks/netlist_bench.sh checks/ICGx1_ASAP7_75t_L.v checks/ICGx4_ASAP7_75t_L.v \
  tb/kem_tb_pkg.sv tb/tiber_kem_tb.sv tb/fakeram_256x128.sv tb/fakeram_256x64.sv

.PHONY: netlist-bench

# Run the workload on the routed netlist and check both fixed latencies
netlist-bench: $(FLOW_OUT)/final.v $(NETLIST_BENCH_SOURCES)
	@mkdir -p $(CHECKS_OUT)
	CHECKS_OUT=$(CHECKS_OUT) NETLIST=$(FLOW_OUT)/final.v checks/netlist_bench.sh
