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
export SDC_FILE               = $(PROJECT_ROOT)/constraints/mctf_top_func.sdc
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

# Instance patterns of the top's cells for the spine's west region and the
# south strip; all other top cells go to the region east of the keep-out
export TOP_WEST_CELLS  = u_apb_regs* u_pclk_crossing* u_tap* u_*reset_sync*
export TOP_SOUTH_CELLS = u_reader.u_ar_port* u_writer.u_aw_port* u_writer.u_w_port*

# Cell area growth of the regions from the floorplan to the placed design,
# 3% to 5% in a trial placement on an engine abstract
export TOP_REGION_GROWTH = 1.05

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
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Timing-driven global placement is left off. Its rebuffering stops with
# RSZ-2008 on the scan enable, whose 5,400 loads span the die, so placement
# follows wirelength and timing is repaired after the clock tree.
export GPL_TIMING_DRIVEN = 0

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
