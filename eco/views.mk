# Hand-off views of release 1.1

# Build them with release 1.0's rules in flow/views.mk, pointed at the ECO's final database and
# constraints and at a folder of their own, so that release 1.0's views stay as they are
ECO_VIEWS := $(ECO_OUT)/views
ECO_VIEWS_SETTINGS := VIEWS_FROM=$(ECO_FLOW) VIEWS_OUT=$(ECO_VIEWS) VIEWS_FUNC_SDC=eco/func.sdc VIEWS_SDC_DIR=eco \
  VIEWS_SDC_SCRIPT=eco/views_sdc.tcl
ECO_VIEWS_HEADER := Written by make eco-views from the routed database of release 1.1; make eco-views-update copies it \
  into views/ under the name tiber_kem_1_1

.PHONY: eco-views eco-views-check eco-views-update

# Write the views, then name the release 1.1 targets in the first line of the abstract and the models
eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS_SETTINGS)
	sed -i '1s|^# Written by make views .*|# $(ECO_VIEWS_HEADER)|' $(ECO_VIEWS)/tiber_kem.lef
	for tag in $(VIEWS_TAGS); do \
	  sed -i '1s|^/\* Written by make views .*|/* $(ECO_VIEWS_HEADER) */|' $(ECO_VIEWS)/tiber_kem_$$tag.lib || exit 1; \
	done

# Compare the Liberty models with flat timing of the ECO's database, within the same 5 ps
eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_SETTINGS)

# Copy the abstract and the checked models into views/release_1_1 under names of their own, for a
# commit. They stay out of views/ itself, whose tiber_kem_*.lib release 1.0's configuration holds to
# its own built models
eco-views-update:
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-views-check
	install -m 644 $(ECO_VIEWS)/tiber_kem.lef views/release_1_1/tiber_kem_1_1.lef
	for tag in $(VIEWS_TAGS); do \
	  install -m 644 $(ECO_VIEWS)/tiber_kem_$$tag.lib views/release_1_1/tiber_kem_1_1_$$tag.lib || exit 1; \
	done
