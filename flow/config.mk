# Ascella-LL flow settings for ORFS on ASAP7

export PLATFORM        = asap7
export DESIGN_NAME     = ascella_ll
export DESIGN_NICKNAME = ascella_ll

ASCELLA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export ASCELLA_FLOW := $(ASCELLA_ROOT)/flow

# Design files
# Take the RTL list from design.json unless a caller names the files.
VERILOG_FILES ?= $(addprefix $(ASCELLA_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ASCELLA_ROOT)/design.json'))['files']))"))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE       ?= $(ASCELLA_ROOT)/constraints/func.sdc
export ASCELLA_SDC    := $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The RAM views ship no layout, so the merge must accept empty cells. The flow reads this as one pattern.
export GDS_ALLOW_EMPTY = (fakeram|fakeregfile).*

# Corners
# Synthesis maps at the slow corner; placement and later stages repair both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The first flavor, LVT, gives the flops and clock buffers. SLVT is open to ABC and the resizer within the 32% limit.
export ASAP7_USE_VT    = LVT SLVT
export SYNTH_HIERARCHICAL = 0
# -nofsm: keep each state register in its RTL encoding. With FSM extraction, clean-8 re-encoded tx_link.reissue_state
# one-hot and left two unnamed flops holding its binary code, so the RTL proof could not pair ready_register.
export SYNTH_ARGS      = -noabc -nofsm
export ADDER_MAP_FILE  =
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Map the RTL arrays to registers ahead of synthesis, so that every register keeps its RTL name for the RTL proof.
export SYNTH_CANONICALIZE_TCL = $(ASCELLA_FLOW)/synth_names.tcl

# Parasitics
export LAYER_PARASITICS_FILE = $(ASCELLA_FLOW)/parasitics.tcl

# Floorplan
# The outline is frozen in flow/outline.mk, which flow/outline.tcl wrote.
-include $(ASCELLA_OUTLINE)
export PLACE_SITE      = asap7sc7p5t
# Drop ABC's buffers at once; placement repair buffers for distance instead.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL   = $(ASCELLA_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ASCELLA_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ASCELLA_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
# Cut the rows 2 um east and west of each macro so that no tap lands in the pin-side keep-out of flow/macros.tcl.
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL     = $(ASCELLA_FLOW)/tapcell.tcl
export PDN_TCL         = $(ASCELLA_FLOW)/pdn.tcl
export POST_PDN_TCL    = $(ASCELLA_FLOW)/pdn_cleanup.tcl

# Placement
# Spread cells to 50% locally, which leaves room beside them for the 6,000 hold and repair buffers that come after the tree.
export PLACE_DENSITY   = 0.50
# Leave out the routability passes, because their congestion counts scan_en, the reset nets and the unbuilt clock tree
# at full fanout (up to 11,761 pins), which repair and the tree buffer later. They took 12 of the 15 minutes.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(ASCELLA_FLOW)/scan_stitch.tcl
# Skip the placement optimizer, because the row pieces beside the macros start off the global site grid and it then breaks legal placement (DPL-0033).
export ENABLE_DPO      = 0
export POST_DETAIL_PLACE_TCL = $(ASCELLA_FLOW)/connect_supplies.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
# Repair slew to 20% and capacitance to 10% inside the Liberty limits at placement and global route.
# Routed and extracted wires load the drivers more than the global-route estimate, and route-7 reached 364 ps at FF against 320.
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 10

# Clock tree
# Timing repair after the tree runs in POST_CTS_TCL, once the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL     = $(ASCELLA_FLOW)/cts_prepare.tcl
export POST_CTS_TCL    = $(ASCELLA_FLOW)/post_cts.tcl
export CTS_BUF_LIST    = BUFx12f_ASAP7_75t_L

# Routing
# M8 and M9 carry only the supply straps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS ?= 1
