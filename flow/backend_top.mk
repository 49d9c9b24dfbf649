# ofe_top back end, from the clock tree to sign-off

top_results := $(call results,ofe_top)
# The hooks write their own timing reports, so the stock metrics reports
# are left out, which saves about half a minute a stage
top_orfs := $(call orfs,ofe_top) CONSTRAINTS_SDC=$(call sdc,ofe_top) SKIP_REPORT_METRICS=1
top_inputs := $(call sdc,ofe_top) $(call sdc_support,ofe_top) $(call config,ofe_top)
top_signoff := $(BUILD)/signoff/top_full

# Clock tree settings
# The SRAMs and partitions leave their clock nets before the tree is built.
# After the tree, the SRAMs join the register tree, the partitions get their
# own feed, the clock gates of the latest sinks are fed from higher up the
# tree, and the latencies are balanced, ahead of timing repair in
# POST_CTS_TCL. The builder's own balance is off, because it delayed the
# whole register tree by 275 ps to meet the partitions' internal latency.
# Hold is repaired with 30 ps in hand, 10 more than at placement, because
# the routed wires took back up to 60 ps at FF on final-1. Setup is
# repaired, and kept by the hold passes, with 20 ps in hand, because
# final-3's worst setup path held a hold buffer and lost 41.5 ps from the
# clock stage's estimate to sign-off. Input ports
# short of hold get delay cells at their registers' data pins, within those
# pins' setup slack. The gate split script is kept but not sourced
# (top_cts_macros.tcl says why).
TOP_CTS_SCRIPTS := $(call hooks,top_cts_macros.tcl top_clock_gate_split.tcl top_cts_repair.tcl top_clock_partitions.tcl top_clock_gate_advance.tcl top_clock_balance.tcl top_test_nets.tcl top_port_hold.tcl)
TOP_CTS_BUFFERS := BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
TOP_CTS_SETTINGS := SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=$(call hooks,top_cts_macros.tcl) POST_CTS_TCL=$(call hooks,top_cts_repair.tcl) \
  CTS_BUF_LIST='$(TOP_CTS_BUFFERS)' \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -no_insertion_delay -distance_between_buffers 100 -root_buf BUFx24_ASAP7_75t_L -buf_list {$(TOP_CTS_BUFFERS)}' \
  CLOCK_GATE_SPAN=60 \
  CLOCK_FEED_CELL=BUFx24_ASAP7_75t_L CLOCK_FEED_OFFSET=4 \
  CLOCK_ADVANCE_CELL=BUFx24_ASAP7_75t_L CLOCK_ADVANCE_DISTANCE=100 CLOCK_ADVANCE_ENABLE_MARGIN=60 CLOCK_ADVANCE_GATES=8 \
  CLOCK_BALANCE_ROOT=core_clock CLOCK_BALANCE_CELL=BUFx2_ASAP7_75t_R CLOCK_BALANCE_GROUP_CELL=BUFx8_ASAP7_75t_L \
  CLOCK_BALANCE_TOLERANCE=20 CLOCK_BALANCE_STAGE=27 \
  CLOCK_BALANCE_VIEWS=$(call results,ofe_antenna)/ofe_antenna_slow.lib \
  TEST_PORT_BUFFER=BUFx4_ASAP7_75t_L SCAN_OUT_DELAY_BUFFER=BUFx2_ASAP7_75t_R SCAN_OUT_DELAY_STAGES=16 \
  PORT_HOLD_CELL=BUFx2_ASAP7_75t_R PORT_HOLD_STAGE_PS=18 PORT_HOLD_SETUP_STAGE_PS=28 PORT_HOLD_SETUP_MARGIN=30 \
  HOLD_SLACK_MARGIN=30 HOLD_BUFFER_PERCENT=40 SETUP_SLACK_MARGIN=20

# Routing settings
# Repair after global route is left out. On cts-2 its hold repair ran 80
# minutes and 2,670 iterations, took hold TNS from -45 to -9.7 ns and never
# moved the worst endpoint (-143.8 ps, a configuration input whose setup is
# as tight), so the top is routed on the clock stage's repair and its hold
# stays open.
TOP_ROUTE_SCRIPTS := $(call hooks,top_route_setup.tcl)
TOP_ROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL=$(call hooks,top_route_setup.tcl) SKIP_INCREMENTAL_REPAIR=1

