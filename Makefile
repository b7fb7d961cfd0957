# tiber-kem build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/tiber_kem.toml
THREADS ?= 4
# Extra arguments of the full sign-off runs, for example SIGNOFF_ARGS="--record", or for one release alone
# (SIGNOFF_ARGS_1_2="--record"). The command refuses --release with --record, since a release compares its
# figures with the committed record: run it on its own.
SIGNOFF_ARGS ?=
SIGNOFF_ARGS_1_0 ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_1_1 ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_1_2 ?= $(SIGNOFF_ARGS)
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
include eco/eco.mk
include eco/1_2/eco.mk

# Releases 1.0, 1.1 and 1.2: own checks on each routed design, then the sign-off command on each
# configuration in both modes. Every step runs to its end, and the target fails when any of them
# failed. A miss of an own check must stand in signoff/pending under its name.
ROUTED_CHECKS := four-state scan-shift-final vt-share-final floorplan-check-final clock-check netlist-bench views-check bus-plan-check
.PHONY: signoff own-checks worst-paths scan-shift-final vt-share-final floorplan-check-final
# Run every release's own checks, then the three sign-off runs, at most two at a time, each on THREADS
# threads, and fail if any of the six failed. Three runs side by side need more than the build machine's
# 48 GB (run r17: the kernel stopped release 1.2's run for want of memory), so 1.2 follows 1.1.
signoff: $(FLOW_OUT)/final.gds views eco eco-views eco12 eco12-views
	@mkdir -p $(CHECKS_OUT) $(ECO_CHECKS_OUT) $(ECO12_CHECKS_OUT)
	-CHECKS_OUT=$(CHECKS_OUT) checks/own_checks.sh $(ROUTED_CHECKS); echo $$? > $(CHECKS_OUT)/own_checks.status
	-CHECKS_OUT=$(ECO_CHECKS_OUT) checks/own_checks.sh $(ECO_ROUTED_CHECKS); echo $$? > $(ECO_CHECKS_OUT)/own_checks.status
	-CHECKS_OUT=$(ECO12_CHECKS_OUT) checks/own_checks.sh $(ECO12_ROUTED_CHECKS); echo $$? > $(ECO12_CHECKS_OUT)/own_checks.status
	@rm -f $(CHECKS_OUT)/signoff.status $(ECO_CHECKS_OUT)/signoff.status $(ECO12_CHECKS_OUT)/signoff.status
	-( signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS_1_0) > $(CHECKS_OUT)/signoff.log 2>&1; \
	  echo $$? > $(CHECKS_OUT)/signoff.status ) & \
	( signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS_1_1) > $(ECO_CHECKS_OUT)/signoff.log 2>&1; \
	  echo $$? > $(ECO_CHECKS_OUT)/signoff.status; \
	  signoff run $(ECO12_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS_1_2) > $(ECO12_CHECKS_OUT)/signoff.log 2>&1; \
	  echo $$? > $(ECO12_CHECKS_OUT)/signoff.status ) & \
	wait; cat $(CHECKS_OUT)/signoff.log $(ECO_CHECKS_OUT)/signoff.log $(ECO12_CHECKS_OUT)/signoff.log
	@failed=0; \
	test "$$(cat $(CHECKS_OUT)/own_checks.status)" = 0 || { echo "FAIL own checks of release 1.0: see $(CHECKS_OUT)/own_checks.txt"; failed=1; }; \
	test "$$(cat $(ECO_CHECKS_OUT)/own_checks.status)" = 0 || { echo "FAIL own checks of release 1.1: see $(ECO_CHECKS_OUT)/own_checks.txt"; failed=1; }; \
	test "$$(cat $(ECO12_CHECKS_OUT)/own_checks.status)" = 0 || { echo "FAIL own checks of release 1.2: see $(ECO12_CHECKS_OUT)/own_checks.txt"; failed=1; }; \
	test "$$(cat $(CHECKS_OUT)/signoff.status)" = 0 || { echo "FAIL signoff run $(SIGNOFF_CONFIG)"; failed=1; }; \
	test "$$(cat $(ECO_CHECKS_OUT)/signoff.status)" = 0 || { echo "FAIL signoff run $(ECO_SIGNOFF_CONFIG)"; failed=1; }; \
	test "$$(cat $(ECO12_CHECKS_OUT)/signoff.status)" = 0 || { echo "FAIL signoff run $(ECO12_SIGNOFF_CONFIG)"; failed=1; }; \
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

floorplan-check-final: $(FLOW_OUT)/final.odb flow/check_floorplan.tcl
	CHECK_DESIGN=$(FLOW_OUT)/final.odb $(OPENROAD) -log $(CHECKS_OUT)/floorplan_check_final.log flow/check_floorplan.tcl

# Everything CI runs on a landing. The function checks run beside the flow, and the checks of the
# placed design beside scan stitching, each check to its end whatever the others give.
CI_CHECKS := model-check four-state function place constraints-check early vt-share scan floorplan-check scan-shift \
  eco-four-state eco-bench eco12-four-state eco12-bench
CI_JOBS := 6
ci:
	$(MAKE) --no-print-directory --keep-going --jobs=$(CI_JOBS) --output-sync=target $(CI_CHECKS)

clean:
	rm -rf build/flow build/signoff build/views
