# RELEASE 1.2
# A metal-only ECO at both levels on release 1.1's layout, which is rebuilt
# from its own commit under build/base.
RELEASE_COMMIT    := 8a7070d51421e9c717f7249efd6baad7a96f0d7d
RELEASE_BASE      := $(BUILD_DIR)/base
RELEASE_DIGESTS   := $(PROJECT_ROOT)/eco/release_1_1_base.txt
RELEASE_STAGES    := $(PROJECT_ROOT)/eco/release_1_1_stages.txt
RELEASE_ATTEMPTS  ?= 6
RELEASE_ECO       := $(BUILD_DIR)/eco
RELEASE_PARTITION := $(RELEASE_ECO)/thp_partition
RELEASE_TOP       := $(RELEASE_ECO)/thp_top
RELEASE_TOP_SYNTH := $(RELEASE_ECO)/thp_top_synth
RELEASE_RUNS      := $(BUILD_DIR)/signoff
RELEASE_LOG       ?= /dev/null

.PHONY: release-base-checkout release-base release-base-layout release-fingerprint release-partition \
  release-partition-signoff release-top-synth release-top release-top-signoff release-layout release-build \
  eco-rtl-patch release-rtl release-base-stages release-stage-digests base-stages-test

# The base builds with its own settings, so no variable of this command line
# reaches it (make passes them in the environment and in MAKEFLAGS), and on
# 8 threads, which repeat release 1.1's databases.
command_line_variables = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
base_make = env $(addprefix -u ,$(command_line_variables)) MAKEFLAGS='$(filter-out -- $(MAKEOVERRIDES),$(MAKEFLAGS))' \
  $(MAKE) --no-print-directory -C $(RELEASE_BASE) NUM_CORES=8 SIGNOFF_J=$(SIGNOFF_J)

# BASE CHECKOUT
# The checkout is unpacked afresh when it is missing or of another commit.
# Its build folder stays, since every stage reruns when its inputs differ.
release-base-checkout:
	@set -o pipefail; \
	if [[ "$$(cat $(RELEASE_BASE)/release_commit.txt 2> /dev/null)" != $(RELEASE_COMMIT) ]]; then \
	  echo "unpacking $(RELEASE_COMMIT) into $(RELEASE_BASE)"; \
	  mkdir -p $(RELEASE_BASE) && \
	  find $(RELEASE_BASE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} + && \
	  git -C $(PROJECT_ROOT) archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_BASE) && \
	  echo $(RELEASE_COMMIT) > $(RELEASE_BASE)/release_commit.txt; \
	fi

# BASE STAGES
# Both levels' stages from placement on, each held to release 1.1's
# database and built again where only the mirroring step drew otherwise
# (design review case bk). Each verdict and rerun is in build/eco, the
# stages' make output beside it.
release_stage_targets := place cts grt route eco finish
release_stage_files   := 5_place.odb 6_1_cts.odb 6_2_grt.odb 6_3_route.odb 6_4_eco.odb 6_final.odb

release-base-stages: release-base-checkout
	@mkdir -p $(RELEASE_ECO)
	@if $(PROJECT_ROOT)/scripts/base_stages.sh $(RELEASE_STAGES) $(RELEASE_BASE)/build $(RELEASE_ATTEMPTS) -- \
	    $(base_make) > $(RELEASE_ECO)/base_stages.log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	  tail -n 20 $(RELEASE_ECO)/base_stages.log >&2; \
	fi; \
	grep -E '^(PASS|RERUN|FAIL) ' $(RELEASE_ECO)/base_stages.log | tee $(RELEASE_ECO)/base_stages.txt; \
	echo "$$result base-stages" | tee -a $(RELEASE_LOG); \
	[[ $$result == PASS ]]

# Written from a build folder of release 1.1 (RELEASE_STAGE_SOURCE).
release-stage-digests:
	@test -n "$(RELEASE_STAGE_SOURCE)" || { echo "set RELEASE_STAGE_SOURCE to release 1.1's build folder" >&2; exit 1; }
	@set -e; \
	{ echo "# Written by make release-stage-digests: release 1.1's stage databases (level, target, file, digest of the stage's inputs, sha256)."; \
	  for level in thp_partition thp_top; do \
	    set -- $(release_stage_files); \
	    for target in $(release_stage_targets); do \
	      file=$(RELEASE_STAGE_SOURCE)/$$level/$$1; \
	      echo "$$level $$target-$$level $$1 $$(cat $$file.sha256) $$(sha256sum < $$file | cut -d' ' -f1)"; \
	      shift; \
	    done; \
	  done; } > $(RELEASE_STAGES).new
	@mv $(RELEASE_STAGES).new $(RELEASE_STAGES)

