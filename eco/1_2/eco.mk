# Release 1.2: a metal-only ECO on release 1.1's final database

include eco/1_2/function.mk

# ECO stages on release 1.1's final database, each stamped by the content of its inputs in a stamp
# folder of its own, as release 1.1's stages are
ECO12_FLOW := $(ECO12_OUT)/flow
ECO12_STAMPS := $(ECO12_FLOW)/stamps
ECO12_THREADS := 8
ECO12_OPENROAD := openroad -no_init -no_splash -threads $(ECO12_THREADS) -exit
ECO12_PYTHON := openroad -python -no_splash -threads $(ECO12_THREADS) -exit
ECO12_RTL := $(patsubst rtl/%,$(ECO12_SRC)/rtl/%,$(ECO_RTL_SOURCES))
ECO12_ENV := ECO12_OUT=$(ECO12_FLOW) ECO12_START=$(ECO_FLOW)/final.odb ECO12_THREADS=$(ECO12_THREADS)

eco12_time = /usr/bin/time -a -o $(ECO12_FLOW)/logs/stage_times.txt -f "$(1) %e s"

.PHONY: eco12 eco12-synth eco12-map eco12-route eco12-final eco12-gds eco12-status

eco12-synth: $(ECO12_FLOW)/synth.v
eco12-map: $(ECO12_FLOW)/patch.odb
eco12-route: $(ECO12_FLOW)/route.odb
eco12-final: $(ECO12_FLOW)/final.odb
eco12-gds: $(ECO12_FLOW)/final.gds

# Build release 1.2
eco12: eco12-gds

# Stage inputs
eco12_synth_FILES := $(ECO_RTL_SOURCES) $(wildcard eco/rtl.patch eco/1_2/rtl.patch) flow/synth.tcl constraints/func.sdc
eco12_synth_VALUES := FLOW_HOME=$(FLOW_HOME)
eco12_synth_AFTER :=
eco12_synth_OUTPUTS := $(ECO12_FLOW)/synth.v

eco12_map_FILES := eco/1_2/map.py eco/1_2/wires.py eco/spares.txt $(ECO_FLOW)/final.odb
eco12_map_VALUES := FLOW_HOME=$(FLOW_HOME)
eco12_map_AFTER :=
eco12_map_OUTPUTS := $(ECO12_FLOW)/patch.odb $(ECO12_FLOW)/patch.def $(ECO12_FLOW)/plan.json \
  $(ECO12_FLOW)/used_cells.txt eco/1_2/spares.txt

eco12_route_FILES := eco/1_2/stubs.py eco/1_2/merge.py eco/1_2/wires.py
eco12_route_VALUES := FLOW_HOME=$(FLOW_HOME) ECO12_THREADS=$(ECO12_THREADS)
eco12_route_AFTER := eco12_map
eco12_route_OUTPUTS := $(ECO12_FLOW)/route.odb $(ECO12_FLOW)/routes.json $(ECO12_FLOW)/reports/shapes_changed.txt

eco12_final_FILES := eco/1_2/final.tcl eco/1_2/timing.tcl eco/1_2/summary.py eco/1_2/spef_check.py eco/chains.tcl eco/timing.tcl \
  eco/cells.tcl flow/report.tcl flow/kit.tcl eco/func.sdc eco/shift.sdc $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.spef
eco12_final_VALUES := FLOW_HOME=$(FLOW_HOME) ECO12_THREADS=$(ECO12_THREADS)
eco12_final_AFTER := eco12_route
eco12_final_OUTPUTS := $(ECO12_FLOW)/final.odb $(ECO12_FLOW)/final.def $(ECO12_FLOW)/final.v $(ECO12_FLOW)/final.spef \
  $(ECO12_FLOW)/reports/scan_chains.txt $(ECO12_FLOW)/reports/scan_chain_order.txt \
  $(ECO12_FLOW)/reports/eco12_summary.txt

eco12_gds_FILES := $(ECO12_FLOW)/klayout.lyt
eco12_gds_VALUES := FLOW_HOME=$(FLOW_HOME)
eco12_gds_AFTER := eco12_final
eco12_gds_OUTPUTS := $(ECO12_FLOW)/final.gds

ECO12_STAGES := eco12_synth eco12_map eco12_route eco12_final eco12_gds

