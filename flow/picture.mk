# Layout picture of the routed design

# Name the database, the summary and the run shown in the title. To draw a kept run, point
# PICTURE_DB at its database and PICTURE_DUMP at a folder of your own.
PICTURE_DB ?= $(FLOW_OUT)/final.odb
PICTURE_DUMP ?= $(FLOW_OUT)/reports/layout_dump.txt
PICTURE_RUN ?=
PICTURE_OUT ?= runs/layout.png

.PHONY: layout-picture
layout-picture: $(PICTURE_DUMP) flow/picture.py
	klayout -zz -rd source=$(PICTURE_DUMP) -rd output=$(PICTURE_OUT) -rd run="$(PICTURE_RUN)" -r flow/picture.py

$(PICTURE_DUMP): $(PICTURE_DB) flow/layout_dump.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DUMP=$@ $(OPENROAD) -log $(@D)/layout_dump.log flow/layout_dump.tcl