base-stages-test:
	tests/base_stages_bad_inputs.sh

# BASE SIGN-OFF
# The base's own make signoff builds both levels, signs them off and runs
# release 1.1's checks. Its verdict is recorded and the release goes on
# whenever the base's flow reached both GDS. A stage that fails leaves no
# digest beside its output, so an output without one is not taken.
release_base_layouts := $(foreach level,thp_partition thp_top,$(foreach file,6_final.odb 6_final.gds, \
  $(RELEASE_BASE)/build/$(level)/$(file)))

release-base: release-base-stages
	@if $(base_make) signoff; then result=PASS; else result=FAIL; fi; \
	  echo "$$result signoff-base" | tee -a $(RELEASE_LOG)
	@for file in $(release_base_layouts); do \
	  if [[ ! -f $$file || ! -f $$file.sha256 ]]; then \
	    echo "release base: $$file was not built" >&2; \
	    echo "FAIL base-layout" | tee -a $(RELEASE_LOG); \
	    exit 1; \
	  fi; \
	done

# Both levels' layouts and the partition's views, without sign-off.
release-base-layout: release-base-stages
	$(base_make) gds-thp_top

# BASE FINGERPRINT
# Both levels' base layers against release 1.1's recorded digests.
release-fingerprint: release-base-layout
	@mkdir -p $(RELEASE_ECO)
	@if $(base_make) fingerprint-thp_partition fingerprint-thp_top && \
	    cat $(foreach level,thp_partition thp_top,$(RELEASE_BASE)/build/$(level)/reports/base_fingerprint.txt) \
	      > $(RELEASE_ECO)/base_fingerprint.txt && \
	    diff $(RELEASE_DIGESTS) $(RELEASE_ECO)/base_fingerprint.txt; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	echo "$$result base-fingerprint" | tee -a $(RELEASE_LOG); \
	[[ $$result == PASS ]]

# PARTITION PATCH AND SIGN-OFF
release-partition: release-fingerprint
	$(MAKE) --no-print-directory metal-eco ECO_LEVEL=thp_partition \
	  ECO_PATCH=$(PROJECT_ROOT)/eco/thp_partition_antenna.patch \
	  ECO_BASE=$(RELEASE_BASE)/build/thp_partition/6_final.odb ECO_BUILD=$(RELEASE_PARTITION) NUM_CORES=8

release-partition-signoff: release-partition
	@if signoff run signoff/thp_partition_eco.toml -j $(SIGNOFF_J); then result=PASS; else result=FAIL; fi; \
	  echo "$$result signoff-thp_partition_eco" | tee -a $(RELEASE_LOG)

# RTL PATCH
# Release 1.2's RTL and bench differ from release 1.1's by the patch that
# make eco-rtl-patch writes. The release applies it to a copy of the base's
# sources and holds the result equal to rtl/ and tb/, which carry the change
# on to the next full-layer build.
RELEASE_SOURCE    := $(RELEASE_ECO)/source
RELEASE_RTL_PATCH := $(PROJECT_ROOT)/eco/release_1_2_rtl.patch

eco-rtl-patch:
	{ echo "Written by make eco-rtl-patch: rtl/ and tb/ of release 1.2 against release 1.1 ($(RELEASE_COMMIT))."; \
	  git -C $(PROJECT_ROOT) diff --no-color $(RELEASE_COMMIT) -- rtl tb; } > $(RELEASE_RTL_PATCH)

release-rtl: release-base-checkout
	@rm -rf $(RELEASE_SOURCE) && mkdir -p $(RELEASE_SOURCE)
	@cp -r $(RELEASE_BASE)/rtl $(RELEASE_BASE)/tb $(RELEASE_SOURCE)/
	@if patch -s -p1 -d $(RELEASE_SOURCE) < $(RELEASE_RTL_PATCH) && \
	    diff -r $(RELEASE_SOURCE)/rtl $(PROJECT_ROOT)/rtl && diff -r $(RELEASE_SOURCE)/tb $(PROJECT_ROOT)/tb; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	echo "$$result rtl-patch" | tee -a $(RELEASE_LOG); \
	[[ $$result == PASS ]]

