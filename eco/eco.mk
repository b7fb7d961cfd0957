# Release 1.1: a functional ECO on release 1.0's final database

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/checks.patch eco/model.patch)

.PHONY: eco-src

# Copy the sources and apply the release 1.1 patches. The copy is made afresh each time, so that a
# patch that no longer applies stops the build.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb checks model $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	  rm -rf $(ECO_SRC).new; echo "eco-src: $(ECO_SRC) unchanged"; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && echo "eco-src: wrote $(ECO_SRC)"; \
	fi

# ECO stages on release 1.0's final database
#
# Each stage is stamped by the content of its inputs, as the stages of flow/flow.mk are, in a
# stamp folder of its own. The patch stage also hashes release 1.0's netlist and final database,
# so that a rebuilt 1.0 reruns the whole ECO.
ECO_FLOW := $(ECO_OUT)/flow
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_THREADS := 8
ECO_OPENROAD := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ECO_RTL_SOURCES))

# Constraints of release 1.1 where they exist, else release 1.0's
ECO_FUNC_SDC := $(firstword $(wildcard eco/func.sdc) constraints/func.sdc)
ECO_SHIFT_SDC := $(firstword $(wildcard eco/shift.sdc) constraints/shift.sdc)
export ECO_FUNC_SDC
export ECO_SHIFT_SDC

eco_time = /usr/bin/time -a -o $(ECO_FLOW)/logs/stage_times.txt -f "$(1) %e s"

.PHONY: eco-synth eco-patch eco-place eco-route eco-final eco-gds eco-status

eco-synth: $(ECO_FLOW)/synth.v
eco-patch: $(ECO_FLOW)/patch.odb
eco-place: $(ECO_FLOW)/place.odb
eco-route: $(ECO_FLOW)/route.odb
eco-final: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/final.gds

# Build release 1.1. The name eco is also release 1.0's repair stage in flow/flow.mk, whose
# database the ECO reads through 1.0's final stage, so that stage is built first.
eco: eco-gds

# Stage inputs
eco_synth_FILES := $(ECO_RTL_SOURCES) $(wildcard eco/rtl.patch) flow/synth.tcl constraints/func.sdc
eco_synth_VALUES := FLOW_HOME=$(FLOW_HOME)
eco_synth_AFTER :=
eco_synth_OUTPUTS := $(ECO_FLOW)/synth.v

eco_patch_FILES := eco/patch.py eco/patch.tcl eco/spares.tcl flow/kit.tcl $(FLOW_OUT)/synth.v $(FLOW_OUT)/final.odb
eco_patch_VALUES := FLOW_HOME=$(FLOW_HOME) ECO_THREADS=$(ECO_THREADS)
eco_patch_AFTER := eco_synth
eco_patch_OUTPUTS := $(ECO_FLOW)/patch.odb

eco_place_FILES := eco/place.tcl eco/timing.tcl eco/check_paths.tcl flow/report.tcl flow/kit.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
eco_place_VALUES := FLOW_HOME=$(FLOW_HOME) ECO_THREADS=$(ECO_THREADS)
eco_place_AFTER := eco_patch
eco_place_OUTPUTS := $(ECO_FLOW)/place.odb eco/spares.txt

eco_route_FILES := eco/route.tcl flow/droute.sh flow/droute.tcl flow/incremental.tcl flow/extract.tcl flow/report.tcl \
  flow/netnames.tcl flow/kit.tcl $(ECO_FUNC_SDC)
eco_route_VALUES := FLOW_HOME=$(FLOW_HOME) ECO_THREADS=$(ECO_THREADS)
eco_route_AFTER := eco_place
eco_route_OUTPUTS := $(ECO_FLOW)/route.odb $(ECO_FLOW)/route_fillers.txt

eco_final_FILES := eco/final.tcl eco/final_timing.tcl eco/timing.tcl eco/chains.tcl eco/cells.tcl eco/summary.py \
  flow/report.tcl flow/netnames.tcl flow/kit.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) constraints/func.sdc constraints/shift.sdc
eco_final_VALUES := FLOW_HOME=$(FLOW_HOME) ECO_THREADS=$(ECO_THREADS)
eco_final_AFTER := eco_route
eco_final_OUTPUTS := $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef \
  $(ECO_FLOW)/reports/scan_chains.txt $(ECO_FLOW)/reports/scan_chain_order.txt $(ECO_FLOW)/reports/eco_summary.txt

eco_gds_FILES := $(ECO_FLOW)/klayout.lyt
eco_gds_VALUES := FLOW_HOME=$(FLOW_HOME)
eco_gds_AFTER := eco_final
eco_gds_OUTPUTS := $(ECO_FLOW)/final.gds

