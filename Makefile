# ============================================================================
# Makefile : Barchan-MCTF build, flow, checks and hand-off
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4

export FLOW_HOME
export TMPDIR := /tmp

ORFS_ENGINE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/engine/config.mk NUM_CORES=$(THREADS)
ORFS_TOP    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/top/config.mk NUM_CORES=$(THREADS)

ENGINE_RESULTS = build/flow/engine/results/asap7/mctf_engine/base
TOP_RESULTS    = build/flow/top/results/asap7/mctf_top/base
ENGINE_VIEWS   = build/flow/engine/abstract
TOP_BLACKBOX   = build/flow/top/results/asap7/mctf_top/blackbox

STAGE = sh scripts/stage.sh

ENGINE_SOURCES = rtl/lib rtl/engine constraints flow/engine flow/common
TOP_SOURCES    = rtl/lib rtl/top constraints flow/top flow/common

.PHONY: all ci bench model cases signoff handoff clean
.PHONY: engine-synth engine-floorplan engine-place-global engine-place
.PHONY: engine-cts engine-route engine-finish engine-views
.PHONY: top-synth-blackbox top-synth top-floorplan top-place top-cts top-route top-finish
.PHONY: check-floorplan early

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
	$(STAGE) engine-synth $(ENGINE_RESULTS)/1_synth.odb "$(ENGINE_SOURCES)" \
	  $(ORFS_ENGINE) do-yosys-canonicalize do-yosys do-1_synth

engine-floorplan: engine-synth
	$(STAGE) engine-floorplan $(ENGINE_RESULTS)/2_floorplan.odb "build/stamps/engine-synth.sha256 $(ENGINE_SOURCES)" \
	  $(ORFS_ENGINE) do-floorplan

engine-place-global: engine-floorplan
	$(STAGE) engine-place-global $(ENGINE_RESULTS)/3_3_place_gp.odb "build/stamps/engine-floorplan.sha256 $(ENGINE_SOURCES)" \
	  $(ORFS_ENGINE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

engine-place: engine-place-global
	$(STAGE) engine-place $(ENGINE_RESULTS)/3_place.odb "build/stamps/engine-place-global.sha256 $(ENGINE_SOURCES)" \
	  $(ORFS_ENGINE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

engine-cts: engine-place
	$(STAGE) engine-cts $(ENGINE_RESULTS)/4_cts.odb "build/stamps/engine-place.sha256 $(ENGINE_SOURCES)" \
	  $(ORFS_ENGINE) do-cts

engine-route: engine-cts
	$(STAGE) engine-route $(ENGINE_RESULTS)/5_route.odb "build/stamps/engine-cts.sha256 $(ENGINE_SOURCES)" \
	  $(ORFS_ENGINE) do-route

engine-finish: engine-route
	$(STAGE) engine-finish $(ENGINE_RESULTS)/6_final.gds "build/stamps/engine-route.sha256 $(ENGINE_SOURCES)" \
	  $(ORFS_ENGINE) do-finish

engine-views: engine-finish
	$(STAGE) engine-views-slow $(ENGINE_VIEWS)/mctf_engine_slow.lib "build/stamps/engine-finish.sha256 $(ENGINE_SOURCES)" \
	  $(ORFS_ENGINE) run RUN_SCRIPT=flow/engine/abstract.tcl ABSTRACT_CORNER=slow
	$(STAGE) engine-views-fast $(ENGINE_VIEWS)/mctf_engine_fast.lib "build/stamps/engine-views-slow.sha256" \
	  $(ORFS_ENGINE) run RUN_SCRIPT=flow/engine/abstract.tcl ABSTRACT_CORNER=fast

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------

# The engine as a black box, for the early run in integration
top-synth-blackbox:
	$(STAGE) top-synth-blackbox $(TOP_BLACKBOX)/1_2_yosys.v "rtl/lib rtl/engine $(TOP_SOURCES)" \
	  $(ORFS_TOP) ENGINE_BLACKBOX=1 do-yosys-canonicalize do-yosys
	RESULTS_DIR=$(TOP_BLACKBOX) yosys -q -c flow/top/blackbox_netlist.tcl

top-synth:
	$(STAGE) top-synth $(TOP_RESULTS)/1_synth.odb "$(TOP_SOURCES)" \
	  $(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: engine-views top-synth
	$(STAGE) top-floorplan $(TOP_RESULTS)/2_floorplan.odb "build/stamps/top-synth.sha256 build/stamps/engine-views-fast.sha256 $(TOP_SOURCES)" \
	  $(ORFS_TOP) do-floorplan

top-place: top-floorplan
	$(STAGE) top-place $(TOP_RESULTS)/3_place.odb "build/stamps/top-floorplan.sha256 $(TOP_SOURCES)" \
	  $(ORFS_TOP) do-place

top-cts: top-place
	$(STAGE) top-cts $(TOP_RESULTS)/4_cts.odb "build/stamps/top-place.sha256 $(TOP_SOURCES)" \
	  $(ORFS_TOP) do-cts

top-route: top-cts
	$(STAGE) top-route $(TOP_RESULTS)/5_route.odb "build/stamps/top-cts.sha256 $(TOP_SOURCES)" \
	  $(ORFS_TOP) do-route

top-finish: top-route
	$(STAGE) top-finish $(TOP_RESULTS)/6_final.gds "build/stamps/top-route.sha256 $(TOP_SOURCES)" \
	  $(ORFS_TOP) do-finish

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

check-floorplan: engine-place-global
	LEVEL=engine ODB=$(ENGINE_RESULTS)/3_3_place_gp.odb openroad -no_init -exit scripts/check_floorplan.tcl

early: engine-place-global top-synth-blackbox
	signoff run signoff/mctf_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/mctf_top.toml --early $(TOP_BLACKBOX)/mctf_top_blackbox.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model
	signoff run signoff/mctf_engine.toml --only lock,design,bench,mutants --out build/signoff/ci-engine
	signoff run signoff/mctf_top.toml --only lock,design,bench,mutants --out build/signoff/ci-top
	$(MAKE) --no-print-directory check-floorplan early

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

signoff: engine-views top-finish
	signoff run signoff/mctf_engine.toml
	signoff run signoff/mctf_top.toml

clean:
	rm -rf build/flow build/signoff build/stamps