# List a stage's inputs, one hash a line
eco12_stage_inputs = { sha256sum $($(1)_FILES) | sed 's/^/file /'; \
  printf 'value %s\n' $($(1)_VALUES); \
  for stamp in $(patsubst %,$(ECO12_STAMPS)/%.stamp,$($(1)_AFTER)); do \
    echo "after $$(cat $$stamp 2>/dev/null | sha256sum | cut -c1-64)  $$stamp"; \
  done; }

# Judge a stage: fresh when its stamp lists exactly the present inputs and every output exists
eco12_stage_check = $(shell \
  if [ -f $(ECO12_STAMPS)/$(1).stamp ] && \
    cmp -s <($(call eco12_stage_inputs,$(1)) 2> /dev/null) <(grep -v '^output ' $(ECO12_STAMPS)/$(1).stamp) && \
    ls $($(1)_OUTPUTS) > /dev/null 2>&1; then \
    echo fresh; \
  else \
    echo stale; \
  fi)

define eco12_stage_state
$(1)_STATE := $$(if $$(filter-out fresh,$$(foreach upstream,$$($(1)_AFTER),$$($$(upstream)_STATE))),stale,$$(call eco12_stage_check,$(1)))
endef
$(foreach stage,$(ECO12_STAGES),$(eval $(call eco12_stage_state,$(stage))))

eco12_stage_needs = $(if $(filter fresh,$($(1)_STATE)),,FORCE)

define eco12_stage_begin
@mkdir -p $(ECO12_STAMPS) $(ECO12_FLOW)/logs $(ECO12_FLOW)/reports
@{ echo started; $(call eco12_stage_inputs,$(1)); } > $(ECO12_STAMPS)/$(1).stamp
endef

define eco12_stage_end
@outputs=$$(sha256sum $($(1)_OUTPUTS)) && \
  { grep -v '^started$$' $(ECO12_STAMPS)/$(1).stamp; sed 's/^/output /' <<< "$$outputs"; } > $(ECO12_STAMPS)/$(1).stamp.new && \
  mv $(ECO12_STAMPS)/$(1).stamp.new $(ECO12_STAMPS)/$(1).stamp
@echo "eco12: stamped $(1)"
endef

# Synthesize the patched RTL with release 1.0's script, as the netlist that sign-off compares
$(ECO12_FLOW)/synth.v: $(call eco12_stage_needs,eco12_synth)
	$(call eco12_stage_begin,eco12_synth)
	$(MAKE) --no-print-directory eco12-src
	RTL_FILES="$(ECO12_RTL)" FLOW_OUT=$(ECO12_FLOW) FUNC_SDC=constraints/func.sdc \
	  $(call eco12_time,synth.v) yosys -q -l $(ECO12_FLOW)/logs/synth.log -c flow/synth.tcl
	$(call eco12_stage_end,eco12_synth)

# Map the patch onto spare cells, move the pins and cut the wires that reached them
$(ECO12_FLOW)/patch.odb $(ECO12_FLOW)/patch.def $(ECO12_FLOW)/plan.json $(ECO12_FLOW)/used_cells.txt eco/1_2/spares.txt &: \
  $(call eco12_stage_needs,eco12_map) | $(ECO_FLOW)/final.odb
	$(call eco12_stage_begin,eco12_map)
	set -o pipefail; $(ECO12_ENV) $(call eco12_time,patch.odb) $(ECO12_PYTHON) eco/1_2/map.py 2>&1 | \
	  tee $(ECO12_FLOW)/logs/map.log
	$(call eco12_stage_end,eco12_map)

# Route the connections on M2 to M4 with every other net held, merge them and check the rules around
# the change with the router's checker. The router does not check corner spacing against held
# wiring, so each new marker becomes a blockage and the route runs again, four attempts at most.
ECO12_ATTEMPTS := 4
$(ECO12_FLOW)/route.odb $(ECO12_FLOW)/routes.json $(ECO12_FLOW)/reports/shapes_changed.txt &: \
  $(call eco12_stage_needs,eco12_route) | $(ECO12_FLOW)/patch.odb
	$(call eco12_stage_begin,eco12_route)
	rm -f $(ECO12_FLOW)/blockages.json
	set -o pipefail; attempt=1; while true; do \
	  echo "eco12: route attempt $$attempt"; \
	  $(ECO12_ENV) $(call eco12_time,routes.json) $(ECO12_PYTHON) eco/1_2/stubs.py 2>&1 | \
	    tee $(ECO12_FLOW)/logs/stubs_$$attempt.log || exit 1; \
	  $(ECO12_ENV) $(call eco12_time,route.odb) $(ECO12_PYTHON) eco/1_2/merge.py 2>&1 | \
	    tee $(ECO12_FLOW)/logs/merge_$$attempt.log; status=$$?; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$status != 3 ] || [ $$attempt -ge $(ECO12_ATTEMPTS) ]; then exit 1; fi; \
	  attempt=$$((attempt + 1)); \
	done
	$(call eco12_stage_end,eco12_route)

