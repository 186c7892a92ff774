# ============================================================================
# config.mk : mctf_top flow settings by stage
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = mctf_top
export DESIGN_NICKNAME = mctf_top

PROJECT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow/top

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The engine's abstract, one Liberty view a corner, written by the engine flow
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/flow/engine/abstract

# ENGINE_BLACKBOX = 1 synthesises the top with the engine as a black box that
# takes its ports from the engine RTL, so that the top's constraints can be
# judged before any engine view exists. Only synthesis runs in that mode.
ENGINE_BLACKBOX ?= 0

# The SRAMs' Liberty is read in that mode so that the engine RTL elaborates
ifeq ($(ENGINE_BLACKBOX),1)
SRAM_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64

export FLOW_VARIANT     = blackbox
export SYNTH_BLACKBOXES = mctf_engine
export ADDITIONAL_LIBS  = $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ENGINE_LIBS             =
else
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/mctf_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/mctf_engine_slow.lib
ENGINE_LIBS            = $(ENGINE_VIEWS)/mctf_engine_slow.lib
endif

# The engine's layout for the GDS merge. Its SRAMs are LEF-only platform
# macros with no layout, so their cells are allowed to stay empty.
ENGINE_GDS ?= $(PROJECT_ROOT)/build/flow/engine/results/asap7/mctf_engine/eco/6_final.gds
export ADDITIONAL_GDS  = $(ENGINE_GDS)
export GDS_ALLOW_EMPTY ?= fakeram.*

export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The platform
# assigns this list outright, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _slow.lib,_fast.lib,$(ENGINE_LIBS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The engine's Liberty view stands in for its RTL, or in black-box mode its
# RTL is read for the ports alone
ifeq ($(ENGINE_BLACKBOX),1)
ENGINE_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/mctf_sram_*.sv)) \
             $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv))
