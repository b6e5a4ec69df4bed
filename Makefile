# Every result of the block is rebuilt from the committed files by these targets.
# build/ holds all outputs; stages rerun when the content of their inputs changes.

SHELL       := /bin/bash
LEVELS      := thp_partition thp_top
SIGNOFF_J   ?= 8
export TMPDIR := /tmp

.PHONY: all test ci early floorplan-check flow-checks-test place signoff full-signoff model-test clean \
  four-state scan-shift-thp_partition scan-shift-thp_top scan-shift-test rule-reports-test \
  flat-timing clock-tree flat-timing-test utilisation utilisation-test cell-counts-test \
  spare-distance-test current-density-test scan-timing scan-timing-test clock-branch-test

all: place

include flow/flow.mk
include flow/release.mk
include flow/handoff.mk
include flow/eco.mk

# FUNCTION CHECKS (CI)
test: model-test
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage \
	    --out build/signoff-test/$$level || exit 1; \
	done

model-test:
	python3 -m unittest

# EARLY CONSTRAINT CHECKS ON THE PLACED PARTITION AND THE TOP NETLIST
early: place-thp_partition synth-thp_top
	signoff run signoff/thp_partition.toml -j $(SIGNOFF_J) --early build/thp_partition/5_place.odb \
	  --out build/signoff-early/thp_partition
	signoff run signoff/thp_top.toml -j $(SIGNOFF_J) --early build/thp_top/1_synth.v \
	  -D partition_views=$(PARTITION_VIEW_DIR) --out build/signoff-early/thp_top

# FLOORPLAN AND SCAN TARGETS ON THE PLACED DATABASES
floorplan-check-%: place-%
	CHECK_LEVEL=$* openroad -threads 1 -no_init -no_splash -exit scripts/check_floorplan.tcl

floorplan-check-test-%: place-%
	CHECK_LEVELS=$* tests/check_floorplan_bad_inputs.sh

floorplan-check: floorplan-check-thp_partition floorplan-check-test-thp_partition

# FLOW STOPS ON A BAD INPUT
flow-checks-test: grid-thp_partition
	tests/flow_checks_bad_inputs.sh

# The clock-tree stage copies only a buffer as a long branch's driver.
clock-branch-test:
	tests/clock_branch_driver.sh

# CI has no routed partition, so the top reads the placed abstract.
ci: test four-state clock-branch-test base-stages-test place-thp_partition floorplan-check flow-checks-test
	$(MAKE) early PARTITION_VIEW_DIR=abstract

place: place-thp_partition place-thp_top

# PROJECT CHECKS
# Four-state reset check on the RTL (Icarus).
four-state:
	scripts/four_state/run.sh
	tests/four_state_bad_inputs.sh

# Scan shift through every chain of the final netlists (Verilator).
scan-shift-thp_partition: finish-thp_partition
	scripts/scan_shift/run.sh thp_partition

scan-shift-thp_top: finish-thp_top finish-thp_partition
	scripts/scan_shift/run.sh thp_top

scan-shift-test: finish-thp_top finish-thp_partition
	tests/scan_shift_bad_inputs.sh

# Trunk layers, reserved tracks and padding on the final databases.
# TopMetal2 is measured on the streamed layout, whatever the trunk result.
rule-reports-%: finish-% gds-%
	CHECK_LEVEL=$* openroad -threads 1 -no_init -no_splash -exit scripts/rule_reports.tcl; status=$$?; \
	CHECK_LEVEL=$* CHECK_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map klayout -b -r scripts/topmetal2.py || status=1; \
	exit $$status

rule-reports-test: finish-thp_partition gds-thp_partition
	tests/rule_reports_bad_inputs.sh
	tests/topmetal2_bad_inputs.sh

# Antennas layer by layer on the streamed layout, with each macro pin's own
# metal, on a run-time copy of the kit's deck that counts at each layer only
# the diffusion joined at or below it. ANTENNA_GDS points it at another
# layout, such as an ECO's build/eco/LEVEL/6_final.gds, whose database
# beside it names the gates; ANTENNA_WORK moves its outputs.
ANTENNA_GDS       ?=
ANTENNA_WORK      ?=
ANTENNA_PARTITION ?= $(BUILD_DIR)/thp_partition/6_final.odb
antenna_work = $(or $(ANTENNA_WORK),$(BUILD_DIR)/$(1)/antenna_layers)

