# Bus plan against the routed design

CHECKS_OUT ?= build/checks
FLOW_OUT ?= build/flow
BUS_PLAN_ODB ?= $(FLOW_OUT)/final.odb
BUS_PLAN_SPEF ?= $(FLOW_OUT)/final.spef

.PHONY: bus-plan-check bus-plan-table

# The routed files are not prerequisites, so that a missing one fails the check instead of
# starting the flow
bus-plan-check: doc/bus_plan.rst checks/bus_plan_check.sh checks/bus_plan_check.tcl constraints/func.sdc
	@mkdir -p $(CHECKS_OUT)
	CHECKS_OUT=$(CHECKS_OUT) FLOW_OUT=$(FLOW_OUT) BUS_PLAN_ODB=$(BUS_PLAN_ODB) BUS_PLAN_SPEF=$(BUS_PLAN_SPEF) \
	  checks/bus_plan_check.sh

# Renew the table's stage-slack column and run name from the check's last log: make bus-plan-table RUN=r09
bus-plan-table:
	@test -n "$(RUN)" || { echo "bus-plan-table: name the run, for example RUN=r09"; exit 1; }
	$(PYTHON) checks/bus_plan_table.py $(CHECKS_OUT)/bus_plan_check.log $(RUN)
