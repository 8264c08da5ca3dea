export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = rop_slice
export DESIGN_NICKNAME = rop_slice

# sources
export VERILOG_FILES ?= $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/rop_slice_func.sdc
export FLOW_SDC = $(SDC_FILE)

# libraries
# LVT comes first, so flops and clock buffers are LVT. The RVT buffer library is read only because
# BUFx2_ASAP7_75t_R drives every port in the constraints.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis
# ORFS's area script maps for delay and gave 9% more cells at this clock, so the speed script is used.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# The outline holds the placed cells of the frozen netlist at 48% of the free area (the specification's Outline
# section). Release 1.1 took the 5.454 um that this netlist leaves over from the east strip alone, the least
# dense region, so the banks keep their places. The core top is the row edge that puts the lower edge of the
# north banks on a multiple of the M4 pitch (130.8 um), so place_macro keeps them flush and on track.
export DIE_AREA = 0 0 184.842 173.88
export CORE_AREA = 1.08 1.08 183.762 172.8
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export FREE_UTILIZATION = 48
# The floorplan check's tolerance on that figure, in points (the specification's Outline section).
export FREE_UTILIZATION_TOLERANCE = 0.5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/after_floorplan.tcl

# scan
# Flops are swapped for scan flops on the floorplan and stitched into chains once the first placement gives
# their locations. scan_en is left free in the flow, so that the shift paths get hold repair too. The same hook
# first turns inverters and buffers of constants into tie cells at their loads (flow/constant_drivers.tcl).
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_netlist.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export ROP_SCAN_EN_FREE = 1

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.60
# Repair leaves 10% of the slew limit, since extraction after routing put 18 pins 2% over it.
export SLEW_MARGIN = 10
# Nets of more than 64 loads are split by position after repair, since extraction reads their slew far above
# the placement estimate (flow/wide_nets.tcl).
export POST_RESIZE_TCL = $(FLOW_DIR)/wide_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl

# clock tree
# Timing is repaired after the tree in the hook, once the constraints have been read again with the tree built.
export ROP_FUNC_SDC = $(PROJECT_DIR)/constraints/rop_slice_func.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_before.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
# The tree stage's placement parasitics overstated FF hold by up to 11.7 ps against extraction in run5 (SRAM
# inputs), so the margin covers that loss with 2 ps for the changed tree.
export HOLD_SLACK_MARGIN = 14
# The SRAM inputs are repaired to 20 ps more than that, since their hold rests on a typical view
# (flow/sram_hold_margin.tcl, sourced by the tree stage's hook).
export ROP_SRAM_HOLD_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/global_route.tcl
