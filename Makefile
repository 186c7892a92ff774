# ============================================================================
# Makefile : Barchan-MCTF build, flow, checks and hand-off
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4

export FLOW_HOME
export TMPDIR := /tmp

# The flow's steps run one after the other even under make -j
ORFS_ENGINE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/engine/config.mk NUM_CORES=$(THREADS)
ORFS_ENGINE_ECO   = $(ORFS_ENGINE) FLOW_VARIANT=eco
ORFS_ENGINE_FINAL = $(ORFS_ENGINE_ECO)
ORFS_TOP    = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/top/config.mk NUM_CORES=$(THREADS)

ENGINE_RESULTS = build/flow/engine/results/asap7/mctf_engine/base
ENGINE_ECO     = build/flow/engine/results/asap7/mctf_engine/eco
ENGINE_FINAL   = $(ENGINE_ECO)
TOP_RESULTS    = build/flow/top/results/asap7/mctf_top/base
TOP_ECO        = build/flow/top/results/asap7/mctf_top/eco
TOP_FINAL      = $(TOP_ECO)
ENGINE_VIEWS   = build/flow/engine/abstract
TOP_BLACKBOX   = build/flow/top/results/asap7/mctf_top/blackbox

STAGE = sh scripts/stage.sh

# Inputs of each stage beyond the stage before it
ENGINE_SYNTH_INPUTS     = rtl/lib rtl/engine constraints/mctf_engine.sdc constraints/mctf_engine_func.sdc \
                          constraints/mctf_derates.sdc flow/engine/config.mk
ENGINE_FLOORPLAN_INPUTS = flow/engine/floorplan.tcl flow/engine/pdn.tcl flow/common/scan_swap.tcl
ENGINE_PLACE_INPUTS     = flow/common/scan_stitch.tcl flow/common/region_members.tcl flow/common/connect_supplies.tcl \
                          flow/common/test_mode_free.tcl flow/common/test_mode_held.tcl
ENGINE_CTS_INPUTS       = flow/common/pre_cts.tcl flow/engine/post_cts.tcl flow/common/scan_reorder.tcl
ENGINE_ROUTE_INPUTS     = flow/common/pre_global_route.tcl
ENGINE_ECO_INPUTS       = flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_scratch.tcl flow/common/pre_global_route.tcl \
                          flow/common/eco_check.tcl flow/common/region_members.tcl flow/common/test_mode_free.tcl \
                          flow/common/test_mode_held.tcl constraints
ENGINE_VIEW_INPUTS      = flow/engine/abstract.tcl constraints/mctf_engine_views.sdc constraints/mctf_engine.sdc \
                          constraints/mctf_derates.sdc

TOP_SYNTH_INPUTS     = rtl/lib rtl/engine rtl/top constraints flow/top/config.mk
TOP_FLOORPLAN_INPUTS = flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/power_sources.tcl flow/common/scan_swap.tcl
TOP_PLACE_INPUTS     = $(ENGINE_PLACE_INPUTS) flow/top/pre_resize.tcl flow/top/post_resize.tcl flow/top/crossing_wires.tcl \
                       flow/top/port_buffers.tcl
TOP_CTS_INPUTS       = flow/common/pre_cts.tcl flow/common/region_members.tcl flow/top/pre_cts.tcl \
                       flow/top/post_cts.tcl flow/top/engine_clock.tcl flow/top/gated_clock_balance.tcl \
                       flow/top/south_clock.tcl flow/top/clock_pin_slew.tcl \
                       flow/top/clock_net_groups.tcl
TOP_ROUTE_INPUTS     = flow/common/pre_global_route.tcl flow/top/pre_global_route.tcl flow/top/post_global_route.tcl \
                       flow/top/route_clock_trim.tcl flow/common/test_mode_free.tcl flow/common/test_mode_held.tcl \
                       flow/top/layer_rc.tcl flow/top/net_names.tcl
TOP_ECO_INPUTS       = $(ENGINE_ECO_INPUTS) flow/top/eco.mk flow/top/eco_route.tcl flow/top/pre_global_route.tcl \
                       flow/top/layer_rc.tcl