antenna-layers-%: $(if $(ANTENNA_GDS),,gds-%)
	@mkdir -p $(call antenna_work,$*)
	set -o pipefail; CHECK_LEVEL=$* CHECK_GDS=$(or $(ANTENNA_GDS),$(BUILD_DIR)/$*/6_final.gds) \
	  CHECK_WORK=$(call antenna_work,$*) CHECK_BLOCK_DATABASE=$(ANTENNA_PARTITION) \
	  scripts/antenna_layers.sh | tee $(call antenna_work,$*)/antenna_layers.txt

# Fill for Metal1 to Metal5 on a level's GDS alone, written beside it as
# 6_final_filled.gds. It is not part of make signoff: sign-off extracts
# from the database, so the fill's coupling would go untimed, and an
# estimate of it cost more than the setup margins (design review case bc).
# FILL_BUILD points it at another build folder, such as build/eco/LEVEL.
FILL_BUILD ?=
fill_build = $(or $(FILL_BUILD),$(BUILD_DIR)/$(1))
fill_blocks_thp_partition := RM_IHPSG13_1P_512x64_c2_bm_bist
fill_blocks_thp_top       := thp_partition

.PHONY: metal-fill-test
metal-fill-%:
	klayout -b -r scripts/metal_fill.py -rd input=$(call fill_build,$*)/6_final.gds \
	  -rd output=$(call fill_build,$*)/6_final_filled.gds -rd blocks=$(fill_blocks_$*) \
	  -rd abstract=$(call fill_build,$*)/views/$*.lef

metal-fill-test:
	tests/metal_fill_bad_inputs.sh

# Release 1.1's partition, whose SRAM0 inputs break the rule, is the base
# that an ECO release rebuilds under build/base.
.PHONY: antenna-layers-test
antenna-layers-test:
	tests/antenna_layers_bad_inputs.sh

# Flat timing, clock insertion, skew and clock slew over all levels
# (OpenSTA), on the netlists and parasitics of the last sign-off run of each
# level, and the partition's standard-cell utilisation.
flat-timing:
	scripts/flat_timing.sh

clock-tree:
	scripts/clock_tree.sh

flat-timing-test:
	tests/flat_timing_bad_inputs.sh

# Scan enable to every scan flop and clock gate, and the test-mode capture
# paths, at the shift period on each level alone and flat (OpenSTA), on the
# netlists and parasitics of the last sign-off run of each level.
scan-timing:
	scripts/scan_timing.sh

scan-timing-test:
	tests/scan_timing_bad_inputs.sh

utilisation: finish-thp_partition
	set -o pipefail; openroad -threads 1 -no_init -no_splash -exit scripts/utilisation.tcl \
	  | tee build/thp_partition/reports/utilisation.txt

utilisation-test: finish-thp_partition
	tests/utilisation_bad_inputs.sh

# The clock nets alone, as a picture for the run records.
clock-picture-%: finish-%
	CHECK_LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -no_splash -exit scripts/clock_picture.tcl

# An ECO's changed nets over its routed database, as a picture for the run
# records: make eco-picture-LEVEL [ECO_PICTURE_AREA="x0 y0 x1 y1"].
eco-picture-%:
	CHECK_DATABASE=$(BUILD_DIR)/eco/$*/6_final.odb CHECK_PATCH_REPORT=$(BUILD_DIR)/eco/$*/reports/metal_eco_patch.txt \
	  CHECK_PICTURE=$(BUILD_DIR)/eco/$*/reports/changed_nets.png CHECK_AREA="$(ECO_PICTURE_AREA)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -no_splash -gui -exit scripts/eco_picture.tcl

# Cells by unit and by origin (repairs, ties, clock tree, diodes) at
# synthesis, placement and routing.
cell-counts-%: finish-%
	set -o pipefail; CHECK_LEVEL=$* openroad -threads 1 -no_init -no_splash -exit scripts/cell_counts.tcl \
	  | tee build/$*/reports/cell_counts.txt

cell-counts-test: finish-thp_partition
	tests/cell_counts_bad_inputs.sh

# Every register within 250 um of a spare cluster, every spare tied and
# unloaded, on the final database.
spare-distance-%: finish-%
	set -o pipefail; CHECK_LEVEL=$* openroad -threads 1 -no_init -no_splash -exit scripts/spare_distance.tcl \
	  | tee build/$*/reports/spare_distance.txt

spare-distance-test: finish-thp_partition finish-thp_top
	tests/spare_distance_bad_inputs.sh

# Average current in the supply straps, their vias and the main clock's
# wires against the technology LEF's DC limits, at the power of the level's
# last sign-off run.
current-density-%: finish-%
	CHECK_LEVEL=$* openroad -threads 1 -no_init -no_splash -exit scripts/current_density.tcl