# Write the final database and hand-off files, time both releases in both modes on their
# extracted wires, and summarize the change
$(eco12_final_OUTPUTS) &: $(call eco12_stage_needs,eco12_final) | $(ECO12_FLOW)/route.odb
	$(call eco12_stage_begin,eco12_final)
	$(ECO12_ENV) $(call eco12_time,final.odb) $(ECO12_OPENROAD) -log $(ECO12_FLOW)/logs/final.log eco/1_2/final.tcl
	python3 eco/1_2/spef_check.py $(ECO12_FLOW)
	status=0; for mode in func shift; do \
	  $(ECO12_ENV) ECO_MODE=$$mode ECO_TAG=eco12_after_$$mode ECO_DB=$(ECO12_FLOW)/final.odb \
	    ECO_SPEF=$(ECO12_FLOW)/final.spef ECO_FUNC_SDC=eco/func.sdc ECO_SHIFT_SDC=eco/shift.sdc \
	    $(call eco12_time,timing_after_$$mode) openroad -no_init -no_splash -threads 2 -exit \
	    -log $(ECO12_FLOW)/logs/timing_after_$$mode.log eco/1_2/timing.tcl > /dev/null & \
	  $(ECO12_ENV) ECO_MODE=$$mode ECO_TAG=eco12_before_$$mode ECO_DB=$(ECO_FLOW)/final.odb \
	    ECO_SPEF=$(ECO_FLOW)/final.spef ECO_FUNC_SDC=eco/func.sdc ECO_SHIFT_SDC=eco/shift.sdc \
	    openroad -no_init -no_splash -threads 2 -exit \
	    -log $(ECO12_FLOW)/logs/timing_before_$$mode.log eco/1_2/timing.tcl > /dev/null & \
	done; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	ECO_DB=$(ECO_FLOW)/final.odb ECO_LIST=$(ECO12_FLOW)/reports/start_cells.txt $(ECO12_OPENROAD) \
	  -log $(ECO12_FLOW)/logs/start_cells.log eco/cells.tcl
	ECO_DB=$(ECO12_FLOW)/final.odb ECO_LIST=$(ECO12_FLOW)/reports/final_cells.txt $(ECO12_OPENROAD) \
	  -log $(ECO12_FLOW)/logs/final_cells.log eco/cells.tcl
	python3 eco/1_2/summary.py --flow $(ECO12_FLOW) --output $(ECO12_FLOW)/reports/eco12_summary.txt
	$(call eco12_stage_end,eco12_final)

# Stream the GDS as release 1.1 does
$(ECO12_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ECO12_FLOW)
	sed 's,<lef-files>.*</lef-files>,$(foreach lef,$(GDS_LEFS),<lef-files>$(shell realpath -m --relative-to=$(ECO12_FLOW) $(lef))</lef-files>),' $< > $@

$(ECO12_FLOW)/final.gds: $(call eco12_stage_needs,eco12_gds) | $(ECO12_FLOW)/final.def $(ECO12_FLOW)/klayout.lyt
	$(call eco12_stage_begin,eco12_gds)
	GDS_ALLOW_EMPTY='fakeram_.*' $(call eco12_time,final.gds) klayout -zz \
	  -rd design_name=tiber_kem -rd in_def=$(ECO12_FLOW)/final.def -rd tech_file=$(ECO12_FLOW)/klayout.lyt \
	  -rd layer_map= -rd seal_file= -rd in_files=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO12_FLOW)/logs/gds.log 2>&1
	$(call eco12_stage_end,eco12_gds)

# Draw the change: macros grey, used spare cells magenta, new wiring blue on M2, green on M3 and red on
# M4, vias black and each stub's target orange (runs/layout_1_2.png)
.PHONY: eco12-layout-picture
eco12-layout-picture:
	python3 eco/1_2/picture.py --flow $(ECO12_FLOW) --output runs/layout_1_2.png

# Show which stages a build would run
eco12-status:
	@$(foreach stage,$(ECO12_STAGES),echo "$(stage): $($(stage)_STATE)";)

include $(wildcard eco/1_2/checks.mk)