.PHONY: all ci ci-engine ci-top ci-layout bench model cases signoff signoff-engine views views-engine views-top clean
.PHONY: engine-synth engine-floorplan engine-place-global engine-place
.PHONY: engine-cts engine-route engine-eco engine-finish engine-views
.PHONY: top-power-sources top-synth-blackbox top-synth top-floorplan top-place top-cts top-route top-eco top-finish
.PHONY: check-floorplan check-floorplan-top early

all: ci

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

model:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Benches on the RTL
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/mctf_engine.toml --only lock,design,bench --out build/signoff/bench-engine
	signoff run signoff/mctf_top.toml --only lock,design,bench --out build/signoff/bench-top

# ----------------------------------------------------------------------------
# Engine flow
# ----------------------------------------------------------------------------

engine-synth:
	$(STAGE) engine-synth $(ENGINE_RESULTS)/1_synth.odb "$(ENGINE_SYNTH_INPUTS)" \
	  $(ORFS_ENGINE) do-yosys-canonicalize do-yosys do-1_synth

engine-floorplan: engine-synth
	$(STAGE) engine-floorplan $(ENGINE_RESULTS)/2_floorplan.odb "build/stamps/engine-synth.sha256 $(ENGINE_FLOORPLAN_INPUTS)" \
	  $(ORFS_ENGINE) do-floorplan