# TOP SYNTHESIS
# The patched copy of the RTL against the patched partition's views, which
# the top's ECO sign-off takes as its synthesis. The script is called
# directly, because synth-thp_top would build the partition's full-layer
# views first.
release_rtl_files = $(filter-out %/thp_partition.sv,$(sort $(wildcard $(RELEASE_SOURCE)/rtl/*.sv)))

release-top-synth: release-partition release-rtl
	STAGE_LOG=$(RELEASE_TOP_SYNTH)/logs/1_synth.log $(RUN_STAGE) $(RELEASE_TOP_SYNTH)/1_synth.v \
	  $(release_rtl_files) $(FLOW_DIR)/thp_top/config.mk $(FLOW_DIR)/synth.sh $(thp_top_SDC) \
	  $(RELEASE_PARTITION)/views/thp_partition.lef $(RELEASE_PARTITION)/views/thp_partition_slow.lib -- \
	  env NUM_CORES=$(NUM_CORES) FLOW_PARTITION_VIEWS=$(RELEASE_PARTITION)/views \
	  VERILOG_FILES="$(release_rtl_files)" $(FLOW_DIR)/synth.sh thp_top $(RELEASE_TOP_SYNTH)

# TOP PATCH AND SIGN-OFF
# The top reads the patched partition's views and GDS.
release-top: release-partition
	$(MAKE) --no-print-directory metal-eco ECO_LEVEL=thp_top ECO_PATCH=$(PROJECT_ROOT)/eco/thp_top_commit_done.patch \
	  ECO_BASE=$(RELEASE_BASE)/build/thp_top/6_final.odb ECO_BUILD=$(RELEASE_TOP) \
	  ECO_PARTITION_BUILD=$(RELEASE_PARTITION) NUM_CORES=8

release-top-signoff: release-partition-signoff release-top-synth release-top
	@if signoff run signoff/thp_top_eco.toml -j $(SIGNOFF_J); then result=PASS; else result=FAIL; fi; \
	  echo "$$result signoff-thp_top_eco" | tee -a $(RELEASE_LOG)

release-layout: release-partition release-top

# Base sign-off, then both patches
release-build:
	$(MAKE) --no-print-directory release-base
	$(MAKE) --no-print-directory release-top-signoff

# CHECKS ON THE PATCHED DATABASES
# Each reads the ECO's build folders and sign-off runs, and the base's
# folders for what a metal-only change leaves as it was (the synthesised
# and placed databases). None builds anything first.
release_folder = $(RELEASE_ECO)/$(1)
release_run    = $(RELEASE_RUNS)/$(1)_eco

.PHONY: release-scan-shift-thp_partition release-scan-shift-thp_top release-scan-shift-test \
  release-rule-reports-test release-flat-timing release-clock-tree release-flat-timing-test \
  release-utilisation release-utilisation-test release-cell-counts-test release-spare-distance-test \
  release-current-density-test release-scan-timing release-scan-timing-test

# Scan shift
release-scan-shift-thp_partition:
	SCAN_REPORT=$(RELEASE_PARTITION)/reports/scan_chains.txt SCAN_SHIFT_BUILD=$(RELEASE_ECO)/scan_shift/thp_partition \
	  scripts/scan_shift/run.sh thp_partition $(RELEASE_PARTITION)/6_final.v

release-scan-shift-thp_top:
	SCAN_REPORT=$(RELEASE_TOP)/reports/scan_chains.txt SCAN_PARTITION_REPORT=$(RELEASE_PARTITION)/reports/scan_chains.txt \
	  SCAN_SHIFT_BUILD=$(RELEASE_ECO)/scan_shift/thp_top \
	  scripts/scan_shift/run.sh thp_top $(RELEASE_TOP)/6_final.v $(RELEASE_PARTITION)/6_final.v

release-scan-shift-test:
	SCAN_PARTITION_NETLIST=$(RELEASE_PARTITION)/6_final.v SCAN_TOP_NETLIST=$(RELEASE_TOP)/6_final.v \
	  SCAN_PARTITION_REPORT=$(RELEASE_PARTITION)/reports/scan_chains.txt \
	  SCAN_TOP_REPORT=$(RELEASE_TOP)/reports/scan_chains.txt tests/scan_shift_bad_inputs.sh

# Rule reports and TopMetal2
release-rule-reports-%:
	CHECK_LEVEL=$* CHECK_DATABASE=$(call release_folder,$*)/6_final.odb \
	  CHECK_REPORT=$(call release_folder,$*)/reports/rules.txt \
	  openroad -threads 1 -no_init -no_splash -exit scripts/rule_reports.tcl; status=$$?; \
	CHECK_LEVEL=$* CHECK_GDS=$(call release_folder,$*)/6_final.gds CHECK_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  CHECK_REPORT=$(call release_folder,$*)/reports/topmetal2.txt klayout -b -r scripts/topmetal2.py || status=1; \
	exit $$status

release-rule-reports-test:
	CHECK_DATABASE=$(RELEASE_PARTITION)/6_final.odb tests/rule_reports_bad_inputs.sh
	CHECK_GDS=$(RELEASE_PARTITION)/6_final.gds CHECK_WORK=$(RELEASE_ECO)/topmetal2 tests/topmetal2_bad_inputs.sh

# Flat timing and clock tree
release_flat_runs = FLAT_TOP_RUN=$(call release_run,thp_top) FLAT_PARTITION_RUN=$(call release_run,thp_partition)

release-flat-timing:
	$(release_flat_runs) FLAT_OUTPUT=$(RELEASE_ECO)/flat_timing scripts/flat_timing.sh

release-clock-tree:
	$(release_flat_runs) CLOCK_TREE_OUTPUT=$(RELEASE_ECO)/clock_tree scripts/clock_tree.sh

release-flat-timing-test:
	$(release_flat_runs) tests/flat_timing_bad_inputs.sh

# Utilisation
release-utilisation:
	set -o pipefail; CHECK_DATABASE=$(RELEASE_PARTITION)/6_final.odb \
	  openroad -threads 1 -no_init -no_splash -exit scripts/utilisation.tcl \
	  | tee $(RELEASE_PARTITION)/reports/utilisation.txt

release-utilisation-test:
	CHECK_DATABASE=$(RELEASE_PARTITION)/6_final.odb CHECK_WORK=$(RELEASE_ECO)/utilisation tests/utilisation_bad_inputs.sh

# Cell counts
# Synthesis and placement are counted in the base's folder.
release-cell-counts-%:
	set -o pipefail; CHECK_LEVEL=$* CHECK_BUILD=$(RELEASE_BASE)/build/$* CHECK_ROUTED=$(call release_folder,$*)/6_final.odb \
	  openroad -threads 1 -no_init -no_splash -exit scripts/cell_counts.tcl \
	  | tee $(call release_folder,$*)/reports/cell_counts.txt

release-cell-counts-test:
	CHECK_BUILD=$(RELEASE_BASE)/build/thp_partition CHECK_ROUTED=$(RELEASE_PARTITION)/6_final.odb \
	  CHECK_WORK=$(RELEASE_ECO)/cell_counts tests/cell_counts_bad_inputs.sh

# Spare distance
release-spare-distance-%:
	set -o pipefail; CHECK_LEVEL=$* CHECK_DATABASE=$(call release_folder,$*)/6_final.odb \
	  openroad -threads 1 -no_init -no_splash -exit scripts/spare_distance.tcl \
	  | tee $(call release_folder,$*)/reports/spare_distance.txt

release-spare-distance-test:
	CHECK_DATABASE=$(RELEASE_PARTITION)/6_final.odb CHECK_TOP_DATABASE=$(RELEASE_TOP)/6_final.odb \
	  CHECK_WORK=$(RELEASE_ECO)/spare_distance tests/spare_distance_bad_inputs.sh

# Current density
release-current-density-%:
	CHECK_LEVEL=$* CHECK_DATABASE=$(call release_folder,$*)/6_final.odb CHECK_SIGNOFF_RUN=$(call release_run,$*) \
	  CHECK_PARTITION_VIEWS=$(RELEASE_PARTITION)/views CHECK_REPORT=$(call release_folder,$*)/reports/current_density.txt \
	  openroad -threads 1 -no_init -no_splash -exit scripts/current_density.tcl

release-current-density-test:
	CHECK_DATABASE=$(RELEASE_PARTITION)/6_final.odb CHECK_SIGNOFF_RUN=$(call release_run,thp_partition) \
	  CURRENT_DENSITY_WORK=$(RELEASE_ECO)/current_density tests/current_density_bad_inputs.sh

# Scan timing
release_scan_runs = SCAN_TIMING_PARTITION_RUN=$(call release_run,thp_partition) \
  SCAN_TIMING_TOP_RUN=$(call release_run,thp_top) SCAN_TIMING_PARTITION_VIEWS=$(RELEASE_PARTITION)/views \
  SCAN_TIMING_OUTPUT=$(RELEASE_ECO)/scan_timing

release-scan-timing:
	$(release_scan_runs) scripts/scan_timing.sh

release-scan-timing-test:
	$(release_scan_runs) tests/scan_timing_bad_inputs.sh

# Antennas layer by layer on the patched layouts
release-antenna-layers-%:
	$(MAKE) --no-print-directory antenna-layers-$* ANTENNA_GDS=$(call release_folder,$*)/6_final.gds \
	  ANTENNA_PARTITION=$(RELEASE_PARTITION)/6_final.odb ANTENNA_WORK=$(call release_folder,$*)/antenna_layers
