# Garrya-OFE implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
LEVELS := ofe_antenna ofe_top

# The platform lists its own DONT_USE_CELLS with '=', so only make's command
# line can replace it. ICG and SDF cells are freed, and DFFHQx4 is barred
# because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

hooks = $(addprefix $(PROJECT)/flow/scripts/,$(1))
floorplan_scripts = $(call hooks,plan.py pins.tcl scan_swap.tcl $(if $(filter ofe_top,$(1)),macro_place.tcl pdn_top.tcl,pdn_partition.tcl))
PLACE_SCRIPTS := $(call hooks,scan_stitch.tcl)
EXTRA_VERILOG_FILES ?=
EXTRA_RTL := $(abspath $(EXTRA_VERILOG_FILES))

# The constraints file of a level, or a bring-up copy until it exists
sdc = $(firstword $(wildcard $(PROJECT)/constraints/$(1).func.sdc) $(BUILD)/flow/sdc/$(1).sdc)
# Files that an SDC sources from its own folder, copied beside the flow's copy
sdc_support = $(sort $(wildcard $(PROJECT)/constraints/$(1).*.tcl))
results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
stamp = $(BUILD)/$(1)/stamps/$(2)
config = $(PROJECT)/flow/$(1)/config.mk
pins = $(sort $(wildcard $(PROJECT)/flow/pins/$(1).*.txt))
plan = $(BUILD)/$(1)/plan

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(call config,$(1)) WORK_HOME=$(BUILD)/$(1) PROJECT_HOME=$(PROJECT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' SDC_FILE=$(call sdc,$(1)) \
  EXTRA_VERILOG_FILES='$(EXTRA_RTL)'

stage = $(PYTHON) $(PROJECT)/flow/scripts/stage.py --name $(2)-$(1) --stamp $(call stamp,$(1),$(2))

partition_views := $(addprefix $(call results,ofe_antenna)/ofe_antenna,.lef _typ.lib _slow.lib _fast.lib)
block_link := $(BUILD)/ofe_top/results/asap7/ofe_top_ofe_antenna/base

.PHONY: all help floorplan-check $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) report-$(level) image-$(level)) abstract-ofe_antenna block-link

all: place-ofe_antenna place-ofe_top

help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL | report-LEVEL | image-LEVEL"
	@echo "make abstract-ofe_antenna | floorplan-check"
	@echo "levels: $(LEVELS); NUM_CORES=$(NUM_CORES)"

# Synthesis
synth_inputs = $(EXTRA_RTL) $(call sdc,$(1)) $(call sdc_support,$(1)) $(call config,$(1))
sdc_copy = mkdir -p $(call results,$(1)) $(if $(call sdc_support,$(1)),&& cp $(call sdc_support,$(1)) $(call results,$(1))/)

synth-ofe_antenna:
	@$(call stage,ofe_antenna,synth) --rtl-dir $(PROJECT)/rtl --rtl-top ofe_antenna \
	  $(foreach file,$(call synth_inputs,ofe_antenna),--input $(file)) \
	  --result $(call results,ofe_antenna)/1_synth.odb \
	  --clear '$(call results,ofe_antenna)/1_*' --clear '$(call results,ofe_antenna)/clock_period.txt' \
	  --run "$(call sdc_copy,ofe_antenna)" \
	  --run "$(call orfs,ofe_antenna) do-yosys-canonicalize do-yosys do-1_synth"

# The top is built on the partition's routed views, or with TOP_VIEWS=placed
# on its placed ones, which lets the top start before the partition is routed
TOP_VIEWS ?= routed
partition_views_stage := $(if $(filter placed,$(TOP_VIEWS)),abstract-ofe_antenna,views-ofe_antenna)

# The configuration decoder's cones from cfg_data to its decode registers are
# mapped again alone after synthesis, so that the mapper keeps them shallow
# (flow/scripts/remap_cone.tcl gives the reason and proves the result equal).
remap_registers := commit_taken commit_ok clear_ok layout_ok numerology_ok is_phase
remap_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) $(macro_libs)
remap_decoder = mkdir -p $(BUILD)/ofe_top/logs/asap7/ofe_top/base && \
  REMAP_NETLIST=$(call results,ofe_top)/1_2_yosys.v REMAP_MODULE=ofe_cfg_decoder \
  REMAP_REGISTERS='$(remap_registers)' REMAP_DIR=$(BUILD)/ofe_top/objects/remap \
  LIB_FILES='$(remap_libs)' ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script DONT_USE_CELLS='$(DONT_USE)' \
  TMPDIR=/tmp yosys -q -l $(BUILD)/ofe_top/logs/asap7/ofe_top/base/1_2_remap.log -c $(PROJECT)/flow/scripts/remap_cone.tcl

