# Garrya-OFE implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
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

synth-ofe_top: abstract-ofe_antenna block-link
	@$(call stage,ofe_top,synth) --rtl-dir $(PROJECT)/rtl --rtl-top ofe_top \
	  $(foreach file,$(call synth_inputs,ofe_top) $(partition_views),--input $(file)) \
	  --result $(call results,ofe_top)/1_synth.odb \
	  --clear '$(call results,ofe_top)/1_*' --clear '$(call results,ofe_top)/clock_period.txt' \
	  --run "$(call sdc_copy,ofe_top)" \
	  --run "$(call orfs,ofe_top) do-yosys-canonicalize do-yosys do-1_synth"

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
	@$(call stage,ofe_antenna,abstract) \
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