current-density-test: finish-thp_partition
	tests/current_density_bad_inputs.sh

# The spare clusters over the macros and registers, as a picture.
spare-map-%: finish-%
	CHECK_LEVEL=$* openroad -threads 1 -no_init -no_splash -exit scripts/spare_map.tcl
	python3 scripts/spare_map.py build/$*/6_final_spare_map.txt build/$*/reports/spare_map.png \
	  $(if $(filter thp_top,$*),800,400)

# A digest of each level's base layers (instances, masters, places), which
# the release records and an ECO release's rebuild of the base must match.
fingerprint-%: finish-%
	set -o pipefail; CHECK_LEVEL=$* openroad -threads 1 -no_init -no_splash -exit scripts/base_fingerprint.tcl \
	  | tee build/$*/reports/base_fingerprint.txt

# Sign-off's IR drop feeds each level where the chip's TopMetal2 straps
# cross its TopMetal1 pins. Sign-off holds the committed list equal to this.
ir-sources-%: finish-%
	CHECK_LEVEL=$* openroad -threads 1 -no_init -no_splash -exit scripts/ir_sources.tcl

PROJECT_CHECKS := four-state scan-shift-thp_partition scan-shift-thp_top scan-shift-test \
  rule-reports-thp_partition rule-reports-thp_top rule-reports-test \
  flat-timing clock-tree flat-timing-test utilisation utilisation-test \
  cell-counts-thp_partition cell-counts-thp_top cell-counts-test \
  spare-distance-thp_partition spare-distance-thp_top spare-distance-test \
  current-density-thp_partition current-density-thp_top current-density-test \
  scan-timing scan-timing-test clock-branch-test

# The same checks on release 1.2's patched databases (flow/release.mk).
RELEASE_CHECKS := four-state release-scan-shift-thp_partition release-scan-shift-thp_top release-scan-shift-test \
  release-rule-reports-thp_partition release-rule-reports-thp_top release-rule-reports-test \
  release-flat-timing release-clock-tree release-flat-timing-test release-utilisation release-utilisation-test \
  release-cell-counts-thp_partition release-cell-counts-thp_top release-cell-counts-test \
  release-spare-distance-thp_partition release-spare-distance-thp_top release-spare-distance-test \
  release-current-density-thp_partition release-current-density-thp_top release-current-density-test \
  release-scan-timing release-scan-timing-test \
  release-antenna-layers-thp_partition release-antenna-layers-thp_top antenna-layers-test clock-branch-test base-stages-test

# RELEASE 1.2 SIGN-OFF
# Release 1.1 rebuilt and signed off under build/base, both levels patched
# and signed off, then the project's checks on the patched databases. A
# failing check or sign-off run stops nothing else. A base that did not
# reach its GDS, a base fingerprint that differs or a patch that fails
# stops the release before its checks. Verdicts go to
# build/project_checks.txt and the run time to build/signoff_time.txt.
signoff:
	@mkdir -p build && rm -f build/project_checks.txt
	@date -u '+start   %F %T UTC' > build/signoff_time.txt
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory release-build RELEASE_LOG=$(abspath build/project_checks.txt); then \
	  for check in $(RELEASE_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; fi; \
	    echo "$$result $$check" | tee -a build/project_checks.txt; \
	  done; \
	else \
	  echo "FAIL release-build" | tee -a build/project_checks.txt; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	date -u '+end     %F %T UTC' >> build/signoff_time.txt; \
	printf 'elapsed %d h %02d min (%d s)\n' $$((seconds / 3600)) $$((seconds % 3600 / 60)) $$seconds \
	  >> build/signoff_time.txt
	@! grep -q '^FAIL' build/project_checks.txt

# FULL-LAYER SIGN-OFF, PARTITION FIRST
# Every level from a clean checkout to GDS, the command at each level, then
# the project's own checks, some of which read the command's runs. A failing
# check stops nothing else: each verdict is in the log and in
# build/project_checks.txt.
full-signoff: gds-thp_partition views-thp_partition gds-thp_top ir-sources-thp_partition ir-sources-thp_top
	@rm -f build/project_checks.txt
	@for level in $(LEVELS); do \
	  if signoff run signoff/$$level.toml -j $(SIGNOFF_J); then result=PASS; else result=FAIL; fi; \
	  echo "$$result signoff-$$level" | tee -a build/project_checks.txt; \
	done
	@for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$check" | tee -a build/project_checks.txt; \
	done
	@! grep -q '^FAIL' build/project_checks.txt

clean:
	rm -rf build/*