synth-ofe_top: $(partition_views_stage) block-link
	@$(call stage,ofe_top,synth) --rtl-dir $(PROJECT)/rtl --rtl-top ofe_top \
	  $(foreach file,$(call synth_inputs,ofe_top) $(partition_views) $(call hooks,remap_cone.tcl),--input $(file)) \
	  --result $(call results,ofe_top)/1_synth.odb \
	  --clear '$(call results,ofe_top)/1_*' --clear '$(call results,ofe_top)/clock_period.txt' \
	  --run "$(call sdc_copy,ofe_top)" \
	  --run "$(call orfs,ofe_top) do-yosys-canonicalize do-yosys" \
	  --run "$(remap_decoder)" \
	  --run "$(call orfs,ofe_top) do-1_synth"

# The stock hierarchical flow looks for the block under the top's own work
# area, so that folder points at the partition's results.
block-link:
	@mkdir -p $(dir $(block_link))
	@ln -sfn $(call results,ofe_antenna) $(block_link)

# Floorplan, scan swap, macros, pins, taps and grid
define floorplan_rule
floorplan-$(1): synth-$(1)
	@$(PYTHON) $(PROJECT)/flow/scripts/plan.py $(1) --project $(PROJECT) --out $(call plan,$(1))
	@$$(call stage,$(1),floorplan) \
	  $$(foreach file,$(call stamp,$(1),synth) $(call plan,$(1))/plan.tcl $(call sdc,$(1)) $(call config,$(1)) $(call floorplan_scripts,$(1)) $(call pins,$(1)),--input $$(file)) \
	  --result $(call results,$(1))/2_floorplan.odb \
	  --clear '$(call results,$(1))/2_*' \
	  --run "$(call orfs,$(1)) PLAN_TCL=$(call plan,$(1))/plan.tcl $$$$(cat $(call plan,$(1))/plan.mk) do-floorplan"
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_rule,$(level))))

# Placement
define place_rule
place-$(1): floorplan-$(1)
	@$$(call stage,$(1),place) \
	  $$(foreach file,$(call stamp,$(1),floorplan) $(call sdc,$(1)) $(call config,$(1)) $(PLACE_SCRIPTS),--input $$(file)) \
	  --result $(call results,$(1))/3_place.odb \
	  --clear '$(call results,$(1))/3_*' \
	  --run "$(call orfs,$(1)) PLAN_TCL=$(call plan,$(1))/plan.tcl do-place"

report-$(1): place-$(1)
	@$$(call stage,$(1),report) \
	  $$(foreach file,$(call stamp,$(1),place) $(call hooks,report_placed.tcl),--input $$(file)) \
	  --result $(call reports,$(1))/placed_timing.rpt \
	  --run "$(call orfs,$(1)) RUN_SCRIPT=$(PROJECT)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed run"

image-$(1): place-$(1)
	@mkdir -p $(PROJECT)/runs
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(call results,$(1))/3_place.odb IMAGE_PNG=$(PROJECT)/runs/$(1)_placed.png \
	  openroad -no_init -no_splash -exit $(PROJECT)/flow/scripts/layout_image.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call place_rule,$(level))))

# Partition views for the top, one corner to a session
abstract-ofe_antenna: place-ofe_antenna
	@$(call stage,ofe_antenna,abstract) --check-results \
	  $(foreach file,$(call stamp,ofe_antenna,place) $(call hooks,abstract.tcl),--input $(file)) \
	  $(foreach file,$(partition_views),--result $(file)) \
	  --run "$(call orfs,ofe_antenna) RUN_SCRIPT=$(PROJECT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_slow ABSTRACT_CORNER=slow run" \
	  --run "$(call orfs,ofe_antenna) RUN_SCRIPT=$(PROJECT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_fast ABSTRACT_CORNER=fast run" \
	  --run "$(call orfs,ofe_antenna) RUN_SCRIPT=$(PROJECT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_typ ABSTRACT_CORNER=typ run"

# Placed-database checks of both levels
floorplan-check:
	$(PYTHON) $(PROJECT)/scripts/check_floorplan.py ofe_antenna $(call results,ofe_antenna)/3_place.odb
	$(PYTHON) $(PROJECT)/scripts/check_floorplan.py ofe_top $(call results,ofe_top)/3_place.odb

# Landing checks, as run by continuous integration
.PHONY: ci
ci:
	NUM_CORES=$(NUM_CORES) bash $(PROJECT)/scripts/ci.sh

# Rebuild of both levels to GDS and their sign-off
backend = $(MAKE) --no-print-directory -f $(PROJECT)/Makefile NUM_CORES=$(NUM_CORES)
SIGNOFF_CHECKS := signoff-ofe_antenna checks-ofe_antenna checks-rtl signoff-ofe_top checks-ofe_top

.PHONY: signoff checks-rtl checks-ofe_antenna checks-ofe_top

# Run every verdict and check even after one has failed, and fail at the end
signoff:
	+$(backend) final-ofe_top
	+@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(backend) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# Project checks that the sign-off command does not make, each with a work
