# Implementation flow of tiber_kem: one script a stage, each reading the previous database

FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT := build/flow
FLOW_THREADS := 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export FLOW_OUT
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FUNC_SDC := constraints/func.sdc
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# The stages from the clock tree on run on 12 of the machine's 15 cores, as CI does not reach
# them and a full run has the machine to itself (run r09; r08 ran them on 8)
ROUTE_THREADS := 12
OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# The post-route repair reroutes the whole block, on the same 12 threads. The incremental repair
# after it runs one round and routes its changes as the fix stage does.
ECO_THREADS := 12

# The incremental repair's detailed routing holds the whole block: on 12 threads it reached the
# machine's 48 GB, so it runs on 8
REPAIR_THREADS := 8

# The last fixes after it route the same way, on the same 8 threads
FIX_THREADS := 8

# Add each stage's wall time to one file
stage_time = /usr/bin/time -a -o $(FLOW_OUT)/logs/stage_times.txt -f "$(1) %e s"
TIMED = $(call stage_time,$(@F))

.PHONY: synth floorplan pdn place scan floorplan-check constraints-check placement-picture cts groute route eco repair fix mend final \
  adopt-build flow-status FORCE

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
place: $(FLOW_OUT)/place.odb
scan: $(FLOW_OUT)/scan.odb
cts: $(FLOW_OUT)/cts.odb
groute: $(FLOW_OUT)/groute.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
repair: $(FLOW_OUT)/repair.odb
fix: $(FLOW_OUT)/fix.odb
mend: $(FLOW_OUT)/mend.odb
final: $(FLOW_OUT)/final.gds

# Stage inputs
#
# A stage reruns when the content of its inputs changes, and never for file dates alone, because a
# fresh checkout dates every source after a restored build/. Each stage lists the files it reads,
# the values it runs with and the stages whose outputs it reads. Its stamp in build/flow/stamps
# holds their hashes and the hashes of its outputs, so a rerun of one stage whose outputs come
# out different also reruns the stages after it.
synth_FILES := $(RTL_FILES) flow/synth.tcl $(FUNC_SDC)
synth_VALUES := FLOW_HOME=$(FLOW_HOME)
synth_AFTER :=
synth_OUTPUTS := $(FLOW_OUT)/synth.v

floorplan_FILES := flow/floorplan.tcl flow/pin_order.tcl flow/kit.tcl $(FUNC_SDC)
floorplan_VALUES := FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS)
floorplan_AFTER := synth
floorplan_OUTPUTS := $(FLOW_OUT)/floorplan.odb

pdn_FILES := flow/pdn.tcl flow/kit.tcl
pdn_VALUES := FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS)
pdn_AFTER := floorplan
pdn_OUTPUTS := $(FLOW_OUT)/pdn.odb

place_FILES := flow/place.tcl flow/kit.tcl $(FUNC_SDC)
place_VALUES := FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS)
place_AFTER := pdn
place_OUTPUTS := $(FLOW_OUT)/place.odb

scan_FILES := flow/scan.tcl flow/kit.tcl $(FUNC_SDC)
scan_VALUES := FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS)
scan_AFTER := place
scan_OUTPUTS := $(FLOW_OUT)/scan.odb

cts_FILES := flow/cts.tcl flow/spares.tcl flow/clock_report.tcl flow/report.tcl flow/netnames.tcl flow/kit.tcl $(FUNC_SDC)
cts_VALUES := FLOW_HOME=$(FLOW_HOME) ROUTE_THREADS=$(ROUTE_THREADS)
cts_AFTER := scan
cts_OUTPUTS := $(FLOW_OUT)/cts.odb

groute_FILES := flow/groute.tcl flow/bus_layers.tcl flow/report.tcl flow/kit.tcl $(FUNC_SDC)
groute_VALUES := FLOW_HOME=$(FLOW_HOME) ROUTE_THREADS=$(ROUTE_THREADS)
groute_AFTER := cts
groute_OUTPUTS := $(FLOW_OUT)/groute.odb

