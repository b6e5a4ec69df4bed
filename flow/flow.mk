FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
NUM_CORES    ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES    := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
RUN_STAGE    := $(FLOW_DIR)/run_stage.sh
COMMON_TCL   := $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/checks.tcl \
                $(FLOW_DIR)/rules/manufacturability.tcl

# The top reads the routed partition's views, or with PARTITION_VIEW_DIR =
# abstract the placed partition's, which lets the top start before the
# partition is routed.
PARTITION_VIEW_DIR ?= views
PARTITION_VIEWS := $(BUILD_DIR)/thp_partition/$(PARTITION_VIEW_DIR)/thp_partition.lef \
                   $(BUILD_DIR)/thp_partition/$(PARTITION_VIEW_DIR)/thp_partition_slow.lib
thp_partition_VIEWS :=
thp_top_VIEWS       := $(PARTITION_VIEWS)

.PHONY: rules

# RULES
# The generated rule set is committed; this target writes it again from
# the installed kit.
rules:
	python3 $(PROJECT_ROOT)/scripts/generate_rules.py --output $(FLOW_DIR)/rules/manufacturability.tcl

# OPENROAD STAGE
# $(call openroad_stage,LEVEL,SCRIPT)
openroad_stage = env FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD_DIR)/$(1) \
  FLOW_PARTITION_VIEWS=$(BUILD_DIR)/thp_partition/$(PARTITION_VIEW_DIR) \
  FLOW_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc FLOW_NETLIST=$(BUILD_DIR)/$(1)/1_synth.v \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $(2)

# LEVEL STAGES
# Every stage is a phony target, and run_stage.sh reruns it only when the
# content of its inputs differs from the digest kept beside its output, so
# dates never decide a rerun.
# $(call level_stages,LEVEL)
define level_stages
.PHONY: synth-$(1) outline-$(1) scan-$(1) grid-$(1) floorplan-$(1) place-$(1)

$(1)_BUILD  := $(BUILD_DIR)/$(1)
$(1)_SDC    := $(PROJECT_ROOT)/constraints/$(1).sdc
$(1)_INPUTS := $(COMMON_TCL) $(FLOW_DIR)/$(1)/settings.tcl $$($(1)_SDC) $$($(1)_VIEWS)

synth-$(1):
	STAGE_LOG=$$($(1)_BUILD)/logs/1_synth.log $(RUN_STAGE) $$($(1)_BUILD)/1_synth.v \
	  $(RTL_FILES) $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/synth.sh $$($(1)_SDC) $$($(1)_VIEWS) -- \
	  env NUM_CORES=$(NUM_CORES) FLOW_PARTITION_VIEWS=$(BUILD_DIR)/thp_partition/$(PARTITION_VIEW_DIR) \
	  $(FLOW_DIR)/synth.sh $(1) $$($(1)_BUILD)

outline-$(1): synth-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/2_floorplan.log $(RUN_STAGE) $$($(1)_BUILD)/2_floorplan.odb \
	  $$($(1)_INPUTS) $$($(1)_BUILD)/1_synth.v $(FLOW_DIR)/common/tracks.tcl $(FLOW_DIR)/common/reports.tcl \
	  $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/pins.tcl -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/$(1)/floorplan.tcl)

scan-$(1): outline-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/3_scan.log $(RUN_STAGE) $$($(1)_BUILD)/3_scan.odb \
	  $$($(1)_INPUTS) $$($(1)_BUILD)/2_floorplan.odb $(FLOW_DIR)/common/scan.tcl -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/common/scan.tcl)

grid-$(1): scan-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/4_pdn.log $(RUN_STAGE) $$($(1)_BUILD)/4_pdn.odb \
	  $$($(1)_INPUTS) $$($(1)_BUILD)/3_scan.odb $(FLOW_DIR)/common/core_grid.tcl $(FLOW_DIR)/$(1)/pdn.tcl -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/$(1)/pdn.tcl)

# The floorplan runs through the power grid: scan flops go in before the
# grid, because scan_replace fails on this kit once the grid exists.
floorplan-$(1): grid-$(1)

place-$(1): floorplan-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/5_place.log $(RUN_STAGE) $$($(1)_BUILD)/5_place.odb \
	  $$($(1)_INPUTS) $$($(1)_BUILD)/4_pdn.odb $(FLOW_DIR)/common/place.tcl \
	  $(FLOW_DIR)/common/scan_chains.tcl $(FLOW_DIR)/common/tie_cells.tcl $(FLOW_DIR)/common/spares.tcl \
	  $(FLOW_DIR)/common/reports.tcl $(FLOW_DIR)/$(1)/pins.tcl $(wildcard $(FLOW_DIR)/$(1)/guides.tcl) -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/common/place.tcl)
endef

$(eval $(call level_stages,thp_partition))
$(eval $(call level_stages,thp_top))

# PARTITION ABSTRACT
# The placed partition as the top sees it before routing: a LEF abstract and
# a timing model for each corner, each written in a session with that corner
# alone.
PARTITION_INPUTS = $(thp_partition_INPUTS) $(BUILD_DIR)/thp_partition/5_place.odb \
  $(FLOW_DIR)/common/abstract.tcl