ECO_STAGES := eco_synth eco_patch eco_place eco_route eco_final eco_gds

# List a stage's inputs, one hash a line
eco_stage_inputs = { sha256sum $($(1)_FILES) | sed 's/^/file /'; \
  printf 'value %s\n' $($(1)_VALUES); \
  for stamp in $(patsubst %,$(ECO_STAMPS)/%.stamp,$($(1)_AFTER)); do \
    echo "after $$(cat $$stamp 2>/dev/null | sha256sum | cut -c1-64)  $$stamp"; \
  done; }

# Judge a stage: fresh when its stamp lists exactly the present inputs and every output exists
eco_stage_check = $(shell \
  if [ -f $(ECO_STAMPS)/$(1).stamp ] && \
    cmp -s <($(call eco_stage_inputs,$(1)) 2> /dev/null) <(grep -v '^output ' $(ECO_STAMPS)/$(1).stamp) && \
    ls $($(1)_OUTPUTS) > /dev/null 2>&1; then \
    echo fresh; \
  else \
    echo stale; \
  fi)

# Judge the stages in order, since a stage is stale whenever one it reads is not fresh
define eco_stage_state
$(1)_STATE := $$(if $$(filter-out fresh,$$(foreach upstream,$$($(1)_AFTER),$$($$(upstream)_STATE))),stale,$$(call eco_stage_check,$(1)))
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage_state,$(stage))))

eco_stage_needs = $(if $(filter fresh,$($(1)_STATE)),,FORCE)

# Mark the stage as started; the mark never matches any inputs, so a stage that fails reruns
define eco_stage_begin
@mkdir -p $(ECO_STAMPS) $(ECO_FLOW)/logs $(ECO_FLOW)/reports
@{ echo started; $(call eco_stage_inputs,$(1)); } > $(ECO_STAMPS)/$(1).stamp
endef

# Stamp the stage with the inputs it started from and the outputs it wrote
define eco_stage_end
@outputs=$$(sha256sum $($(1)_OUTPUTS)) && \
  { grep -v '^started$$' $(ECO_STAMPS)/$(1).stamp; sed 's/^/output /' <<< "$$outputs"; } > $(ECO_STAMPS)/$(1).stamp.new && \
  mv $(ECO_STAMPS)/$(1).stamp.new $(ECO_STAMPS)/$(1).stamp
@echo "eco: stamped $(1)"
endef

# Synthesize the patched RTL with release 1.0's script
$(ECO_FLOW)/synth.v: $(call eco_stage_needs,eco_synth)
	$(call eco_stage_begin,eco_synth)
	$(MAKE) --no-print-directory eco-src
	RTL_FILES="$(ECO_RTL)" FLOW_OUT=$(ECO_FLOW) FUNC_SDC=constraints/func.sdc \
	  $(call eco_time,synth.v) yosys -q -l $(ECO_FLOW)/logs/synth.log -c flow/synth.tcl
	$(call eco_stage_end,eco_synth)

# Derive the patch from both netlists, then apply it and add the spares on a copy of 1.0's database
ECO_LIBERTY := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib fakeram_256x128.lib \
  fakeram_256x64.lib)
ECO_ENV := ECO_OUT=$(ECO_FLOW) ECO_START=$(FLOW_OUT)/final.odb ECO_START_REPORTS=$(FLOW_OUT)/reports

$(ECO_FLOW)/patch.odb: $(call eco_stage_needs,eco_patch) | $(ECO_FLOW)/synth.v $(FLOW_OUT)/final.odb
	$(call eco_stage_begin,eco_patch)
	set -o pipefail; $(call eco_time,patch.py) python3 eco/patch.py --old $(FLOW_OUT)/synth.v --new $(ECO_FLOW)/synth.v \
	  --liberty $(ECO_LIBERTY) --tcl $(ECO_FLOW)/patch_data.tcl --report $(ECO_FLOW)/reports/patch_cones.txt \
	  2>&1 | tee $(ECO_FLOW)/logs/patch_py.log
	$(ECO_ENV) $(call eco_time,patch.odb) $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/patch.log eco/patch.tcl
	$(call eco_stage_end,eco_patch)

# Place the new cells among the held start cells, then time their paths in both modes
$(ECO_FLOW)/place.odb eco/spares.txt &: $(call eco_stage_needs,eco_place) | $(ECO_FLOW)/patch.odb
	$(call eco_stage_begin,eco_place)
	$(ECO_ENV) $(call eco_time,place.odb) $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/place.log eco/place.tcl
	for mode in func shift; do \
	  $(ECO_ENV) ECO_MODE=$$mode $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/place_$$mode.log eco/check_paths.tcl || exit 1; \
	done
	$(call eco_stage_end,eco_place)