# folder in the build
signoff_out := $(BUILD)/signoff
checks = $(BUILD)/checks
antenna_final := $(call results,ofe_antenna)/6_final
top_final := $(call results,ofe_top)/6_final
macro_libs := $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# One corner a session, on the partition's routed database and SPEF
antenna_timing = TIMING_CORNER=$(1) TIMING_ODB=$(antenna_final).odb TIMING_SPEF=$(antenna_final).spef \
  TIMING_SDC=$(PROJECT)/constraints/ofe_antenna.func.sdc GRAY_BUSES=2 \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT)/scripts/$(2)

# Flat top from both levels' sign-off netlists and parasitics, from the
# sign-off run folders that TOP_RUN and ANTENNA_RUN name
TOP_RUN ?= top_full
# Sign-off names its parasitics by the corner's process tag
corner_tag = $(if $(filter slow,$(1)),SS,FF)
ANTENNA_RUN ?= antenna_full
# The nets across the partitions' pins get both sides' parasitics joined
# by flat_spef.py, since sta annotates such a net with one side only.
flat_spef = $(checks)/flat_spef_$(call corner_tag,$(1))
top_timing = mkdir -p $(call flat_spef,$(1)) && \
  $(PYTHON) $(PROJECT)/scripts/flat_spef.py $(signoff_out)/$(TOP_RUN)/parasitics/$(call corner_tag,$(1)).spef \
    $(signoff_out)/$(ANTENNA_RUN)/parasitics/$(call corner_tag,$(1)).spef $(call flat_spef,$(1)) && \
  TIMING_CORNER=$(1) TIMING_TOP=ofe_top GRAY_BUSES=16 \
  TIMING_SDC=$(PROJECT)/constraints/ofe_top.func.sdc TIMING_EXTRA_SDC=$(PROJECT)/constraints/ofe_top.flat.tcl \
  TIMING_EXTRA_LIBS='$(macro_libs)' \
  TIMING_NETLISTS='$(signoff_out)/$(ANTENNA_RUN)/layout/final.v $(signoff_out)/$(TOP_RUN)/layout/final.v' \
  TIMING_SPEF=$(call flat_spef,$(1))/top.spef TIMING_BOUNDARY_SPEF=$(call flat_spef,$(1))/boundary.spef \
  TIMING_BLOCK_SPEF=$(call flat_spef,$(1))/block.spef \
  sta -no_init -exit $(PROJECT)/scripts/$(2)

# Each checks target runs every one of its checks, also after one has
# failed, and fails at the end with the names of those that failed
check_step = echo "-- $(1)"; ( $(2) ) || failed="$$failed $(1)";
check_verdict = if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; echo "$(1): every check passed"

# Four-state reset simulation, crossing latency and the alignment bench, on
# the RTL
checks-rtl:
	@failed=""; \
	$(call check_step,xcheck,$(PYTHON) $(PROJECT)/scripts/xcheck_sim.py --work $(checks)/xcheck) \
	$(call check_step,align,$(PYTHON) $(PROJECT)/scripts/align_sim.py --work $(checks)/align) \
	$(call check_step,crossing_latency,bash $(PROJECT)/scripts/crossing_latency.sh) \
	$(call check_verdict,$@)

# Scan shift, Gray buses, clock trees, Vt share and utilization
checks-ofe_antenna:
	@failed=""; \
	$(call check_step,scan_shift,$(PYTHON) $(PROJECT)/scripts/scan_shift_sim.py --work $(checks)/scan_antenna $(antenna_final).odb) \
	$(call check_step,gray_slow,$(call antenna_timing,slow,gray_report.tcl)) \
	$(call check_step,gray_fast,$(call antenna_timing,fast,gray_report.tcl)) \
	$(call check_step,clocks_slow,$(call antenna_timing,slow,clock_report.tcl)) \
	$(call check_step,clocks_fast,$(call antenna_timing,fast,clock_report.tcl)) \
	$(call check_step,physical,$(PYTHON) $(PROJECT)/scripts/check_physical.py ofe_antenna $(antenna_final).odb) \
	$(call check_verdict,$@)

# Scan shift through the partitions, flat timing with the Gray buses and
# clock trees of both levels, Vt share and channels
checks-ofe_top:
	@failed=""; \
	$(call check_step,scan_shift,$(PYTHON) $(PROJECT)/scripts/scan_shift_sim.py --work $(checks)/scan_top --block ofe_antenna=$(antenna_final).odb $(top_final).odb) \
	$(call check_step,flat_timing_slow,$(call top_timing,slow,flat_timing.tcl)) \
	$(call check_step,flat_timing_fast,$(call top_timing,fast,flat_timing.tcl)) \
	$(call check_step,gray_slow,$(call top_timing,slow,gray_report.tcl)) \
	$(call check_step,gray_fast,$(call top_timing,fast,gray_report.tcl)) \
	$(call check_step,physical,$(PYTHON) $(PROJECT)/scripts/check_physical.py ofe_top $(top_final).odb) \
	$(call check_verdict,$@)

# Back end of both levels
include $(PROJECT)/flow/backend.mk