.PHONY: abstract-thp_partition
abstract-thp_partition: place-thp_partition
	for corner in slow typ fast; do \
	  STAGE_LOG=$(BUILD_DIR)/thp_partition/logs/6_abstract_$$corner.log $(RUN_STAGE) \
	    $(BUILD_DIR)/thp_partition/abstract/thp_partition_$$corner.lib $(PARTITION_INPUTS) -- \
	    env FLOW_CORNER=$$corner $(call openroad_stage,thp_partition,$(FLOW_DIR)/common/abstract.tcl) \
	    || exit 1; \
	done

synth-thp_top: $(if $(filter abstract,$(PARTITION_VIEW_DIR)),abstract-thp_partition,views-thp_partition)

# CLOCK TREE, ROUTING, ECO, GDS
ROUTE_SCRIPTS = $(FLOW_DIR)/common/corners.tcl $(FLOW_DIR)/common/reports.tcl $(FLOW_DIR)/common/extract.tcl \
  $(FLOW_DIR)/common/wires.tcl
SRAM_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
thp_partition_LEFS := $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
thp_partition_GDS  := $(STDCELL_GDS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_MASTER).gds
thp_top_LEFS       := $(BUILD_DIR)/thp_partition/views/thp_partition.lef
thp_top_GDS        := $(STDCELL_GDS) $(BUILD_DIR)/thp_partition/6_final.gds

# $(call routed_stages,LEVEL)
define routed_stages
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1)

cts-$(1): place-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/6_1_cts.log $(RUN_STAGE) $$($(1)_BUILD)/6_1_cts.odb \
	  $$($(1)_INPUTS) $(ROUTE_SCRIPTS) $$($(1)_BUILD)/5_place.odb $(FLOW_DIR)/common/cts.tcl \
	  $(FLOW_DIR)/common/clock_branches.tcl $(wildcard $(FLOW_DIR)/$(1)/clock_tree.tcl) -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/common/cts.tcl)

grt-$(1): cts-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/6_2_grt.log $(RUN_STAGE) $$($(1)_BUILD)/6_2_grt.odb \
	  $$($(1)_INPUTS) $(ROUTE_SCRIPTS) $$($(1)_BUILD)/6_1_cts.odb $(FLOW_DIR)/common/global_route.tcl -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/common/global_route.tcl)

route-$(1): grt-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/6_3_route.log $(RUN_STAGE) $$($(1)_BUILD)/6_3_route.odb \
	  $$($(1)_INPUTS) $(ROUTE_SCRIPTS) $$($(1)_BUILD)/6_2_grt.odb $(FLOW_DIR)/common/route.tcl \
	  $(FLOW_DIR)/common/route_checks.tcl -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/common/route.tcl)

# The last repairs run on extracted parasitics of the routed database.
eco-$(1): route-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/6_4_eco.log $(RUN_STAGE) $$($(1)_BUILD)/6_4_eco.odb \
	  $$($(1)_INPUTS) $(ROUTE_SCRIPTS) $$($(1)_BUILD)/6_3_route.odb $(FLOW_DIR)/common/eco.tcl \
	  $(FLOW_DIR)/common/route_checks.tcl -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/common/eco.tcl)

finish-$(1): eco-$(1)
	STAGE_LOG=$$($(1)_BUILD)/logs/6_5_finish.log $(RUN_STAGE) $$($(1)_BUILD)/6_final.odb \
	  $$($(1)_INPUTS) $(ROUTE_SCRIPTS) $$($(1)_BUILD)/6_4_eco.odb $(FLOW_DIR)/common/finish.tcl -- \
	  $(call openroad_stage,$(1),$(FLOW_DIR)/common/finish.tcl)

# KLayout reads the DEF with the LEFs named in a .lyt, whose paths count
# from the DEF's folder. The SRAM layout holds empty bit-kit cells.
gds-$(1): finish-$(1)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $$($(1)_BUILD)/klayout.lyt --reference-dir $$($(1)_BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$($(1)_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	STAGE_LOG=$$($(1)_BUILD)/logs/6_6_gds.log $(RUN_STAGE) $$($(1)_BUILD)/6_final.gds \
	  $$($(1)_BUILD)/6_final.def $$($(1)_BUILD)/klayout.lyt $$($(1)_GDS) -- \
	  env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) \
	    -rd in_def=$$($(1)_BUILD)/6_final.def -rd tech_file=$$($(1)_BUILD)/klayout.lyt \
	    -rd layer_map= -rd seal_file= -rd out_file=$$($(1)_BUILD)/6_final.gds \
	    -rd in_files="$$($(1)_GDS)" -r $(FLOW_HOME)/util/def2stream.py
endef

$(eval $(call routed_stages,thp_partition))
$(eval $(call routed_stages,thp_top))

# PARTITION VIEWS
# One openroad session per corner, so each view has its own corner's delays.
.PHONY: views-thp_partition
views-thp_partition: finish-thp_partition
	for corner in slow typ fast; do \
	  STAGE_LOG=$(thp_partition_BUILD)/logs/6_7_views_$$corner.log $(RUN_STAGE) \
	    $(thp_partition_BUILD)/views/thp_partition_$$corner.lib $(thp_partition_INPUTS) $(ROUTE_SCRIPTS) \
	    $(thp_partition_BUILD)/6_final.odb $(FLOW_DIR)/common/views.tcl -- \
	    env FLOW_CORNER=$$corner $(call openroad_stage,thp_partition,$(FLOW_DIR)/common/views.tcl) || exit 1; \
	done

gds-thp_top: gds-thp_partition