engine-place-global: engine-floorplan
	$(STAGE) engine-place-global $(ENGINE_RESULTS)/3_3_place_gp.odb "build/stamps/engine-floorplan.sha256 $(ENGINE_PLACE_INPUTS)" \
	  $(ORFS_ENGINE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

engine-place: engine-place-global
	$(STAGE) engine-place $(ENGINE_RESULTS)/3_place.odb "build/stamps/engine-place-global.sha256 $(ENGINE_PLACE_INPUTS)" \
	  $(ORFS_ENGINE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

engine-cts: engine-place
	$(STAGE) engine-cts $(ENGINE_RESULTS)/4_cts.odb "build/stamps/engine-place.sha256 $(ENGINE_CTS_INPUTS)" \
	  $(ORFS_ENGINE) do-cts

engine-route: engine-cts
	$(STAGE) engine-route $(ENGINE_RESULTS)/5_route.odb "build/stamps/engine-cts.sha256 $(ENGINE_ROUTE_INPUTS)" \
	  $(ORFS_ENGINE) do-route

# Repairs on the routed engine with extracted parasitics, and routing of the
# changed nets only, as the eco flow variant, which the rest of the chain
# reads. With nothing to repair it writes the routed database unchanged.
engine-eco: engine-route
	$(STAGE) engine-eco $(ENGINE_ECO)/5_route.odb "build/stamps/engine-route.sha256 $(ENGINE_ECO_INPUTS)" \
	  sh -c 'mkdir -p $(ENGINE_ECO) && cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_RESULTS)/clock_period.txt $(ENGINE_ECO)/ && \
	  $(ORFS_ENGINE_ECO) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SOURCE=$(abspath $(ENGINE_RESULTS))/5_route.odb'

engine-finish: engine-eco
	$(STAGE) engine-finish $(ENGINE_FINAL)/6_final.gds "build/stamps/engine-eco.sha256" \
	  $(ORFS_ENGINE_FINAL) do-finish do-gds

engine-views: engine-finish
	$(STAGE) engine-views-slow $(ENGINE_VIEWS)/mctf_engine_slow.lib "build/stamps/engine-finish.sha256 $(ENGINE_VIEW_INPUTS)" \
	  $(ORFS_ENGINE_FINAL) run RUN_SCRIPT=flow/engine/abstract.tcl ABSTRACT_CORNER=slow
	$(STAGE) engine-views-fast $(ENGINE_VIEWS)/mctf_engine_fast.lib "build/stamps/engine-views-slow.sha256" \
	  $(ORFS_ENGINE_FINAL) run RUN_SCRIPT=flow/engine/abstract.tcl ABSTRACT_CORNER=fast
	$(STAGE) engine-views-typical $(ENGINE_VIEWS)/mctf_engine_typical.lib "build/stamps/engine-views-fast.sha256" \
	  $(ORFS_ENGINE_FINAL) run RUN_SCRIPT=flow/engine/abstract.tcl ABSTRACT_CORNER=typical

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------

# The engine as a black box, for the early run in integration
top-synth-blackbox:
	$(STAGE) top-synth-blackbox $(TOP_BLACKBOX)/1_2_yosys.v "$(TOP_SYNTH_INPUTS)" \
	  $(ORFS_TOP) ENGINE_BLACKBOX=1 do-yosys-canonicalize do-yosys
	RESULTS_DIR=$(TOP_BLACKBOX) yosys -q -c flow/top/blackbox_netlist.tcl

top-synth: engine-views
	$(STAGE) top-synth $(TOP_RESULTS)/1_synth.odb "build/stamps/engine-views-fast.sha256 $(TOP_SYNTH_INPUTS)" \
	  $(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) top-floorplan $(TOP_RESULTS)/2_floorplan.odb "build/stamps/top-synth.sha256 $(TOP_FLOORPLAN_INPUTS)" \
	  $(ORFS_TOP) do-floorplan

top-place: top-floorplan
	$(STAGE) top-place $(TOP_RESULTS)/3_place.odb "build/stamps/top-floorplan.sha256 $(TOP_PLACE_INPUTS) flow/top/pre_resize.tcl flow/top/post_resize.tcl" \
	  $(ORFS_TOP) do-place

top-cts: top-place
	$(STAGE) top-cts $(TOP_RESULTS)/4_cts.odb "build/stamps/top-place.sha256 $(TOP_CTS_INPUTS)" \
	  $(ORFS_TOP) do-cts

top-route: top-cts
	$(STAGE) top-route $(TOP_RESULTS)/5_route.odb "build/stamps/top-cts.sha256 $(TOP_ROUTE_INPUTS)" \
	  $(ORFS_TOP) do-route
	ROUTED_ODB=$(TOP_RESULTS)/5_route.odb openroad -no_init -exit flow/top/net_names.tcl

# Repairs on the routed top with extracted parasitics, and routing in the
# loaded database, as the eco flow variant, which the rest of the chain reads
top-eco: top-route
	$(STAGE) top-eco $(TOP_ECO)/5_route.odb "build/stamps/top-route.sha256 $(TOP_ECO_INPUTS)" \
	  sh -c 'mkdir -p $(TOP_ECO) && cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/clock_period.txt $(TOP_ECO)/ && \
	  $(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SOURCE=$(abspath $(TOP_RESULTS))/5_route.odb'

top-finish: engine-finish top-eco
	$(STAGE) top-finish $(TOP_FINAL)/6_final.gds "build/stamps/top-eco.sha256 build/stamps/engine-finish.sha256 flow/top/layer_rc.tcl" \
	  $(ORFS_TOP) FLOW_VARIANT=eco ENGINE_GDS=$(abspath $(ENGINE_FINAL))/6_final.gds do-finish do-gds

# The bump feed points that the top's grid script writes, for sign-off
top-power-sources: top-floorplan
	{ sed -n '1,9p' signoff/mctf_top.power.toml; cat $(TOP_RESULTS)/power_sources.toml; } > build/mctf_top.power.toml
	mv build/mctf_top.power.toml signoff/mctf_top.power.toml

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

check-floorplan: engine-place-global
	LEVEL=engine ODB=$(ENGINE_RESULTS)/3_3_place_gp.odb openroad -no_init -exit scripts/check_floorplan.tcl

# The top as placed, for its regions' utilization, and as finished, for the
# keep-out, layers, pins and chains that hand-off receives
check-floorplan-top:
	@mkdir -p $(CHECKS)/floorplan-top
	@failed=0; \
	for stage in 3_place:$(TOP_RESULTS)/3_place.odb 6_final:$(TOP_FINAL)/6_final.odb; do \
	  LEVEL=top ODB=$${stage#*:} openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(CHECKS)/floorplan-top/$${stage%%:*}.log 2>&1 || failed=1; \
	  echo "check-floorplan-top $${stage%%:*}:"; grep -E '^(PASS|FAIL)|passed,' $(CHECKS)/floorplan-top/$${stage%%:*}.log \
	    || { echo "FAIL $${stage%%:*}: no verdict"; failed=1; }; \
	done; \
	exit $$failed

early: engine-place-global top-synth-blackbox
	signoff run signoff/mctf_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/mctf_top.toml --early $(TOP_BLACKBOX)/mctf_top_blackbox.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The three parts share no outputs and run side by side
ci: model
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-engine ci-top ci-layout

ci-engine:
	signoff run signoff/mctf_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-engine

ci-top:
	signoff run signoff/mctf_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top

ci-layout:
	$(MAKE) --no-print-directory check-floorplan early

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Every level to GDS with its hand-off views, the sign-off command at each
# level, then the project's own checks on the final netlists. The engine's
# sign-off runs beside the top's flow, which needs only the engine's views.
# A failing level does not stop the rest, and the target fails at the end if
# any of them failed.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-engine top-finish || failed=1; \
	$(MAKE) --no-print-directory views || failed=1; \
	signoff run signoff/mctf_top.toml || failed=1; \
	$(MAKE) -k --no-print-directory scan-sim-engine scan-sim-top four-state flat-timing ir-placements \
	  bist-sim-engine bist-sim-top tap-sim-top check-floorplan-top || failed=1; \
	exit $$failed

signoff-engine: engine-views
	signoff run signoff/mctf_engine.toml

# Hand-off views of both levels, from the final databases as they stand.
# Each Liberty view is written in a session of its own corner, and the top's
# read the engine's views of the same corner.
HANDOFF        = build/views
HANDOFF_ENGINE = $(HANDOFF)/mctf_engine
HANDOFF_TOP    = $(HANDOFF)/mctf_top

HANDOFF_ENGINE_RUN = $(ORFS_ENGINE_FINAL) run VIEWS=$(abspath $(HANDOFF_ENGINE)) ENGINE_VIEWS=$(abspath $(HANDOFF_ENGINE)) \
                     LOG_DIR=$(abspath $(HANDOFF)/logs)
HANDOFF_TOP_RUN    = $(ORFS_TOP) FLOW_VARIANT=eco run VIEWS=$(abspath $(HANDOFF_TOP)) ENGINE_VIEWS=$(abspath $(HANDOFF_ENGINE)) \
                     LOG_DIR=$(abspath $(HANDOFF)/logs)

# Each mode's constraints as the sign-off configurations list them
ENGINE_FUNC_SDC  = constraints/mctf_engine_func.sdc constraints/mctf_func_mode.sdc
ENGINE_SHIFT_SDC = constraints/mctf_engine_shift.sdc
TOP_FUNC_SDC     = constraints/mctf_top_func.sdc constraints/mctf_func_mode.sdc
TOP_SHIFT_SDC    = constraints/mctf_top_shift.sdc

HANDOFF_SUFFIXES = .gds .lef _slow.lib _typical.lib _fast.lib .v _physical.v _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc
HANDOFF_FILES    = $(foreach level,mctf_engine mctf_top,$(foreach suffix,$(HANDOFF_SUFFIXES),$(HANDOFF)/$(level)/$(level)$(suffix)))

views-engine:
	$(STAGE) views-engine-gds $(HANDOFF_ENGINE)/mctf_engine.gds "$(ENGINE_FINAL)/6_final.gds" \
	  sh -c 'mkdir -p $(HANDOFF_ENGINE) && cp $(ENGINE_FINAL)/6_final.gds $(HANDOFF_ENGINE)/mctf_engine.gds'
	$(STAGE) views-engine-netlists $(HANDOFF_ENGINE)/mctf_engine_FF.spef "$(ENGINE_FINAL)/6_final.odb flow/views/netlists.tcl" \
	  $(HANDOFF_ENGINE_RUN) RUN_SCRIPT=flow/views/netlists.tcl RUN_LOG_NAME_STEM=mctf_engine_netlists
	$(STAGE) views-engine-slow $(HANDOFF_ENGINE)/mctf_engine_slow.lib "$(ENGINE_FINAL)/6_final.odb $(ENGINE_FINAL)/6_final.spef $(ENGINE_VIEW_INPUTS)" \
	  $(HANDOFF_ENGINE_RUN) RUN_SCRIPT=flow/engine/abstract.tcl ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=mctf_engine_slow
	$(STAGE) views-engine-fast $(HANDOFF_ENGINE)/mctf_engine_fast.lib "$(ENGINE_FINAL)/6_final.odb $(ENGINE_FINAL)/6_final.spef $(ENGINE_VIEW_INPUTS)" \
	  $(HANDOFF_ENGINE_RUN) RUN_SCRIPT=flow/engine/abstract.tcl ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=mctf_engine_fast
	$(STAGE) views-engine-typical $(HANDOFF_ENGINE)/mctf_engine_typical.lib "$(ENGINE_FINAL)/6_final.odb $(ENGINE_FINAL)/6_final.spef $(ENGINE_VIEW_INPUTS)" \
	  $(HANDOFF_ENGINE_RUN) RUN_SCRIPT=flow/engine/abstract.tcl ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=mctf_engine_typical
	$(STAGE) views-engine-func $(HANDOFF_ENGINE)/mctf_engine_func.sdc "build/stamps/views-engine-netlists.sha256 flow/views/modes.tcl constraints" \
	  $(HANDOFF_ENGINE_RUN) RUN_SCRIPT=flow/views/modes.tcl VIEWS_MODE=func VIEWS_SDC="$(ENGINE_FUNC_SDC)" RUN_LOG_NAME_STEM=mctf_engine_func
	$(STAGE) views-engine-shift $(HANDOFF_ENGINE)/mctf_engine_shift.sdc "build/stamps/views-engine-netlists.sha256 flow/views/modes.tcl constraints" \
	  $(HANDOFF_ENGINE_RUN) RUN_SCRIPT=flow/views/modes.tcl VIEWS_MODE=shift VIEWS_SDC="$(ENGINE_SHIFT_SDC)" RUN_LOG_NAME_STEM=mctf_engine_shift

views-top: views-engine
	$(STAGE) views-top-gds $(HANDOFF_TOP)/mctf_top.gds "$(TOP_FINAL)/6_final.gds" \
	  sh -c 'mkdir -p $(HANDOFF_TOP) && cp $(TOP_FINAL)/6_final.gds $(HANDOFF_TOP)/mctf_top.gds'
	$(STAGE) views-top-netlists $(HANDOFF_TOP)/mctf_top_FF.spef "$(TOP_FINAL)/6_final.odb build/stamps/views-engine-slow.sha256 flow/views/netlists.tcl" \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/views/netlists.tcl RUN_LOG_NAME_STEM=mctf_top_netlists
	$(STAGE) views-top-slow $(HANDOFF_TOP)/mctf_top_slow.lib "build/stamps/views-top-netlists.sha256 build/stamps/views-engine-slow.sha256 flow/top/views.tcl constraints" \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/top/views.tcl VIEWS_CORNER=slow RUN_LOG_NAME_STEM=mctf_top_slow
	$(STAGE) views-top-fast $(HANDOFF_TOP)/mctf_top_fast.lib "build/stamps/views-top-netlists.sha256 build/stamps/views-engine-fast.sha256 flow/top/views.tcl constraints" \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/top/views.tcl VIEWS_CORNER=fast RUN_LOG_NAME_STEM=mctf_top_fast
	$(STAGE) views-top-typical $(HANDOFF_TOP)/mctf_top_typical.lib "build/stamps/views-top-netlists.sha256 build/stamps/views-engine-typical.sha256 flow/top/views.tcl constraints" \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/top/views.tcl VIEWS_CORNER=typical RUN_LOG_NAME_STEM=mctf_top_typical
	$(STAGE) views-top-func $(HANDOFF_TOP)/mctf_top_func.sdc "build/stamps/views-top-netlists.sha256 flow/views/modes.tcl constraints" \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/views/modes.tcl VIEWS_MODE=func VIEWS_SDC="$(TOP_FUNC_SDC)" RUN_LOG_NAME_STEM=mctf_top_func
	$(STAGE) views-top-shift $(HANDOFF_TOP)/mctf_top_shift.sdc "build/stamps/views-top-netlists.sha256 flow/views/modes.tcl constraints" \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/views/modes.tcl VIEWS_MODE=shift VIEWS_SDC="$(TOP_SHIFT_SDC)" RUN_LOG_NAME_STEM=mctf_top_shift

views: views-top
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  [ -s $$file ] || { echo "views: $$file is missing or empty"; missing=1; }; \
	done; \
	[ $$missing = 0 ] && echo "views: all $(words $(HANDOFF_FILES)) files written in $(HANDOFF)"; \
	exit $$missing

clean:
	rm -rf build/flow build/signoff build/stamps $(HANDOFF)

# ----------------------------------------------------------------------------
# Own checks of the final netlists
# ----------------------------------------------------------------------------

.PHONY: scan-sim-engine scan-sim-top four-state flat-timing bist-sim-engine bist-sim-top tap-sim-top

CHECKS        = build/checks
CHECK_THREADS ?= 3

# The simulations also take an .odb, which they write out as a netlist first
ENGINE_NETLIST    ?= $(ENGINE_FINAL)/6_final.v
TOP_NETLIST       ?= $(TOP_FINAL)/6_final.v
ENGINE_PARASITICS ?= build/signoff/mctf_engine/parasitics
TOP_PARASITICS    ?= build/signoff/mctf_top/parasitics

SRAM_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
              $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
              rtl/models/fakeram7_128x64.sv

scan-sim-engine:
	python3 scripts/scan_shift_sim.py --top mctf_engine --netlist $(ENGINE_NETLIST) \
	  --models $(SRAM_MODELS) --clocks clk --threads $(CHECK_THREADS) --out $(CHECKS)/scan-engine

scan-sim-top:
	python3 scripts/scan_shift_sim.py --top mctf_top --netlist $(TOP_NETLIST) --block $(ENGINE_NETLIST) \
	  --models $(SRAM_MODELS) --clocks "clk pclk" --threads $(CHECK_THREADS) --out $(CHECKS)/scan-top

four-state:
	python3 scripts/four_state_sim.py --top mctf_top --netlist $(TOP_NETLIST) --block $(ENGINE_NETLIST) \
	  --models $(SRAM_MODELS) --out $(CHECKS)/four-state

# March C- through the engine's ports, and through the TAP on the top, each
# also with a stuck SRAM cell
bist-sim-engine:
	python3 scripts/bist_sim.py --check engine --netlist $(ENGINE_NETLIST) \
	  --models $(SRAM_MODELS) --threads $(CHECK_THREADS) --out $(CHECKS)/bist-engine

bist-sim-top:
	python3 scripts/bist_sim.py --check top --netlist $(TOP_NETLIST) --block $(ENGINE_NETLIST) \
	  --models $(SRAM_MODELS) --threads $(CHECK_THREADS) --out $(CHECKS)/bist-top

tap-sim-top:
	python3 scripts/bist_sim.py --check tap --netlist $(TOP_NETLIST) --block $(ENGINE_NETLIST) \
	  --models $(SRAM_MODELS) --threads $(CHECK_THREADS) --out $(CHECKS)/bist-tap

# One sta session per mode and corner: setup and hold at slow, hold at fast
flat-timing:
	@mkdir -p $(CHECKS)/flat-timing
	@failed=0; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  spef=SS.spef; [ $$corner = fast ] && spef=FF.spef; \
	  TOP=mctf_top MODE=$$mode CORNER=$$corner OUT=$(CHECKS)/flat-timing \
	  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_PARASITICS)/$$spef \
	  ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SPEF=$(ENGINE_PARASITICS)/$$spef \
	  sta -no_init -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	    > $(CHECKS)/flat-timing/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h '^FLAT' $(CHECKS)/flat-timing/$${mode}_$$corner.log || echo "FLAT FAIL: $$mode $$corner gave no verdict"; \
	done; \
	exit $$failed

# Static IR of the eight engine placements at 1.25 times peak, from both
# levels' sign-off outputs, with the engine grid held to its floorplan
.PHONY: ir-placements
IR_MAPS ?= $(CHECKS)/ir-placements

ir-placements:
	python3 scripts/ir_placements.py --top-signoff build/signoff/mctf_top --engine-signoff build/signoff/mctf_engine \
	  --top-odb $(TOP_FINAL)/6_final.odb --engine-odb $(ENGINE_FINAL)/6_final.odb \
	  --engine-floorplan $(ENGINE_RESULTS)/2_floorplan.odb --maps $(IR_MAPS) \
	  --threads $(CHECK_THREADS) --out $(CHECKS)/ir-placements