endif

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/lib/mctf_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/lib/mctf_sync.sv \
                       $(PROJECT_ROOT)/rtl/lib/mctf_reset_sync.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(ENGINE_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/constraints/mctf_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER                 = WC
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four 108 um engines with three 11 um channels and their 2 um halos make the
# core 469 um wide, and its height is 1.2 times that. The halos end at the
# core's edges, because a narrower strip of rows beside them gets no strap.
export DIE_AREA      = 0 0 471.16 564.96
export CORE_AREA     = 1.08 1.08 470.08 563.88
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export PDN_TCL       = $(PROJECT_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL  = $(PROJECT_ROOT)/flow/top/power_sources.tcl

# Instance patterns of the top's cells for the spine's west region and the
# south strip; all other top cells go to the region east of the keep-out,
# except the read broadcast's column stages (TOP_COLUMN_CELLS and the column
# number), which get a region each on their engine column.
# The cells on the AXI ports' nets join the south strip as well. The clk
# reset synchroniser goes there too, because rst_n enters beside clk at the
# south edge's centre and its output gates the AXI valid and ready ports.
export TOP_WEST_CELLS   = u_apb_regs* u_pclk_crossing* u_tap* u_pclk_reset_sync* u_tap_reset_sync*
export TOP_SOUTH_CELLS  = u_reader.u_ar_port* u_writer.u_aw_port* u_writer.u_w_port* u_clk_reset_sync*
export TOP_COLUMN_CELLS = u_read_column

# Cell area growth of the regions from the floorplan to the placed design,
# 3% to 5% in a trial placement on an engine abstract
export TOP_REGION_GROWTH = 1.05

# The south strip grows more, by the port buffers and by the stronger flops
# that drive the wires across the lower engine row
export TOP_SOUTH_GROWTH = 1.20

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 15 are the engines' own. The top stitches chain 16 in clk and
# chain 17 in pclk; the TAP stays outside scan.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE       = u_tap*
export SCAN_CHAINS        = 16 17
export SCAN_CLOCKS        = clk pclk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20
# test_mode is freed while ports are buffered, or scan_out[16] and [17]
# stay unbuffered behind their test_mode gates
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_ROOT)/flow/common/test_mode_free.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(PROJECT_ROOT)/flow/top/pre_resize.tcl
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/top/post_resize.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/common/region_members.tcl
export REGION_MEMBERS_TCL     = $(PRE_DETAIL_PLACE_TCL)
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Port buffers further than this from their pin go back beside it (um)
export PORT_BUFFER_REACH = 10

# Timing-driven global placement is left off. Its rebuffering stops with
# RSZ-2008 on the scan enable, whose 5,400 loads span the die, so placement
# follows wirelength and timing is repaired after the clock tree.
export GPL_TIMING_DRIVEN = 0

# Wires between the south strip and the spine are cut at the spine's south
# edge by a repeater above their strip pins, so that their 185 um vertical
# run lies on M7 over one engine. Fans whose strip pins spread wider than
# 20 um are left to repair.
export CROSSING_REPEATER     = BUFx12f_ASAP7_75t_L
export CROSSING_STRIP_SPREAD = 20

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree is estimated on its routing layer, not the platform's clock wire.
# The engines' clock pins leave the net before the tree and get a branch of
# their own after it.
export PRE_CTS_TCL      = $(PROJECT_ROOT)/flow/top/pre_cts.tcl
export CLOCK_WIRE_LAYER = M5

# Engine clock branch: buffers at most 80 um apart on M5, a leaf 4 um into
# the spine from each pin, and delay added in steps of about 20 ps
export ENGINE_CLOCK_BUFFER      = BUFx12_ASAP7_75t_L
export ENGINE_CLOCK_SPACING     = 80
export ENGINE_CLOCK_LEAF_OFFSET = 4
export ENGINE_CLOCK_STEP        = 20

# Branches whose registers come more than 15 ps after the mean move up the
# tree, to a net at most 120 um away
export GATED_CLOCK_TOLERANCE = 15
export GATED_CLOCK_REACH     = 120

# South strip branch from the clock port: buffers at most 60 um apart, a
# tree along the strip split four ways at each node with up to 16 registers
# on a leaf, groups equalised at a first guess of 30 ps a buffer, and a root
# delay of two cells whose slow to fast delay ratios (1.81 and 1.50) bracket
# the tree's. A binary tree put five buffers between the write port's clock
# gate and its 145 registers, so the gate's enable lost 234 ps against them
# and missed setup by 94 ps from axi_wready (run t7).
export SOUTH_CLOCK_BUFFER      = BUFx12_ASAP7_75t_L
export SOUTH_CLOCK_SPACING     = 60
export SOUTH_CLOCK_LEAF_SINKS  = 16
export SOUTH_CLOCK_BRANCHES    = 4
export SOUTH_CLOCK_STEP        = 30
export SOUTH_CLOCK_DELAY_CELLS = BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_SL

# Clock pin slew at the slow corner on placement parasitics. Sign-off allows
# 60 ps at the typical corner on routed parasitics. The long clock nets are
# wire bound, so the slow corner reads within 8% of the typical, and in run
# top-branch routing raised them by up to 1.2 times the estimate.
export CLOCK_PIN_SLEW        = 50
export CLOCK_PIN_SLEW_BUFFER = BUFx12_ASAP7_75t_L

# Above 0, register clock nets whose register pins span more than this
# half-perimeter (um) are split into groups of at most this span, each with
# a buffer of its own (flow/top/clock_net_groups.tcl). Placement estimates
# of such nets fall short of their global routes: in run rel4 the split nets
# of the dispatcher's base registers, 80 to 85 um long, read 45 ps on
# estimates and 114 ps on global routes. Trial t1 (runs/30) used 40; the
# release runs use 0, the far-load split of clock_pin_slew.tcl.
export CLOCK_NET_SPAN ?= 0

# The tree's nets get no non-default rule. With the builder's double-spaced
# nets, global routing stopped at once on one gcell edge beside the
# keep-out (GRT-0229, usage 3614 against 3400), and went on once the rules
# were taken off.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none

# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired in the hook instead of in the stock step
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/top/post_cts.tcl
export MCTF_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The flow's own repair after global routing is left out, because its
# detailed placement would push new buffers out of the placement regions.
# The hook after global routing trims the clock branches and repairs on the
# global routes instead, with new buffers joining their regions.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/top/post_global_route.tcl

# Repair margins on global routes (flow/top/post_global_route.tcl), slew and
# capacitance in percent of their limits, setup and hold in ps. Trial t2b
# (runs/31) used 25, 20 and 15 from rel5's routed figures: routed slew misses
# fell from 511 to 242 pins and hold from -16.0 to -8.2 ps against t1, but
# its 1,500 slew buffers and 2,050 hold buffers on global routes took setup
# to -115.6 ps. The release runs use 0, 0 and HOLD_SLACK_MARGIN.
export GRT_SLEW_MARGIN  = 0
export GRT_SETUP_MARGIN = 0
export GRT_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# Delay of one strip trim cell at the slow corner, a first guess that the
# trim's second pass replaces with the step it measured (ps)
export TRIM_STRIP_STEP = 12

# The lower row's channels keep a tenth of their M3 and M5 tracks, so that
# the wires between the south strip and the spine cross on M7 over the
# engines
export CROSSING_CHANNEL_ADJUSTMENT = 0.9

# Detailed routing stops after 24 iterations. The top's earlier run took
# over two hours to reach iteration 14 in one crowded square of the spine,
# and what is left at the cap is reported as violations.
export DETAILED_ROUTE_END_ITERATION = 24

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# Slew repair has no margin at the top, in the flow's stages and in the
# ECO: a 20% margin in placement repair put long-wire buffers into the lower
# row's channels, whose vertical tracks are kept for the crossing wires, and
# global routing ended with 715 overflows there (run r1).
export SLEW_MARGIN = 0

# The ECO stage's own settings stand in a file that only that stage's digest
# reads
include $(PROJECT_ROOT)/flow/top/eco.mk

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/layer_rc.tcl
