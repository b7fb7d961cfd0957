# Release 1.1 function checks

.PHONY: eco-four-state eco-netlist-bench eco-bench

# Run the patched bench (every run, the interrupt test among them) under the sign-off command with
# the ECO's configuration; CI runs it, so that the patches in eco/ keep applying and passing
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(THREADS)

# Reset the patched RTL from an unknown state, axil_irq among the outputs
eco-four-state: eco-src
	@mkdir -p $(ECO_OUT)/checks
	CHECKS_OUT=$(ECO_OUT)/checks RTL_DIR=$(ECO_SRC)/rtl CHECKS_DIR=$(ECO_SRC)/checks $(ECO_SRC)/checks/four_state.sh

# Run the workload and the interrupt test on the ECO's final netlist. The netlist is not a
# prerequisite, so that a missing one fails the check instead of starting the ECO.
eco-netlist-bench: eco-src
	@mkdir -p $(ECO_OUT)/checks
	CHECKS_OUT=$(ECO_OUT)/checks NETLIST=$(ECO_OUT)/flow/final.v SOURCE_DIR=$(ECO_SRC) BENCH_TESTS="workload irq" \
	  $(ECO_SRC)/checks/netlist_bench.sh
