export QSMP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export QSMP_SCRIPTS = $(QSMP_ROOT)/flow/scripts

export DESIGN_NAME = qsmp
export PLATFORM = asap7

# DESIGN
TAPS ?= 4
export VERILOG_FILES ?= $(addprefix $(QSMP_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(QSMP_ROOT)/design.json))
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
export SDC_FILE ?= $(QSMP_ROOT)/constraints/qsmp_func.sdc
# Up to placement the SDC leaves scan_en free. buffer_ports and repair_design
# skip an input under case analysis, so scan_en's port buffer and its tree
# to the 4,370 scan enables are built only with scan_en free (run 15 held it
# low throughout and left them all on the bare port). From the tree on,
# cts_post.tcl holds it low as sign-off does, so that the setup repair
# leaves alone the scan_en paths that no mode times (run 14 cloned buffers
# onto scan_en's port buffer for them). Shift-mode hold is repaired with the
# shift SDC (eco_hold.tcl, eco_route_hold.tcl).
export QSMP_SCAN_FREE = 1

export MACRO_NAMES = fakeram7_64x21 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# Flops and clock buffers come from the first threshold voltage named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# FLOORPLAN
# The outline is fixed at RTL freeze, from the synthesized standard-cell and
# macro area at 53% starting utilization, 2:1, a 1.08 um margin. Synthesis
# of later RTL is held to it by floorplan_size.tcl and check_floorplan.py.
export DIE_AREA = 0 0 184.680 92.340
export CORE_AREA = 1.080 1.080 183.600 91.260
export QSMP_START_UTILIZATION = 0.53
export QSMP_DIE_ASPECT = 2.0
export PRE_FLOORPLAN_TCL = $(QSMP_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(QSMP_SCRIPTS)/scan_replace.tcl
# Every signal pin stays where release 1.2 put it, so the chip's routing to
# the block holds across RTL changes. The pins are placed at floorplan and
# the pin placement step keeps them. Pin constraints must stay off, since
# place_pins stops on a pin group whose pins are all placed.
export FOOTPRINT_TCL = $(QSMP_SCRIPTS)/pin_positions.tcl
export MACRO_PLACEMENT_TCL = $(QSMP_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(QSMP_SCRIPTS)/pdn.tcl

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signal wires start on M2. M8 and M9
# carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The stages' own metric reports cost half a minute each. The placed timing
# comes from report_timing.tcl instead.
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare cell groups go in ahead of global placement, fixed, on a lattice
# whose points lie at most QSMP_SPARE_RADIUS from any row site, and outside
# the room that each macro's pin edge and each pin span needs (halo and hold
# strip).
export PRE_GLOBAL_PLACE_TCL = $(QSMP_SCRIPTS)/spare_cells.tcl
export QSMP_SPARE_RADIUS = 18
export QSMP_SPARE_PIN_ROOM = 4.32
export POST_GLOBAL_PLACE_TCL = $(QSMP_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(QSMP_SCRIPTS)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
# Hold is repaired once, ahead of detailed routing, on global-route
# estimates. On run 12's repaired endpoints at FF those read 1.4 ps above
# the extracted slack on average and 6 ps at the 99th percentile, so the
# repair works to 20 + 6 ps. The repair cells are offered slowest first,
# each with the FF delay of the next smaller one (eco_hold.tcl).
export QSMP_ECO_HOLD_MARGIN = 26
# What that repair leaves under the flow's 20 ps on the extracted detailed
# route is repaired there by swapping cells of the short paths to RVT
# (eco_route_hold.tcl), with 1 ps for the final stage's metal fill, which
# that stage does not see. A cell is swapped only where its output keeps
# 400 ps of setup slack at FF: in run 15 the worst path read +371.6 ps at FF
# and +137.9 at SS, so 400 at FF leaves about 170 ps at SS for the few ps
# that the swap adds.
export QSMP_ROUTE_HOLD_MARGIN = 21
export QSMP_ROUTE_SWAP_SETUP = 400
export QSMP_HOLD_CELLS = HB4xp67_ASAP7_75t_R 36 HB3xp67_ASAP7_75t_R 25 HB2xp67_ASAP7_75t_R 16 HB1xp67_ASAP7_75t_R 0
export TNS_END_PERCENT = 100

# CLOCK TREE
# The tree builder's inputs are prepared in cts_pre.tcl and the trees are
# finished in cts_post.tcl (macro leaves, clk_east, crossing trim), ahead of
# the repair that the stage would otherwise run before them.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The builder's dummy loads (480 in run 12) even out the leaf loads by a few
# ps of skew, against a skew target of 80 ps, and cost clock power.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -dont_use_dummy_load
export PRE_CTS_TCL = $(QSMP_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(QSMP_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export QSMP_SDC = $(SDC_FILE)
export QSMP_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export QSMP_MACRO_BUFFER = BUFx16f_ASAP7_75t_L
# Macros are clocked up to this far ahead of their domain's latest register
# at SS, which keeps them inside the 80 ps skew target with room for routing.
export QSMP_MACRO_ADVANCE = 65
export QSMP_FORWARD_BUFFER = BUFx4f_ASAP7_75t_L
export QSMP_DELAY_CELL = BUFx2_ASAP7_75t_R
export QSMP_CROSSING_TARGET = 25
# A tree buffer's net over this slew at SS on the placement estimate is split
# (cts_clocks.tcl). The estimate fell up to 6.7 ps short of the routed slew,
# and each split moves the arrivals of its loads by a few ps. With 40 ps,
# run 27 kept every tree pin at 52.5 ps or less at SS against the 54 ps
# target, with the setup and hold targets met (runs/26_tree_split.rst).
export QSMP_TREE_SLEW_TARGET = 40
export QSMP_PORT_BUFFER = BUFx2_ASAP7_75t_L

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(QSMP_SCRIPTS)/repair_constraints.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = $(QSMP_SCRIPTS)/final_pre.tcl