# Route the changed nets: global route and unrouting here, detailed routing by flow/droute.sh in
# sessions of its own, which also stops and retries on DRT-1231
$(ECO_FLOW)/route.odb: $(call eco_stage_needs,eco_route) | $(ECO_FLOW)/place.odb
	$(call eco_stage_begin,eco_route)
	$(ECO_ENV) $(call eco_time,route_unrouted.odb) $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/route.log eco/route.tcl
	FLOW_OUT=$(ECO_FLOW) FUNC_SDC=$(ECO_FUNC_SDC) $(call eco_time,route.odb) flow/droute.sh route $(ECO_THREADS)
	$(call eco_stage_end,eco_route)

# Write the final database and hand-off files, time both releases in both modes on their
# extracted wires, and summarize the change
$(filter-out eco/%,$(eco_final_OUTPUTS)) &: $(call eco_stage_needs,eco_final) | $(ECO_FLOW)/route.odb
	$(call eco_stage_begin,eco_final)
	$(ECO_ENV) $(call eco_time,final.odb) $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/final.log eco/final.tcl
	for mode in func shift; do \
	  $(ECO_ENV) ECO_MODE=$$mode ECO_TAG=eco_after_$$mode ECO_DB=$(ECO_FLOW)/final.odb ECO_SPEF=$(ECO_FLOW)/final.spef \
	    $(call eco_time,final_timing_$$mode) $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/final_timing_$$mode.log eco/final_timing.tcl || exit 1; \
	done
	for mode in func shift; do \
	  $(ECO_ENV) ECO_MODE=$$mode ECO_TAG=eco_before_$$mode ECO_DB=$(FLOW_OUT)/final.odb ECO_SPEF=$(FLOW_OUT)/final.spef \
	    ECO_FUNC_SDC=constraints/func.sdc ECO_SHIFT_SDC=constraints/shift.sdc \
	    $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/start_timing_$$mode.log eco/final_timing.tcl || exit 1; \
	done
	ECO_DB=$(FLOW_OUT)/final.odb ECO_LIST=$(ECO_FLOW)/reports/start_cells.txt $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/start_cells.log eco/cells.tcl
	ECO_DB=$(ECO_FLOW)/final.odb ECO_LIST=$(ECO_FLOW)/reports/final_cells.txt $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/final_cells.log eco/cells.tcl
	python3 eco/summary.py --reports $(ECO_FLOW)/reports --logs $(ECO_FLOW)/logs --output $(ECO_FLOW)/reports/eco_summary.txt
	$(call eco_stage_end,eco_final)

# Stream the GDS as release 1.0's flow does, with a technology file that finds the LEFs from the
# DEF's folder
$(ECO_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ECO_FLOW)
	sed 's,<lef-files>.*</lef-files>,$(foreach lef,$(GDS_LEFS),<lef-files>$(shell realpath -m --relative-to=$(ECO_FLOW) $(lef))</lef-files>),' $< > $@

$(ECO_FLOW)/final.gds: $(call eco_stage_needs,eco_gds) | $(ECO_FLOW)/final.def $(ECO_FLOW)/klayout.lyt
	$(call eco_stage_begin,eco_gds)
	GDS_ALLOW_EMPTY='fakeram_.*' $(call eco_time,final.gds) klayout -zz \
	  -rd design_name=tiber_kem -rd in_def=$(ECO_FLOW)/final.def -rd tech_file=$(ECO_FLOW)/klayout.lyt \
	  -rd layer_map= -rd seal_file= -rd in_files=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/gds.log 2>&1
	$(call eco_stage_end,eco_gds)

# Show which ECO stages a build would run
eco-status:
	@$(foreach stage,$(ECO_STAGES),echo "$(stage): $($(stage)_STATE)";)

include eco/checks.mk

include eco/function.mk

# Layout picture of release 1.1 (runs/layout_1_1.png), drawn by flow/picture.py from the ECO's final
# database; the ECO's cells and the spare clusters are marked
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_FLOW)/final.odb
	$(MAKE) layout-picture PICTURE_DB=$(ECO_FLOW)/final.odb PICTURE_DUMP=$(ECO_FLOW)/reports/layout_dump.txt \
	  PICTURE_OUT=runs/layout_1_1.png PICTURE_RUN="r14, release 1.1"
