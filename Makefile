SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

# A fixed thread count keeps placement repeatable from run to run.
THREADS := 8
# Yosys's abc can hang where TMPDIR is long.
export TMPDIR := /tmp
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# tile
TILE_TARGETS := synth floorplan scan place check early cts route final views
$(addprefix tile-,$(TILE_TARGETS)): tile-%:
	@$(MAKE) --no-print-directory BLOCK=bge_tile $*

ci-tile:
	@$(MAKE) --no-print-directory BLOCK=bge_tile place check

.PHONY: ci-tile $(addprefix tile-,$(TILE_TARGETS))

# stages of one block
ifdef BLOCK
export BLOCK
# BLOCK_BUILD puts a trial run in a folder of its own.
BLOCK_BUILD ?= build/$(BLOCK)
export BLOCK_BUILD
BUILD := $(BLOCK_BUILD)
COMMON := flow/library.tcl flow/$(BLOCK)/setup.tcl

INPUTS_synth := flow/synth.tcl
INPUTS_floorplan := flow/floorplan.tcl flow/$(BLOCK)/pins.tcl
INPUTS_scan := flow/scan.tcl
INPUTS_place := flow/global_place.tcl flow/place.tcl flow/stages.tcl constraints/$(BLOCK)_func.sdc
INPUTS_cts := flow/cts.tcl flow/$(BLOCK)/clock.tcl flow/cts_repair.tcl flow/stages.tcl constraints/$(BLOCK)_func.sdc
INPUTS_route := flow/global_route.tcl flow/route.tcl flow/stages.tcl constraints/$(BLOCK)_func.sdc
INPUTS_final := flow/final.tcl flow/stages.tcl flow/stream.py flow/check_floorplan.tcl constraints/$(BLOCK)_func.sdc
INPUTS_views := flow/abstract.tcl flow/band_check.py flow/views.tcl constraints/$(BLOCK)_func.sdc

stage = @mkdir -p $(BUILD)/logs $(BUILD)/reports; echo "$(BLOCK): $(1)"; \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(1).log; exit 1; }

# Each stage hangs on a stamp of the contents of its inputs, the previous stage's result
# among them, so that a fresh checkout or an identical rerun starts nothing new.
$(BUILD)/stamps/floorplan: $(BUILD)/synth.v
$(BUILD)/stamps/scan: $(BUILD)/2_floorplan.odb
$(BUILD)/stamps/place: $(BUILD)/3_scan.odb
$(BUILD)/stamps/cts: $(BUILD)/4_place.odb
$(BUILD)/stamps/route: $(BUILD)/5_cts.odb
$(BUILD)/stamps/final: $(BUILD)/6_route.odb
$(BUILD)/stamps/views: $(BUILD)/final.odb
$(BUILD)/stamps/%: FORCE
	@tclsh flow/stamp.tcl $@ $* $(COMMON) $(INPUTS_$*) $(filter-out FORCE,$^)

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	$(call stage,synth,yosys -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/4_place.odb: $(BUILD)/stamps/place
	$(call stage,global_place,$(OPENROAD) flow/global_place.tcl)
	$(call stage,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)
	$(call stage,cts_repair,$(OPENROAD) flow/cts_repair.tcl)

$(BUILD)/6_route.odb: $(BUILD)/stamps/route
	$(call stage,global_route,$(OPENROAD) flow/global_route.tcl)
	$(call stage,route,$(OPENROAD) flow/route.tcl)

$(BUILD)/final.odb: $(BUILD)/stamps/final
	$(call stage,final,$(OPENROAD) flow/final.tcl)
	$(call stage,stream,$${PYTHON_EXE:-python3} flow/stream.py $(BLOCK) $(BUILD)/final.def $(BUILD)/final.gds)
	$(call stage,check_final,CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) flow/check_floorplan.tcl)

$(BUILD)/views/$(BLOCK)_ff.lib: $(BUILD)/stamps/views
	$(call stage,abstract,$(OPENROAD) flow/abstract.tcl)
	$(call stage,bands,$${PYTHON_EXE:-python3} flow/band_check.py $(BUILD)/final.gds $(BUILD)/views/$(BLOCK).bands $(BLOCK))
	$(call stage,views_ss,VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call stage,views_tt,VIEW_CORNER=TT $(OPENROAD) flow/views.tcl)
	$(call stage,views_ff,VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
final: $(BUILD)/final.odb
views: $(BUILD)/views/$(BLOCK)_ff.lib

check: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/logs
	@$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check.log | sed -n '/^pass \|^FAIL \|passed, \|ERROR\|^Error/p'

early: $(BUILD)/4_place.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/4_place.odb

.PHONY: synth floorplan scan place check early cts route final views
endif

# engine and the project's own checks
include flow/bge_engine/engine.mk
include checks/checks.mk
include flow/handoff.mk

# the test command of every landing
ci:
	tests/ci

.PHONY: ci

# every level from a clean build to GDS, then sign-off and the own checks; the tile's sign-off runs beside
# the engine's build, and the own checks beside the engine's sign-off
signoff:
	$(MAKE) tile-final tile-views
	status=0; $(MAKE) -k -j2 signoff-tile engine-final || status=1; \
	$(MAKE) -k -j2 signoff-engine own-checks-beside || status=1; \
	exit $$status

signoff-tile:
	signoff run signoff/bge_tile.toml --record -j 6

signoff-engine:
	signoff run signoff/bge_engine.toml --record -j 8

.PHONY: signoff signoff-tile signoff-engine
