# Hand-off views of tiber_kem, built from the final database

# The database and SPEF are final.odb and final.spef in VIEWS_FROM. Another release sets these
# variables on make's command line to write its own views into a folder of its own.
VIEWS_FROM ?= $(FLOW_OUT)
VIEWS_OUT ?= build/views
VIEWS_FUNC_SDC ?= $(FUNC_SDC)
VIEWS_SDC_DIR ?= constraints
VIEWS_SDC_SCRIPT ?= flow/views_sdc.tcl
VIEWS_CHECK := $(VIEWS_OUT)/check
VIEWS_TAGS := SS TT FF
VIEWS_MODES := func shift
export VIEWS_FROM
export VIEWS_OUT

# Largest difference at any port, without derates, between the Liberty model and flat timing
# (ps, a little over half a percent of the core_clk period)
VIEWS_TOLERANCE := 5

# Run one OpenROAD session at a time, whatever make's job count, because each holds the
# routed database
VIEWS_SESSION = flock $(VIEWS_OUT)/session.lock $(OPENROAD)

corner_SS := slow
corner_TT := typical
corner_FF := fast

VIEWS_LIBS := $(foreach tag,$(VIEWS_TAGS),$(VIEWS_OUT)/tiber_kem_$(tag).lib)
VIEWS_FILES := $(VIEWS_OUT)/tiber_kem.gds $(VIEWS_OUT)/tiber_kem.lef $(VIEWS_OUT)/tiber_kem.v \
  $(VIEWS_OUT)/tiber_kem_physical.v $(VIEWS_LIBS) \
  $(foreach tag,$(VIEWS_TAGS),$(VIEWS_OUT)/tiber_kem_$(tag).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/tiber_kem_$(mode).sdc)

.PHONY: views views-update views-check

views: $(VIEWS_FILES)

$(VIEWS_OUT)/tiber_kem.gds: $(VIEWS_FROM)/final.gds
	@mkdir -p $(VIEWS_OUT)
	install -m 644 $< $@

# Copy the one extraction to every corner, because the kit has one set of RC rules
$(VIEWS_OUT)/tiber_kem_%.spef: $(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.spef
	@mkdir -p $(VIEWS_OUT)
	install -m 644 $(VIEWS_FROM)/final.spef $@

# Write the abstract and both netlists, then hold the abstract to the pin and obstruction rules.
# A failing abstract is moved aside so that the next make writes it again.
$(VIEWS_OUT)/tiber_kem.lef $(VIEWS_OUT)/tiber_kem.v $(VIEWS_OUT)/tiber_kem_physical.v &: $(VIEWS_FROM)/final.odb \
  flow/views_abstract.tcl flow/views_lef_check.tcl
	@mkdir -p $(VIEWS_OUT)
	$(VIEWS_SESSION) -log $(VIEWS_OUT)/abstract.log flow/views_abstract.tcl
	tclsh flow/views_lef_check.tcl $(VIEWS_OUT)/tiber_kem.lef \
	  || { mv $(VIEWS_OUT)/tiber_kem.lef $(VIEWS_OUT)/tiber_kem.lef.failed; exit 1; }

# Measure the port slews with the constraints' driving cells, then write the model without them
VIEWS_SLEWS := $(foreach tag,$(VIEWS_TAGS),$(VIEWS_OUT)/work/port_slews_$(tag).sdc)
.SECONDARY: $(VIEWS_SLEWS)

$(VIEWS_OUT)/work/port_slews_%.sdc: $(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.spef flow/views_slews.tcl flow/kit.tcl \
  $(VIEWS_FUNC_SDC)
	@mkdir -p $(VIEWS_OUT)/work
	FUNC_SDC=$(VIEWS_FUNC_SDC) VIEWS_CORNER=$(corner_$*) $(VIEWS_SESSION) -log $(VIEWS_OUT)/work/port_slews_$*.log flow/views_slews.tcl

$(VIEWS_OUT)/tiber_kem_%.lib: $(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.spef $(VIEWS_OUT)/work/port_slews_%.sdc \
  flow/views_model.tcl flow/kit.tcl $(VIEWS_FUNC_SDC)
	@mkdir -p $(VIEWS_OUT)
	FUNC_SDC=$(VIEWS_FUNC_SDC) VIEWS_CORNER=$(corner_$*) $(VIEWS_SESSION) -log $(VIEWS_OUT)/model_$*.log flow/views_model.tcl

$(VIEWS_OUT)/tiber_kem_%.sdc: $(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.spef $(VIEWS_SDC_DIR)/%.sdc $(VIEWS_SDC_SCRIPT) \
  flow/kit.tcl
	@mkdir -p $(VIEWS_OUT)
	VIEWS_MODE=$* VIEWS_SDC=$(VIEWS_SDC_DIR)/$*.sdc $(VIEWS_SESSION) -log $(VIEWS_OUT)/sdc_$*.log $(VIEWS_SDC_SCRIPT)

# Copy the abstract and the checked Liberty models into views/ for a commit
views-update: $(VIEWS_OUT)/tiber_kem.lef views-check
	@mkdir -p views
	cp $(VIEWS_OUT)/tiber_kem.lef $(VIEWS_LIBS) views/

# Time the ports flat and through each Liberty model, and compare them by port group. The models
# checked are the built ones unless VIEWS_MODEL_DIR names others, such as views/.
VIEWS_MODEL_DIR ?= $(VIEWS_OUT)

$(VIEWS_CHECK)/flat_%.tsv: $(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.spef flow/views_flat.tcl flow/views_ports.tcl \
  flow/kit.tcl $(VIEWS_FUNC_SDC)
	@mkdir -p $(VIEWS_CHECK)
	FUNC_SDC=$(VIEWS_FUNC_SDC) VIEWS_CORNER=$(corner_$*) VIEWS_CHECK=$(VIEWS_CHECK) $(VIEWS_SESSION) -log $(VIEWS_CHECK)/flat_$*.log \
	  flow/views_flat.tcl

views-check: $(VIEWS_LIBS) $(foreach tag,$(VIEWS_TAGS),$(VIEWS_CHECK)/flat_$(tag).tsv) flow/views_readback.tcl \
  flow/views_ports.tcl flow/views_compare.tcl
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $(VIEWS_CHECK)/model_*.tsv
	@for tag in $(VIEWS_TAGS); do \
	  FUNC_SDC=$(VIEWS_FUNC_SDC) VIEWS_TAG=$$tag VIEWS_CHECK=$(VIEWS_CHECK) VIEWS_MODEL=$(VIEWS_MODEL_DIR)/tiber_kem_$$tag.lib \
	    sta -no_init -no_splash -exit flow/views_readback.tcl > $(VIEWS_CHECK)/model_$$tag.log 2>&1 \
	    || { echo "FAIL views-check $$tag: the model did not read back (see $(VIEWS_CHECK)/model_$$tag.log)"; exit 1; }; \
	  grep "^views-check" $(VIEWS_CHECK)/model_$$tag.log; \
	done
	VIEWS_CHECK=$(VIEWS_CHECK) VIEWS_TAGS="$(VIEWS_TAGS)" VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	  tclsh flow/views_compare.tcl
