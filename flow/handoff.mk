HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
PIN_ORDER_TABLE ?= $(PROJECT_ROOT)/doc/pin_order.inc
HANDOFF_ENV     := HANDOFF_TOP=$(BUILD_DIR)/thp_top HANDOFF_PARTITION=$(BUILD_DIR)/thp_partition \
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
handoff: views-thp_top gds-thp_top gds-thp_partition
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
