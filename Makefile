# tiber-kem build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/tiber_kem.toml
THREADS ?= 4
# Extra arguments of the full sign-off run, for example SIGNOFF_ARGS="--record". The command refuses
# --release with --record, since a release compares its figures with the committed record: run it on its own.
SIGNOFF_ARGS ?=
export TMPDIR := /tmp

.PHONY: all ci cases model-check bench function early clean

all: place

# Regenerate the test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

# Run the reference model's own checks
model-check:
	$(PYTHON) model/check_model.py

# Run the bench on the RTL under the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Run bench, mutants and coverage as CI does
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Judge constraints and taps on the placed database
early: build/flow/place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early -j $(THREADS)

include flow/flow.mk
include flow/views.mk
include checks/checks.mk
include checks/clock_check.mk
include checks/netlist_bench.mk
include checks/bus_plan.mk

# Own checks on the routed design, then the sign-off command in both modes. Both run to their end,
# and the target fails when either failed. A miss of an own check must stand in signoff/pending under
# its name.
ROUTED_CHECKS := four-state scan-shift-final vt-share-final floorplan-check-final clock-check netlist-bench views-check bus-plan-check
.PHONY: signoff own-checks worst-paths scan-shift-final vt-share-final floorplan-check-final
signoff: $(FLOW_OUT)/final.gds views
	@mkdir -p $(CHECKS_OUT)
	-CHECKS_OUT=$(CHECKS_OUT) checks/own_checks.sh $(ROUTED_CHECKS); echo $$? > $(CHECKS_OUT)/own_checks.status
	-signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); echo $$? > $(CHECKS_OUT)/signoff.status
	@failed=0; \
	test "$$(cat $(CHECKS_OUT)/own_checks.status)" = 0 || { echo "FAIL own checks: see $(CHECKS_OUT)/own_checks.txt"; failed=1; }; \
	test "$$(cat $(CHECKS_OUT)/signoff.status)" = 0 || { echo "FAIL signoff run $(SIGNOFF_CONFIG)"; failed=1; }; \
	exit $$failed

# Copy the worst paths of the last full sign-off run into runs/
worst-paths:
	$(PYTHON) flow/worst_paths.py build/signoff/tiber_kem > runs/worst_paths.txt

own-checks: $(FLOW_OUT)/final.gds
	CHECKS_OUT=$(CHECKS_OUT) checks/own_checks.sh $(ROUTED_CHECKS)

scan-shift-final: $(FLOW_OUT)/final.odb checks/scan_shift.sh checks/ICGx4_ASAP7_75t_L.v checks/scan_shift_tb.sv checks/scan_netlist.tcl
	CHECKS_OUT=$(CHECKS_OUT)/final SCAN_ODB=$(FLOW_OUT)/final.odb SCAN_REPORTS=$(FLOW_OUT)/reports checks/scan_shift.sh

vt-share-final: $(FLOW_OUT)/final.odb checks/vt_share.tcl
	$(MAKE) --no-print-directory vt-share VT_ODB=$(FLOW_OUT)/final.odb

# The spare flops, added with the clock tree, are scan cells in no chain
floorplan-check-final: $(FLOW_OUT)/final.odb flow/check_floorplan.tcl
	CHECK_DESIGN=$(FLOW_OUT)/final.odb SCAN_SPARE_PATTERN='spare_*_flop' $(OPENROAD) -log $(CHECKS_OUT)/floorplan_check_final.log flow/check_floorplan.tcl

# Everything CI runs on a landing. The function checks run beside the flow, and the checks of the
# placed design beside scan stitching, each check to its end whatever the others give.
CI_CHECKS := model-check four-state function place constraints-check early vt-share scan floorplan-check scan-shift
CI_JOBS := 6
ci:
	$(MAKE) --no-print-directory --keep-going --jobs=$(CI_JOBS) --output-sync=target $(CI_CHECKS)

clean:
	rm -rf build/flow build/signoff build/views
