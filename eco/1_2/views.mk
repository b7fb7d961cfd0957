# Hand-off views of release 1.2

# Build them with release 1.0's rules in flow/views.mk, pointed at release 1.2's final database and at
# a folder of their own. Release 1.2 keeps release 1.1's constraints.
ECO12_VIEWS := build/eco_1_2/views
ECO12_VIEWS_SETTINGS := VIEWS_FROM=$(ECO12_FLOW) VIEWS_OUT=$(ECO12_VIEWS) VIEWS_FUNC_SDC=eco/func.sdc VIEWS_SDC_DIR=eco \
  VIEWS_SDC_SCRIPT=eco/views_sdc.tcl
ECO12_VIEWS_HEADER := Written by make eco12-views from the routed database of release 1.2; make eco12-views-update copies \
  it into views/release_1_2 under the name tiber_kem_1_2

.PHONY: eco12-views eco12-views-check eco12-views-update

# Write the views, then name release 1.2 in the first line of the abstract and the models
eco12-views:
	$(MAKE) --no-print-directory views $(ECO12_VIEWS_SETTINGS)
	sed -i '1s|^# Written by make views .*|# $(ECO12_VIEWS_HEADER)|' $(ECO12_VIEWS)/tiber_kem.lef
	for tag in $(VIEWS_TAGS); do \
	  sed -i '1s|^/\* Written by make views .*|/* $(ECO12_VIEWS_HEADER) */|' $(ECO12_VIEWS)/tiber_kem_$$tag.lib || exit 1; \
	done

# Compare the Liberty models with flat timing of release 1.2's database, within the same 5 ps
eco12-views-check:
	$(MAKE) --no-print-directory views-check $(ECO12_VIEWS_SETTINGS)

# Copy the abstract and the checked models into views/release_1_2 under names of their own, for a
# commit, beside those of release 1.1
eco12-views-update:
	$(MAKE) --no-print-directory eco12-views
	$(MAKE) --no-print-directory eco12-views-check
	@mkdir -p views/release_1_2
	install -m 644 $(ECO12_VIEWS)/tiber_kem.lef views/release_1_2/tiber_kem_1_2.lef
	for tag in $(VIEWS_TAGS); do \
	  install -m 644 $(ECO12_VIEWS)/tiber_kem_$$tag.lib views/release_1_2/tiber_kem_1_2_$$tag.lib || exit 1; \
	done
