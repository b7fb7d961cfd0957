# Own checks of release 1.2 on its final database

ECO12_CHECKS_OUT ?= build/eco_1_2/checks
ifndef ECO12_FLOW
ECO12_FLOW := build/eco_1_2/flow
endif

# Release 1.1 added three axi_clk flops to chain 3 and release 1.2 adds its spare flop, now INT_ENABLE
# bit 2. Every other chain keeps release 1.0's length.
ECO12_SCAN_CHAIN := 3
ECO12_SCAN_GROWTH := 4

# Unused spare flops stay out of the chains. The spare flop that release 1.2 uses is a chain flop, so
# the cells that map.py lists as used are taken out of the spare pattern. Every cell of release 1.1's
# spare list, used or not, must keep its master and place.
ECO12_SPARE_FLOPS := spare_*
ECO12_USED_CELLS = $(ECO12_FLOW)/used_cells.txt
ECO12_SPARE_LIST := eco/spares.txt

# The checks that make signoff runs on release 1.2, each to its end. A miss must stand in
# signoff/pending under the check's name.
ECO12_ROUTED_CHECKS := eco12-four-state eco12-scan-shift eco12-vt-share eco12-floorplan-check eco12-clock-check \
  eco12-netlist-bench eco12-views-check eco12-bus-plan-check

.PHONY: eco12-own-checks eco12-scan-shift eco12-vt-share eco12-floorplan-check eco12-clock-check eco12-bus-plan-check

# The outputs of release 1.2 are not prerequisites of its checks, so that a missing one fails the
# check instead of starting the ECO
eco12-own-checks:
	CHECKS_OUT=$(ECO12_CHECKS_OUT) checks/own_checks.sh $(ECO12_ROUTED_CHECKS)

# Shift a pattern through all 16 chains of the final netlist, as release 1.2's chain reports give them
eco12-scan-shift:
	@mkdir -p $(ECO12_CHECKS_OUT)/scan
	CHECKS_OUT=$(ECO12_CHECKS_OUT)/scan SCAN_ODB=$(ECO12_FLOW)/final.odb SCAN_REPORTS=$(ECO12_FLOW)/reports \
	  checks/scan_shift.sh

# Count the final cells by threshold flavour, spares included
eco12-vt-share:
	@mkdir -p $(ECO12_CHECKS_OUT)
	VT_ODB=$(ECO12_FLOW)/final.odb openroad -no_init -no_splash -threads 4 -exit -log $(ECO12_CHECKS_OUT)/vt_share.log \
	  checks/vt_share.tcl

# Hold the final database to the floorplan with a patched copy of release 1.0's check, which also
# holds every spare cell to its place and its inputs to a driver. The copy is made afresh each time,
# so that a patch that no longer applies stops the check.
eco12-floorplan-check:
	@mkdir -p $(ECO12_CHECKS_OUT)
	cp flow/check_floorplan.tcl $(ECO12_CHECKS_OUT)/check_floorplan.tcl
	patch -s -p1 -F 0 --force --no-backup-if-mismatch --reject-file=- $(ECO12_CHECKS_OUT)/check_floorplan.tcl \
	  < eco/1_2/floorplan.patch \
	  || { echo "FAIL eco12-floorplan-check: eco/1_2/floorplan.patch does not apply to flow/check_floorplan.tcl"; exit 1; }
	lengths=$$(awk -v chain=$(ECO12_SCAN_CHAIN) -v growth=$(ECO12_SCAN_GROWTH) \
	  'NR > 1 { printf "%d ", $$2 + ($$1 == chain ? growth : 0) }' $(FLOW_OUT)/reports/scan_chains.txt) && \
	  [ -n "$$lengths" ] || { echo "FAIL eco12-floorplan-check: no chain lengths in $(FLOW_OUT)/reports/scan_chains.txt"; exit 1; }; \
	used=$$(grep -v '^#' $(ECO12_USED_CELLS) | tr '\n' ' ') && [ -n "$${used// }" ] || \
	  { echo "FAIL eco12-floorplan-check: no used spare cells in $(ECO12_USED_CELLS)"; exit 1; }; \
	echo "eco12-floorplan-check: chain lengths $$lengths"; \
	echo "eco12-floorplan-check: spare cells in use $$used"; \
	CHECK_DESIGN=$(ECO12_FLOW)/final.odb SCAN_CHAIN_LENGTHS="$$lengths" SCAN_SPARE_PATTERN='$(ECO12_SPARE_FLOPS)' \
	  SCAN_SPARE_USED="$$used" SPARE_LIST=$(ECO12_SPARE_LIST) \
	  $(OPENROAD) -log $(ECO12_CHECKS_OUT)/floorplan_check.log $(ECO12_CHECKS_OUT)/check_floorplan.tcl

# Measure clock insertion, skew and SRAM clock slew at every corner
eco12-clock-check:
	@mkdir -p $(ECO12_CHECKS_OUT)/clock
	CHECKS_OUT=$(ECO12_CHECKS_OUT)/clock FLOW_OUT=$(ECO12_FLOW) FUNC_SDC=eco/func.sdc checks/clock_check.sh

# Hold the bus plan's stations, layers and stage slacks to the final database and its extraction
eco12-bus-plan-check:
	@mkdir -p $(ECO12_CHECKS_OUT)
	CHECKS_OUT=$(ECO12_CHECKS_OUT) FLOW_OUT=$(ECO12_FLOW) BUS_PLAN_ODB=$(ECO12_FLOW)/final.odb \
	  BUS_PLAN_SPEF=$(ECO12_FLOW)/final.spef FUNC_SDC=eco/func.sdc checks/bus_plan_check.sh

include eco/1_2/views.mk