route_FILES := flow/route.tcl flow/kit.tcl
route_VALUES := FLOW_HOME=$(FLOW_HOME) ROUTE_THREADS=$(ROUTE_THREADS)
route_AFTER := groute
route_OUTPUTS := $(FLOW_OUT)/route.odb

extract_FILES := flow/extract.tcl flow/netnames.tcl
extract_VALUES := FLOW_HOME=$(FLOW_HOME) ROUTE_THREADS=$(ROUTE_THREADS)
extract_AFTER := route
extract_OUTPUTS := $(FLOW_OUT)/route.spef

# The repair reads another database or SPEF, or writes elsewhere, when these are set
eco_FILES := flow/eco.tcl flow/report.tcl flow/kit.tcl $(FUNC_SDC)
eco_VALUES := FLOW_HOME=$(FLOW_HOME) ECO_THREADS=$(ECO_THREADS) ECO_SOURCE=$(ECO_SOURCE) ECO_SPEF=$(ECO_SPEF) \
  ECO_RESULT=$(ECO_RESULT)
eco_AFTER := route extract
eco_OUTPUTS := $(FLOW_OUT)/eco.odb

# The incremental repair rounds on the extracted wires, after the post-route repair
repair_FILES := flow/repair.tcl flow/incremental.tcl flow/droute.tcl flow/droute.sh flow/extract.tcl flow/report.tcl \
  flow/netnames.tcl flow/kit.tcl $(FUNC_SDC)
repair_VALUES := FLOW_HOME=$(FLOW_HOME) REPAIR_THREADS=$(REPAIR_THREADS)
repair_AFTER := eco
repair_OUTPUTS := $(FLOW_OUT)/repair.odb

# One more round on the extracted wires for the last misses
fix_FILES := flow/fix.tcl flow/clock_mend.tcl flow/incremental.tcl flow/droute.tcl flow/droute.sh flow/extract.tcl flow/report.tcl flow/netnames.tcl flow/kit.tcl \
  $(FUNC_SDC)
fix_VALUES := FLOW_HOME=$(FLOW_HOME) FIX_THREADS=$(FIX_THREADS)
fix_AFTER := repair
fix_OUTPUTS := $(FLOW_OUT)/fix.odb

# The last mends of port buffers and clock buffers, on the fixed database
mend_FILES := flow/mend.tcl flow/incremental.tcl flow/droute.tcl flow/droute.sh flow/extract.tcl flow/report.tcl \
  flow/netnames.tcl flow/kit.tcl $(FUNC_SDC)
mend_VALUES := FLOW_HOME=$(FLOW_HOME) FIX_THREADS=$(FIX_THREADS)
mend_AFTER := fix
mend_OUTPUTS := $(FLOW_OUT)/mend.odb

final_FILES := flow/final.tcl flow/report.tcl flow/netnames.tcl flow/kit.tcl $(FUNC_SDC)
final_VALUES := FLOW_HOME=$(FLOW_HOME) ROUTE_THREADS=$(ROUTE_THREADS)
final_AFTER := mend
final_OUTPUTS := $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef

gds_FILES := $(FLOW_OUT)/klayout.lyt
gds_VALUES := FLOW_HOME=$(FLOW_HOME)
gds_AFTER := final
gds_OUTPUTS := $(FLOW_OUT)/final.gds

FLOW_STAGES := synth floorplan pdn place scan cts groute route extract eco repair fix mend final gds
STAMPS := $(FLOW_OUT)/stamps

# List a stage's inputs, one hash a line
stage_inputs = { sha256sum $($(1)_FILES) | sed 's/^/file /'; \
  printf 'value %s\n' $($(1)_VALUES); \
  for stamp in $(patsubst %,$(STAMPS)/%.stamp,$($(1)_AFTER)); do \
    echo "after $$(cat $$stamp 2>/dev/null | sha256sum | cut -c1-64)  $$stamp"; \
  done; }

