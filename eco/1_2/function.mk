# Release 1.2 sources and function checks

ECO12_OUT := build/eco_1_2
ECO12_SRC := $(ECO12_OUT)/src
ECO12_SIGNOFF_CONFIG := signoff/tiber_kem_1_2.toml
ECO12_CHECKS_OUT ?= $(ECO12_OUT)/checks
ECO12_NETLIST := $(ECO12_OUT)/flow/final.v

# Release 1.1's patches first, then release 1.2's
ECO12_BASE_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/checks.patch eco/model.patch)
ECO12_PATCHES := $(wildcard eco/1_2/rtl.patch eco/1_2/bench.patch eco/1_2/checks.patch eco/1_2/model.patch)

.PHONY: eco12-src eco12-bench eco12-four-state eco12-netlist-bench

# Copy the sources and apply both releases' patches. The copy is made afresh each time, so that a
# patch that no longer applies stops the build, and it replaces the last one only when it differs.
eco12-src:
	@rm -rf $(ECO12_SRC).new && mkdir -p $(ECO12_SRC).new
	@cp -r rtl tb checks model $(ECO12_SRC).new/
	@for patch in $(ECO12_BASE_PATCHES) $(ECO12_PATCHES); do \
	  echo "eco12-src: applying $$patch"; \
	  patch -s -p1 -d $(ECO12_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if [ -d $(ECO12_SRC) ] && diff -r -q $(ECO12_SRC) $(ECO12_SRC).new > /dev/null; then \
	  rm -rf $(ECO12_SRC).new; echo "eco12-src: $(ECO12_SRC) unchanged"; \
	else \
	  rm -rf $(ECO12_SRC) && mv $(ECO12_SRC).new $(ECO12_SRC) && echo "eco12-src: wrote $(ECO12_SRC)"; \
	fi

# Run the patched bench, the WAIT_INDEX interrupt test among its runs, under the sign-off command
# with release 1.2's configuration
eco12-bench: eco12-src
	signoff run $(ECO12_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco12_bench -j $(THREADS)

# Reset the patched RTL from an unknown state, then enable every interrupt source, with axil_irq
# among the outputs
eco12-four-state: eco12-src
	@mkdir -p $(ECO12_CHECKS_OUT)
	CHECKS_OUT=$(ECO12_CHECKS_OUT) RTL_DIR=$(ECO12_SRC)/rtl CHECKS_DIR=$(ECO12_SRC)/checks $(ECO12_SRC)/checks/four_state.sh

# Run the workload and both interrupt tests on release 1.2's final netlist. The netlist is not a
# prerequisite, so that a missing one fails the check instead of starting the ECO.
eco12-netlist-bench: eco12-src
	@mkdir -p $(ECO12_CHECKS_OUT)
	CHECKS_OUT=$(ECO12_CHECKS_OUT) NETLIST=$(ECO12_NETLIST) SOURCE_DIR=$(ECO12_SRC) BENCH_TESTS="workload irq irq_wait" \
	  $(ECO12_SRC)/checks/netlist_bench.sh
