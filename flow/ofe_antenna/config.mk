# ofe_antenna partition

export PLATFORM = asap7
export DESIGN_NAME = ofe_antenna
export DESIGN_NICKNAME = ofe_antenna

PROJECT_HOME ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_HOME)/flow/scripts

# Sources
export VERILOG_FILES = $(PROJECT_HOME)/rtl/ofe_pkg.sv \
  $(filter-out %/ofe_pkg.sv,$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))) \
  $(EXTRA_VERILOG_FILES)
export SDC_FILE ?= $(PROJECT_HOME)/constraints/ofe_antenna.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# Libraries: LVT gives flops and clock buffers, SLVT only where timing needs it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# typical corner, used only to write the partition's typical view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan: die and core come from the plan on make's command line
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export PIN_ORDER_SOUTH = $(PROJECT_HOME)/flow/pins/ofe_antenna.south.txt
export PIN_ORDER_NORTH = $(PROJECT_HOME)/flow/pins/ofe_antenna.north.txt
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.64
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk:0 lane_clk:1

export GDS_ALLOW_EMPTY = fake.*
