# Release 1.2 hands over its patched databases. With HANDOFF_TOP and
# HANDOFF_PARTITION set to build/thp_top and build/thp_partition the set is
# written from a full-layer build instead.
HANDOFF_DIR       ?= $(BUILD_DIR)/handoff
HANDOFF_TOP       ?= $(RELEASE_TOP)
HANDOFF_PARTITION ?= $(RELEASE_PARTITION)
PIN_ORDER_TABLE   ?= $(PROJECT_ROOT)/doc/pin_order.inc
HANDOFF_ENV       := HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_PARTITION=$(HANDOFF_PARTITION) \
                     HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: views-thp_top handoff handoff-check handoff-test pin-order-table

# TOP VIEWS
# The partition's view script run on the top, one corner a session.
views-thp_top: finish-thp_top
	for corner in slow typ fast; do \
	  STAGE_LOG=$(thp_top_BUILD)/logs/6_7_views_$$corner.log $(RUN_STAGE) \
	    $(thp_top_BUILD)/views/thp_top_$$corner.lib $(thp_top_INPUTS) $(ROUTE_SCRIPTS) \
	    $(thp_top_BUILD)/6_final.odb $(thp_top_BUILD)/6_final_$$corner.spef \
	    $(BUILD_DIR)/thp_partition/$(PARTITION_VIEW_DIR)/thp_partition_$$corner.lib $(FLOW_DIR)/common/views.tcl -- \
	    env FLOW_CORNER=$$corner $(call openroad_stage,thp_top,$(FLOW_DIR)/common/views.tcl) || exit 1; \
	done

# HAND-OFF SET
# GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, rule set and rule
# reports, with a manifest, in build/handoff. It is written afresh each time.
# Each ECO folder holds what the set takes from a level: the database, GDS,
# netlist and parasitics of the patch, and the views of its corners. The
# rule reports are written from the databases by the set's own script.
handoff_layout := $(if $(filter $(abspath $(RELEASE_TOP)),$(abspath $(HANDOFF_TOP))), \
  release-layout,views-thp_top gds-thp_top gds-thp_partition)

handoff: $(handoff_layout)
	$(HANDOFF_ENV) $(PROJECT_ROOT)/scripts/handoff/build.sh

handoff-check: handoff
	$(HANDOFF_ENV) $(PROJECT_ROOT)/scripts/handoff/check_views

handoff-test: handoff
	$(HANDOFF_ENV) $(PROJECT_ROOT)/tests/handoff_bad_inputs.sh

# PIN ORDER TABLE
# The integration notes include this table. It is written from the hand-off's
# pin order file and committed with its generator.
pin-order-table: handoff
	python3 $(PROJECT_ROOT)/scripts/handoff/pin_table.py $(HANDOFF_DIR)/pins/thp_top_pin_order.csv $(PIN_ORDER_TABLE)