# ECO settings
# The routed top is repaired by threshold-voltage swaps alone, which keep
# every wire (top_eco.tcl says why). The margins cover the difference
# between the flow's extraction and sign-off's, which read the same worst
# setup and hold slack within 3.2 ps on final-4.
# A session in shift mode then lists the endpoints under the hold margin
# there, and the insertion step, in the functional mode, clones drivers for
# slew, moves an input buffer for setup and adds delay cells for hold, and
# routes the changed nets (top_eco_insert.tcl). TOP_ECO_INSERT=0 leaves
# the stage at the swaps alone.
TOP_ECO_INSERT ?= 1
TOP_ECO_SCRIPTS := $(call hooks,top_eco.tcl top_eco_lib.tcl $(if $(filter 1,$(TOP_ECO_INSERT)),top_eco_shift.tcl top_eco_insert.tcl))
TOP_ECO_SETTINGS := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_SLVT_PERCENT=25
# The touch-up extracts the stage's result as the final stage does and
# mends what reads under the margins there by swaps alone, which keep every
# wire (top_eco_touch.tcl)
TOP_TOUCH_SCRIPTS := $(call hooks,top_eco_touch.tcl top_eco_lib.tcl top_eco_shift.tcl)

TOP_FINAL_SCRIPTS := $(call hooks,top_final_layers.tcl top_route_report.tcl)
TOP_FINAL_SETTINGS := PRE_FINAL_REPORT_TCL=$(call hooks,top_final_layers.tcl)

.PHONY: cts-ofe_top route-ofe_top eco-ofe_top touch-ofe_top final-ofe_top signoff-ofe_top image-routed-ofe_top

# Clock tree, SRAM clocks and repair at both corners
cts-ofe_top: place-ofe_top
	@$(call stage,ofe_top,cts) \
	  $(foreach file,$(call stamp,ofe_top,place) $(top_inputs) $(TOP_CTS_SCRIPTS),--input $(file)) \
	  --result $(top_results)/4_cts.odb \
	  --clear '$(top_results)/4_*' \
	  --run "$(top_orfs) $(TOP_CTS_SETTINGS) do-cts"

# Global route with repair, detailed route and filler cells
route-ofe_top: cts-ofe_top
	@$(call stage,ofe_top,route) \
	  $(foreach file,$(call stamp,ofe_top,cts) $(top_inputs) $(TOP_ROUTE_SCRIPTS),--input $(file)) \
	  --result $(top_results)/5_route.odb \
	  --clear '$(top_results)/5_*' --clear '$(top_results)/route.guide' \
	  --run "$(top_orfs) $(TOP_ROUTE_SETTINGS) do-route"

# Timing ECO on the routed database, which the stage keeps aside so that a
# rerun starts from the route and not from its own result
eco-ofe_top: route-ofe_top
	@$(call stage,ofe_top,eco) \
	  $(foreach file,$(call stamp,ofe_top,route) $(top_inputs) $(TOP_ECO_SCRIPTS),--input $(file)) \
	  --result $(top_results)/5_4_routed.odb --result $(top_results)/5_route.odb \
	  --clear '$(top_results)/5_4_eco*' \
	  --run "test -f $(top_results)/5_4_routed.odb || cp $(top_results)/5_route.odb $(top_results)/5_4_routed.odb" \
	  --run "$(top_orfs) ECO_STEP=extract RUN_SCRIPT=$(call hooks,top_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract run" \
	  --run "$(top_orfs) $(TOP_ECO_SETTINGS) ECO_STEP=swap ECO_SDC=5_route.sdc RUN_SCRIPT=$(call hooks,top_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run" \
	  $(if $(filter 1,$(TOP_ECO_INSERT)),--run "$(top_orfs) $(TOP_ECO_SETTINGS) RUN_SCRIPT=$(call hooks,top_eco_shift.tcl) RUN_LOG_NAME_STEM=5_4_eco_shift run" \
	  --run "$(top_orfs) $(TOP_ECO_SETTINGS) ECO_SDC=5_route.sdc RUN_SCRIPT=$(call hooks,top_eco_insert.tcl) RUN_LOG_NAME_STEM=5_4_eco_insert run") \
	  --result $(top_results)/5_4_eco_result.odb \
	  --run "cp $(top_results)/5_route.odb $(top_results)/5_4_eco_result.odb"

# Touch-up of the ECO's result, which it keeps aside, so that a rerun
# starts from that and not from its own result
touch-ofe_top: eco-ofe_top
	@$(call stage,ofe_top,touch) \
	  $(foreach file,$(call stamp,ofe_top,eco) $(top_inputs) $(TOP_TOUCH_SCRIPTS),--input $(file)) \
	  --result $(top_results)/5_route.odb --result $(top_results)/5_5_touch.spef \
	  --clear '$(top_results)/5_5_*' \
	  --run "$(top_orfs) TOUCH_STEP=extract RUN_SCRIPT=$(call hooks,top_eco_touch.tcl) RUN_LOG_NAME_STEM=5_5_touch_extract run" \
	  --run "$(top_orfs) $(TOP_ECO_SETTINGS) ECO_SHIFT_ODB=5_4_eco_result.odb ECO_SHIFT_SPEF=5_5_touch.spef ECO_SHIFT_LIST=5_5_touch_shift_hold.rpt RUN_SCRIPT=$(call hooks,top_eco_shift.tcl) RUN_LOG_NAME_STEM=5_5_touch_shift run" \
	  --run "$(top_orfs) $(TOP_ECO_SETTINGS) TOUCH_STEP=swap ECO_SDC=5_route.sdc RUN_SCRIPT=$(call hooks,top_eco_touch.tcl) RUN_LOG_NAME_STEM=5_5_touch run" \
	  --run "$(top_orfs) $(TOP_ECO_SETTINGS) ECO_SHIFT_ODB=5_route.odb ECO_SHIFT_SPEF=5_5_touch.spef ECO_SHIFT_LIST=5_5_touch_shift_after.rpt RUN_SCRIPT=$(call hooks,top_eco_shift.tcl) RUN_LOG_NAME_STEM=5_5_touch_shift_after run"

