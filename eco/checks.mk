# Own checks of release 1.1 on the ECO's final database

ECO_CHECKS_OUT := $(ECO_OUT)/checks
ECO_SIGNOFF_CONFIG := signoff/tiber_kem_eco.toml

# The ECO stitches its new axi_clk flops (INT_ENABLE bits 1 and 0 and the axil_irq register) into
# chain 3 behind its lockup latch. Every other chain keeps release 1.0's length.
ECO_SCAN_CHAIN := 3
ECO_SCAN_GROWTH := 3

# Spare flops are scan flops in no chain, with SE and SI on tie cells, so the floorplan and scan
# check leaves them out of the chains' flop count by name and holds them to their ties instead
ECO_SPARE_FLOPS := spare_*

# The checks that make signoff runs on the ECO, each to its end. A miss must stand in
# signoff/pending under the check's name.
ECO_ROUTED_CHECKS := eco-four-state eco-scan-shift eco-vt-share eco-floorplan-check eco-clock-check \
  eco-netlist-bench eco-views-check eco-bus-plan-check

.PHONY: eco-own-checks eco-scan-shift eco-vt-share eco-floorplan-check eco-clock-check eco-bus-plan-check

# The ECO's outputs are not prerequisites of its checks, so that a missing one fails the check
# instead of starting the ECO
eco-own-checks:
	CHECKS_OUT=$(ECO_CHECKS_OUT) checks/own_checks.sh $(ECO_ROUTED_CHECKS)

# Shift a pattern through all 16 chains of the final netlist, as the ECO's chain reports give them
eco-scan-shift:
	@mkdir -p $(ECO_CHECKS_OUT)/scan
	CHECKS_OUT=$(ECO_CHECKS_OUT)/scan SCAN_ODB=$(ECO_FLOW)/final.odb SCAN_REPORTS=$(ECO_FLOW)/reports \
	  checks/scan_shift.sh

# Count the final cells by threshold flavour, spares included
eco-vt-share:
	@mkdir -p $(ECO_CHECKS_OUT)
	VT_ODB=$(ECO_FLOW)/final.odb openroad -no_init -no_splash -threads 4 -exit -log $(ECO_CHECKS_OUT)/vt_share.log \
	  checks/vt_share.tcl

# Hold the final database to the floorplan, with release 1.0's chain lengths and chain 3 grown
# by the new flops
eco-floorplan-check:
	@mkdir -p $(ECO_CHECKS_OUT)
	lengths=$$(awk -v chain=$(ECO_SCAN_CHAIN) -v growth=$(ECO_SCAN_GROWTH) \
	  'NR > 1 { printf "%d ", $$2 + ($$1 == chain ? growth : 0) }' $(FLOW_OUT)/reports/scan_chains.txt) && \
	  [ -n "$$lengths" ] || { echo "FAIL eco-floorplan-check: no chain lengths in $(FLOW_OUT)/reports/scan_chains.txt"; exit 1; }; \
	echo "eco-floorplan-check: chain lengths $$lengths"; \
	CHECK_DESIGN=$(ECO_FLOW)/final.odb SCAN_CHAIN_LENGTHS="$$lengths" SCAN_SPARE_PATTERN='$(ECO_SPARE_FLOPS)' \
	  $(OPENROAD) -log $(ECO_CHECKS_OUT)/floorplan_check.log flow/check_floorplan.tcl

# Measure clock insertion, skew and SRAM clock slew at every corner
eco-clock-check:
	@mkdir -p $(ECO_CHECKS_OUT)/clock
	CHECKS_OUT=$(ECO_CHECKS_OUT)/clock FLOW_OUT=$(ECO_FLOW) FUNC_SDC=eco/func.sdc checks/clock_check.sh

# Hold the bus plan's stations, layers and stage slacks to the final database
eco-bus-plan-check:
	@mkdir -p $(ECO_CHECKS_OUT)
	CHECKS_OUT=$(ECO_CHECKS_OUT) FLOW_OUT=$(ECO_FLOW) BUS_PLAN_ODB=$(ECO_FLOW)/final.odb \
	  BUS_PLAN_SPEF=$(ECO_FLOW)/final.spef FUNC_SDC=eco/func.sdc checks/bus_plan_check.sh

include eco/views.mk