# Judge a stage: fresh when its stamp lists exactly the present inputs and every output exists.
# Outputs without any stamp come from a build made before the stamps.
stage_check = $(shell \
  if [ ! -f $(STAMPS)/$(1).stamp ]; then \
    ls $($(1)_OUTPUTS) 2> /dev/null | grep -q . && echo unstamped || echo stale; \
  elif cmp -s <($(call stage_inputs,$(1)) 2> /dev/null) <(grep -v '^output ' $(STAMPS)/$(1).stamp) && \
    ls $($(1)_OUTPUTS) > /dev/null 2>&1; then \
    echo fresh; \
  else \
    echo stale; \
  fi)

# Judge the stages in order, since a stage is stale whenever one it reads is not fresh
define stage_state
$(1)_CHECK := $(call stage_check,$(1))
$(1)_STATE := $$(if $$(filter-out fresh,$$(foreach upstream,$$($(1)_AFTER),$$($$(upstream)_STATE))),stale,$$($(1)_CHECK))
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_state,$(stage))))

UNSTAMPED := $(strip $(foreach stage,$(FLOW_STAGES),$(if $(filter unstamped,$($(stage)_CHECK)),$(stage))))
ifneq ($(UNSTAMPED),)
  ifeq ($(filter adopt-build,$(MAKECMDGOALS)),)
    $(warning flow: outputs without a stamp in $(FLOW_OUT) ($(UNSTAMPED)): make adopt-build keeps them)
  endif
endif

# Run a stage only when it is not fresh
stage_needs = $(if $(filter fresh,$($(1)_STATE)),,FORCE)

# Refuse to overwrite outputs that have no stamp, then mark the stage as started. The mark never
# matches any inputs, so a stage that fails or is stopped runs again.
define stage_begin
@mkdir -p $(STAMPS) $(FLOW_OUT)/logs $(FLOW_OUT)/reports
@if [ ! -f $(STAMPS)/$(1).stamp ] && ls $($(1)_OUTPUTS) 2> /dev/null | grep -q .; then \
  echo "flow: $($(1)_OUTPUTS) has no stamp: make adopt-build keeps it, make clean removes it"; \
  exit 1; \
fi
@{ echo started; $(call stage_inputs,$(1)); } > $(STAMPS)/$(1).stamp
endef

# Stamp the stage with the inputs it started from and the outputs it wrote
define stage_end
@outputs=$$(sha256sum $($(1)_OUTPUTS)) && \
  { grep -v '^started$$' $(STAMPS)/$(1).stamp; sed 's/^/output /' <<< "$$outputs"; } > $(STAMPS)/$(1).stamp.new && \
  mv $(STAMPS)/$(1).stamp.new $(STAMPS)/$(1).stamp
@echo "flow: stamped $(1)"
endef

FORCE:

$(FLOW_OUT)/synth.v: $(call stage_needs,synth)
	$(call stage_begin,synth)
	$(TIMED) yosys -q -l $(FLOW_OUT)/logs/synth.log -c flow/synth.tcl
	$(call stage_end,synth)

$(FLOW_OUT)/floorplan.odb: $(call stage_needs,floorplan) | $(FLOW_OUT)/synth.v
	$(call stage_begin,floorplan)
	$(TIMED) $(OPENROAD) -log $(FLOW_OUT)/logs/floorplan.log flow/floorplan.tcl
	$(call stage_end,floorplan)

$(FLOW_OUT)/pdn.odb: $(call stage_needs,pdn) | $(FLOW_OUT)/floorplan.odb
	$(call stage_begin,pdn)
	$(TIMED) $(OPENROAD) -log $(FLOW_OUT)/logs/pdn.log flow/pdn.tcl
	$(call stage_end,pdn)

