# Clock insertion and skew of the routed design

CHECKS_OUT ?= build/checks
FLOW_OUT ?= build/flow

.PHONY: clock-check

# Measure every corner in its own session
clock-check: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef checks/clock_check.sh checks/clock_check.tcl
	@mkdir -p $(CHECKS_OUT)
	CHECKS_OUT=$(CHECKS_OUT) FLOW_OUT=$(FLOW_OUT) checks/clock_check.sh