# Density fill, extraction, final database, GDS with the partitions' own,
# and the routed report
final-ofe_top: touch-ofe_top
	@$(call stage,ofe_top,final) \
	  $(foreach file,$(call stamp,ofe_top,touch) $(call stamp,ofe_antenna,final) $(top_inputs) $(TOP_FINAL_SCRIPTS),--input $(file)) \
	  --result $(top_results)/6_final.odb --result $(top_results)/6_final.gds \
	  --clear '$(top_results)/6_*' \
	  --run "$(top_orfs) $(TOP_FINAL_SETTINGS) do-finish" \
	  --run "$(top_orfs) do-gds" \
	  --run "$(top_orfs) RUN_SCRIPT=$(call hooks,top_route_report.tcl) RUN_LOG_NAME_STEM=6_report_routed run"

# Routed views of the top, one corner a session, on the partition views
# that the top was built with
TOP_VIEW_SCRIPTS := $(call hooks,views_top.tcl)
top_views := $(addprefix $(top_results)/ofe_top,.lef _slow.lib _fast.lib _typ.lib)

.PHONY: views-ofe_top handoff

views-ofe_top: final-ofe_top
	@$(call stage,ofe_top,views) \
	  $(foreach file,$(call stamp,ofe_top,final) $(partition_views) $(TOP_VIEW_SCRIPTS),--input $(file)) \
	  $(foreach file,$(top_views),--result $(file)) \
	  $(foreach corner,slow fast typ,--run "$(top_orfs) RUN_SCRIPT=$(call hooks,views_top.tcl) RUN_LOG_NAME_STEM=7_views_$(corner) VIEW_CORNER=$(corner) run")

# Hand-off constraints of both levels, both modes, beside their views
handoff_sdc = --run "$(1) RUN_SCRIPT=$(call hooks,handoff_sdc.tcl) RUN_LOG_NAME_STEM=8_handoff_$(3) HANDOFF_MODE=$(3) HANDOFF_SDC=$(PROJECT)/constraints/$(2).$(3).sdc run"
handoff_inputs = $(addprefix $(PROJECT)/constraints/$(1),.func.sdc .shift.sdc) $(call sdc_support,$(1)) $(call hooks,handoff_sdc.tcl)

handoff: views-ofe_antenna views-ofe_top
	@$(call stage,ofe_antenna,handoff) \
	  $(foreach file,$(call stamp,ofe_antenna,final) $(call handoff_inputs,ofe_antenna),--input $(file)) \
	  $(foreach mode,func shift,--result $(antenna_results)/ofe_antenna.$(mode).sdc) \
	  $(foreach mode,func shift,$(call handoff_sdc,$(antenna_orfs),ofe_antenna,$(mode)))
	@$(call stage,ofe_top,handoff) \
	  $(foreach file,$(call stamp,ofe_top,final) $(call handoff_inputs,ofe_top),--input $(file)) \
	  $(foreach mode,func shift,--result $(top_results)/ofe_top.$(mode).sdc) \
	  $(foreach mode,func shift,$(call handoff_sdc,$(top_orfs),ofe_top,$(mode)))

# Sign-off of the routed top, which reads the partition's own run
signoff-ofe_top: final-ofe_top
	@$(call stage,ofe_top,signoff) \
	  $(foreach file,$(call stamp,ofe_top,final) $(antenna_signoff)/report.json $(wildcard $(PROJECT)/signoff/ofe_top*.toml) $(PROJECT)/designs/ofe_top.json,--input $(file)) \
	  --result $(top_signoff)/report.json \
	  --run "cd $(PROJECT) && signoff run signoff/ofe_top.toml -j $(NUM_CORES) --out $(top_signoff)"

image-routed-ofe_top: final-ofe_top
	@mkdir -p $(PROJECT)/runs
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(top_results)/6_final.odb IMAGE_PNG=$(PROJECT)/runs/ofe_top_routed.png \
	  openroad -no_init -no_splash -exit $(call hooks,route_image.tcl)
