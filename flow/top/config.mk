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

export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/mctf_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/mctf_engine_slow.lib

export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The platform
# assigns this list outright, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/mctf_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/mctf_engine_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The engine is a black box here: its Liberty view stands in for its RTL
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/lib/mctf_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/lib/mctf_sync.sv \
                       $(PROJECT_ROOT)/rtl/lib/mctf_reset_sync.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/constraints/mctf_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER                 = WC
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core height over width is 1.2
export DIE_AREA      = 0 0 380.16 455.76
export CORE_AREA     = 1.08 1.08 379.08 454.68
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export PDN_TCL       = $(PROJECT_ROOT)/flow/top/pdn.tcl

# Instance patterns of the top's cells for the spine's west region and the
# south strip; all other top cells go to the region east of the keep-out
export TOP_WEST_CELLS  = u_apb_regs* u_pclk_crossing* u_tap* u_*reset_sync*
export TOP_SOUTH_CELLS = u_reader.u_ar_port* u_writer.u_aw_port* u_writer.u_w_port*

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
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/common/region_members.tcl
export REGION_MEMBERS_TCL     = $(PRE_DETAIL_PLACE_TCL)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export MCTF_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/layer_rc.tcl
