# METAL-ONLY ECO
# A patch applied to a released routed database, which is routed again on
# the signal layers alone and written to a build folder of its own:
#   make metal-eco ECO_LEVEL=thp_top ECO_PATCH=eco/NAME.patch \
#     ECO_BASE=build/base/build/thp_top/6_final.odb ECO_BUILD=build/eco/thp_top
# The top reads the partition's views and GDS from ECO_PARTITION_BUILD.
ECO_LEVEL           ?= thp_top
ECO_BUILD           ?= $(BUILD_DIR)/eco/$(ECO_LEVEL)
ECO_PARTITION_BUILD ?= $(BUILD_DIR)/thp_partition
ECO_PARTITION_VIEWS := $(ECO_PARTITION_BUILD)/views
ECO_SDC             := $(PROJECT_ROOT)/constraints/$(ECO_LEVEL).sdc

eco_views_thp_partition :=
eco_views_thp_top       := $(foreach corner,slow typ fast,$(ECO_PARTITION_VIEWS)/thp_partition_$(corner).lib) \
                           $(ECO_PARTITION_VIEWS)/thp_partition.lef
eco_lefs_thp_partition  := $(thp_partition_LEFS)
eco_lefs_thp_top        := $(ECO_PARTITION_VIEWS)/thp_partition.lef
eco_gds_thp_partition   := $(thp_partition_GDS)
eco_gds_thp_top         := $(STDCELL_GDS) $(ECO_PARTITION_BUILD)/6_final.gds

ECO_INPUTS := $(COMMON_TCL) $(FLOW_DIR)/$(ECO_LEVEL)/settings.tcl $(ECO_SDC) $(eco_views_$(ECO_LEVEL)) \
  $(ROUTE_SCRIPTS)

# $(call eco_stage,SCRIPT)
eco_stage = env FLOW_LEVEL=$(ECO_LEVEL) FLOW_BUILD=$(ECO_BUILD) FLOW_PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
  FLOW_SDC=$(ECO_SDC) ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_BASE=$(abspath $(ECO_BASE)) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $(1)

.PHONY: metal-eco metal-eco-route metal-eco-gds metal-eco-views

metal-eco: metal-eco-gds metal-eco-views

# ROUTED DATABASE, NETLIST AND PARASITICS
metal-eco-route:
	@test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" || { echo "metal-eco: ECO_PATCH names no file" >&2; exit 1; }
	@test -n "$(ECO_BASE)" -a -f "$(ECO_BASE)" || { echo "metal-eco: ECO_BASE names no database" >&2; exit 1; }
	@test "$(abspath $(ECO_BUILD))" != "$(abspath $(dir $(ECO_BASE)))" || \
	  { echo "metal-eco: ECO_BUILD must not be the base's folder" >&2; exit 1; }
	STAGE_LOG=$(ECO_BUILD)/logs/6_8_metal_eco.log $(RUN_STAGE) $(ECO_BUILD)/6_final.odb \
	  $(ECO_INPUTS) $(FLOW_DIR)/common/route_checks.tcl $(FLOW_DIR)/common/eco_reports.tcl \
	  $(FLOW_DIR)/common/metal_eco.tcl $(ECO_PATCH) $(ECO_BASE) $(dir $(ECO_BASE))reports/scan_chains.txt -- \
	  $(call eco_stage,$(FLOW_DIR)/common/metal_eco.tcl)

# GDS
# The level's own stream rule, on the ECO's DEF.
metal-eco-gds: metal-eco-route
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --reference-dir $(ECO_BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(eco_lefs_$(ECO_LEVEL)) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	STAGE_LOG=$(ECO_BUILD)/logs/6_6_gds.log $(RUN_STAGE) $(ECO_BUILD)/6_final.gds \
	  $(ECO_BUILD)/6_final.def $(ECO_BUILD)/klayout.lyt $(eco_gds_$(ECO_LEVEL)) -- \
	  env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(ECO_LEVEL) \
	    -rd in_def=$(ECO_BUILD)/6_final.def -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	    -rd layer_map= -rd seal_file= -rd out_file=$(ECO_BUILD)/6_final.gds \
	    -rd in_files="$(eco_gds_$(ECO_LEVEL))" -r $(FLOW_HOME)/util/def2stream.py

# VIEWS
# One openroad session per corner, as for the released level.
metal-eco-views: metal-eco-route
	for corner in slow typ fast; do \
	  STAGE_LOG=$(ECO_BUILD)/logs/6_7_views_$$corner.log $(RUN_STAGE) \
	    $(ECO_BUILD)/views/$(ECO_LEVEL)_$$corner.lib $(ECO_INPUTS) \
	    $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_$$corner.spef $(FLOW_DIR)/common/views.tcl -- \
	    env FLOW_CORNER=$$corner $(call eco_stage,$(FLOW_DIR)/common/views.tcl) || exit 1; \
	done