$(FLOW_OUT)/place.odb: $(call stage_needs,place) | $(FLOW_OUT)/pdn.odb
	$(call stage_begin,place)
	$(TIMED) $(OPENROAD) -log $(FLOW_OUT)/logs/place.log flow/place.tcl
	$(call stage_end,place)

$(FLOW_OUT)/scan.odb: $(call stage_needs,scan) | $(FLOW_OUT)/place.odb
	$(call stage_begin,scan)
	$(TIMED) $(OPENROAD) -log $(FLOW_OUT)/logs/scan.log flow/scan.tcl
	$(call stage_end,scan)

$(FLOW_OUT)/cts.odb: $(call stage_needs,cts) | $(FLOW_OUT)/scan.odb
	$(call stage_begin,cts)
	$(TIMED) $(OPENROAD_ROUTE) -log $(FLOW_OUT)/logs/cts.log flow/cts.tcl
	$(TIMED) $(OPENROAD_ROUTE) -log $(FLOW_OUT)/logs/cts_clocks.log flow/clock_report.tcl
	$(call stage_end,cts)

$(FLOW_OUT)/groute.odb: $(call stage_needs,groute) | $(FLOW_OUT)/cts.odb
	$(call stage_begin,groute)
	$(TIMED) $(OPENROAD_ROUTE) -log $(FLOW_OUT)/logs/groute.log flow/groute.tcl
	$(call stage_end,groute)

$(FLOW_OUT)/route.odb: $(call stage_needs,route) | $(FLOW_OUT)/groute.odb
	$(call stage_begin,route)
	$(TIMED) $(OPENROAD_ROUTE) -log $(FLOW_OUT)/logs/route.log flow/route.tcl
	$(call stage_end,route)

$(FLOW_OUT)/route.spef: $(call stage_needs,extract) | $(FLOW_OUT)/route.odb
	$(call stage_begin,extract)
	EXTRACT_DB=$(FLOW_OUT)/route.odb EXTRACT_SPEF=$@ $(TIMED) $(OPENROAD_ROUTE) -log $(FLOW_OUT)/logs/extract.log flow/extract.tcl
	$(call stage_end,extract)

$(FLOW_OUT)/eco.odb: $(call stage_needs,eco) | $(FLOW_OUT)/route.odb $(FLOW_OUT)/route.spef
	$(call stage_begin,eco)
	$(TIMED) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit -log $(FLOW_OUT)/logs/eco.log flow/eco.tcl
	$(call stage_end,eco)

$(FLOW_OUT)/repair.odb: $(call stage_needs,repair) | $(FLOW_OUT)/eco.odb
	$(call stage_begin,repair)
	$(TIMED) openroad -no_init -no_splash -threads $(REPAIR_THREADS) -exit -log $(FLOW_OUT)/logs/repair.log flow/repair.tcl
	$(call stage_time,repair_route) flow/droute.sh repair $(REPAIR_THREADS)
	$(call stage_end,repair)

$(FLOW_OUT)/fix.odb: $(call stage_needs,fix) | $(FLOW_OUT)/repair.odb
	$(call stage_begin,fix)
	$(TIMED) openroad -no_init -no_splash -threads $(FIX_THREADS) -exit -log $(FLOW_OUT)/logs/fix.log flow/fix.tcl
	$(call stage_time,fix_route) flow/droute.sh fix $(FIX_THREADS)
	$(call stage_end,fix)

$(FLOW_OUT)/mend.odb: $(call stage_needs,mend) | $(FLOW_OUT)/fix.odb
	$(call stage_begin,mend)
	$(TIMED) openroad -no_init -no_splash -threads $(FIX_THREADS) -exit -log $(FLOW_OUT)/logs/mend.log flow/mend.tcl
	$(call stage_time,mend_route) flow/droute.sh mend $(FIX_THREADS)
	$(call stage_end,mend)

