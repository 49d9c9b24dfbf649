# ofe_antenna back end, from the clock tree to sign-off

antenna_results := $(call results,ofe_antenna)
antenna_reports := $(call reports,ofe_antenna)
antenna_orfs := $(call orfs,ofe_antenna) CONSTRAINTS_SDC=$(call sdc,ofe_antenna)
antenna_inputs := $(call sdc,ofe_antenna) $(PROJECT)/constraints/ofe_antenna.shift.sdc $(call sdc_support,ofe_antenna) $(call config,ofe_antenna)
antenna_signoff := $(BUILD)/signoff/antenna_full

# Clock tree settings
# Timing repair moves into POST_CTS_TCL, after the constraints are read
# again with the tree built. The tree uses LVT buffers, the first Vt.
CTS_SCRIPTS := $(call hooks,cts_clock_wire.tcl cts_repair.tcl shift_hold.tcl)
CTS_SETTINGS := SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=$(call hooks,cts_clock_wire.tcl) POST_CTS_TCL=$(call hooks,cts_repair.tcl) \
  CTS_BUF_LIST='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L'

# Routing settings
ROUTE_SCRIPTS := $(call hooks,route_setup.tcl)
ROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL=$(call hooks,route_setup.tcl)

FINAL_SCRIPTS := $(call hooks,route_report.tcl)
VIEW_SCRIPTS := $(call hooks,views.tcl)
antenna_views := $(addprefix $(antenna_results)/ofe_antenna,.lef _slow.lib _fast.lib _typ.lib)

.PHONY: cts-ofe_antenna route-ofe_antenna eco-ofe_antenna final-ofe_antenna views-ofe_antenna signoff-ofe_antenna image-routed-ofe_antenna

# Clock tree and repair at both corners
cts-ofe_antenna: place-ofe_antenna
	@$(call stage,ofe_antenna,cts) \
	  $(foreach file,$(call stamp,ofe_antenna,place) $(antenna_inputs) $(CTS_SCRIPTS),--input $(file)) \
	  --result $(antenna_results)/4_cts.odb \
	  --clear '$(antenna_results)/4_*' \
	  --run "$(antenna_orfs) $(CTS_SETTINGS) do-cts" \
	  --run "cp $(PROJECT)/constraints/ofe_antenna.shift.sdc $(antenna_results)/4_shift.sdc" \
	  --run "$(antenna_orfs) RUN_SCRIPT=$(call hooks,shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold run"

# Global route with repair, detailed route and filler cells
route-ofe_antenna: cts-ofe_antenna
	@$(call stage,ofe_antenna,route) \
	  $(foreach file,$(call stamp,ofe_antenna,cts) $(antenna_inputs) $(ROUTE_SCRIPTS),--input $(file)) \
	  --result $(antenna_results)/5_route.odb \
	  --clear '$(antenna_results)/5_*' --clear '$(antenna_results)/route.guide' \
	  --run "$(antenna_orfs) $(ROUTE_SETTINGS) do-route"

# Hold ECO on the routed database, which the stage keeps aside so that a
# rerun starts from the route and not from its own result
ECO_SCRIPTS := $(call hooks,eco.tcl)
ECO_SETTINGS := ECO_SDC=4_shift.sdc ECO_HOLD_MARGIN=3

eco-ofe_antenna: route-ofe_antenna
	@$(call stage,ofe_antenna,eco) \
	  $(foreach file,$(call stamp,ofe_antenna,route) $(antenna_inputs) $(ECO_SCRIPTS),--input $(file)) \
	  --result $(antenna_results)/5_4_routed.odb --result $(antenna_results)/5_route.odb \
	  --clear '$(antenna_results)/5_4_eco*' \
	  --run "test -f $(antenna_results)/5_4_routed.odb || cp $(antenna_results)/5_route.odb $(antenna_results)/5_4_routed.odb" \
	  $(foreach step,extract insert check,--run "$(antenna_orfs) $(ECO_SETTINGS) ECO_STEP=$(step) RUN_SCRIPT=$(call hooks,eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$(step) run")

# Density fill, extraction, final database, GDS and the routed report
final-ofe_antenna: eco-ofe_antenna
	@$(call stage,ofe_antenna,final) \
	  $(foreach file,$(call stamp,ofe_antenna,eco) $(antenna_inputs) $(FINAL_SCRIPTS),--input $(file)) \
	  --result $(antenna_results)/6_final.odb --result $(antenna_results)/6_final.gds \
	  --clear '$(antenna_results)/6_*' \
	  --run "$(antenna_orfs) do-finish" \
	  --run "$(antenna_orfs) do-gds" \
	  --run "$(antenna_orfs) RUN_SCRIPT=$(call hooks,route_report.tcl) RUN_LOG_NAME_STEM=6_report_routed run"

# Routed views for the top, one corner to a session
views-ofe_antenna: final-ofe_antenna
	@$(call stage,ofe_antenna,views) --check-results \
	  $(foreach file,$(call stamp,ofe_antenna,final) $(VIEW_SCRIPTS),--input $(file)) \
	  $(foreach file,$(antenna_views),--result $(file)) \
	  $(foreach corner,slow fast typ,--run "$(antenna_orfs) RUN_SCRIPT=$(call hooks,views.tcl) RUN_LOG_NAME_STEM=7_views_$(corner) VIEW_CORNER=$(corner) run")

# Sign-off of the routed partition
signoff-ofe_antenna: final-ofe_antenna
	@$(call stage,ofe_antenna,signoff) \
	  $(foreach file,$(call stamp,ofe_antenna,final) $(wildcard $(PROJECT)/signoff/ofe_antenna*.toml) $(PROJECT)/designs/ofe_antenna.json,--input $(file)) \
	  --result $(antenna_signoff)/report.json \
	  --run "cd $(PROJECT) && signoff run signoff/ofe_antenna.toml -j $(NUM_CORES) --out $(antenna_signoff)"

image-routed-ofe_antenna: final-ofe_antenna
	@mkdir -p $(PROJECT)/runs
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(antenna_results)/6_final.odb IMAGE_PNG=$(PROJECT)/runs/ofe_antenna_routed.png \
	  openroad -no_init -no_splash -exit $(call hooks,route_image.tcl)

include $(PROJECT)/flow/backend_top.mk