$(final_OUTPUTS) &: $(call stage_needs,final) | $(FLOW_OUT)/mend.odb
	$(call stage_begin,final)
	$(call stage_time,final.odb) $(OPENROAD_ROUTE) -log $(FLOW_OUT)/logs/final.log flow/final.tcl
	$(call stage_end,final)

# Point the technology file at the LEFs from the DEF's folder, where KLayout looks for them
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef)
$(FLOW_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(FLOW_OUT)
	sed 's,<lef-files>.*</lef-files>,$(foreach lef,$(GDS_LEFS),<lef-files>$(shell realpath -m --relative-to=$(FLOW_OUT) $(lef))</lef-files>),' $< > $@

# Stream the GDS with the platform's layer map, cells kept as instances. The SRAMs have no
# layout in the platform and stay empty cells.
$(FLOW_OUT)/final.gds: $(call stage_needs,gds) | $(FLOW_OUT)/final.def $(FLOW_OUT)/klayout.lyt
	$(call stage_begin,gds)
	GDS_ALLOW_EMPTY='fakeram_.*' $(TIMED) klayout -zz \
	  -rd design_name=tiber_kem -rd in_def=$(FLOW_OUT)/final.def -rd tech_file=$(FLOW_OUT)/klayout.lyt \
	  -rd layer_map= -rd seal_file= -rd in_files=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/logs/gds.log 2>&1
	$(call stage_end,gds)

# Stamp the outputs of a restored build/ from the present inputs, in stage order. Only outputs
# without a stamp are taken, and they must have been built from the present sources.
stage_adopt = if [ -f $(STAMPS)/$(1).stamp ]; then \
    echo "adopt-build: $(1) keeps its stamp"; \
  elif ls $($(1)_OUTPUTS) > /dev/null 2>&1; then \
    outputs=$$(sha256sum $($(1)_OUTPUTS)) && \
      { $(call stage_inputs,$(1)); sed 's/^/output /' <<< "$$outputs"; } > $(STAMPS)/$(1).stamp && \
      echo "adopt-build: stamped $(1) from the present inputs"; \
  else \
    echo "adopt-build: $(1) has no output"; \
  fi

adopt-build:
	@mkdir -p $(STAMPS)
	@$(foreach stage,$(FLOW_STAGES),$(call stage_adopt,$(stage)) && ) true

# Show which stages a build would run
flow-status:
	@$(foreach stage,$(FLOW_STAGES),echo "$(stage): $($(stage)_STATE)";)

# Draw the routed layout into runs/layout.png
include flow/picture.mk

# Hold the placed design to the floorplan and scan targets
floorplan-check: $(FLOW_OUT)/scan.odb
	$(OPENROAD) -log $(FLOW_OUT)/logs/floorplan_check.log flow/check_floorplan.tcl

# Hold the placed design to its constraints: no unconstrained endpoint, no constraint that
# matches nothing, every macro legal
constraints-check: $(FLOW_OUT)/place.odb
	$(OPENROAD) -log $(FLOW_OUT)/logs/check_constraints.log flow/check_constraints.tcl
	@if grep -q "STA-0366" $(FLOW_OUT)/logs/check_constraints.log; then \
	  echo "FAIL sdc: constraints name objects that do not exist:"; \
	  grep "STA-0366" $(FLOW_OUT)/logs/check_constraints.log | sort -u | head -5; \
	  exit 1; \
	fi
	@echo "PASS sdc: every constraint matches an object"

# Render the placed design (macros, cell density, pins) into runs/placement.png
placement-picture: $(FLOW_OUT)/place.odb flow/placement_dump.tcl flow/placement_picture.py
	$(OPENROAD) -log $(FLOW_OUT)/logs/placement_dump.log flow/placement_dump.tcl
	klayout -zz -rd source=$(FLOW_OUT)/reports/placement_dump.txt -rd output=runs/placement.png -r flow/placement_picture.py
