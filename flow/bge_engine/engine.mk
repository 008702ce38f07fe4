# engine, on four threads whatever the tile uses
ENGINE_BUILD := build/bge_engine
ENGINE_THREADS := 4
ENGINE_ENV := BLOCK=bge_engine THREADS=$(ENGINE_THREADS) QT_QPA_PLATFORM=offscreen
ENGINE_OPENROAD := openroad -exit -no_init -threads $(ENGINE_THREADS)
ENGINE_COMMON := flow/library.tcl flow/bge_engine/setup.tcl flow/bge_engine/views.tcl
ENGINE_VIEWS = $(wildcard $(or $(TILE_VIEWS),build/bge_tile/views)/bge_tile*)

ENGINE_INPUTS_synth := flow/synth.tcl flow/bge_engine/synth.tcl
ENGINE_INPUTS_floorplan := flow/bge_engine/floorplan.tcl flow/bge_engine/pins.tcl flow/bge_engine/pdn.tcl flow/bge_tile/setup.tcl
ENGINE_INPUTS_place := flow/bge_engine/place.tcl constraints/bge_engine_func.sdc

engine_stage = @mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports; echo "bge_engine: $(1)"; \
	$(ENGINE_ENV) $(2) > $(ENGINE_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(ENGINE_BUILD)/logs/$(1).log; exit 1; }

$(ENGINE_BUILD)/stamps/%: FORCE
	@$(ENGINE_ENV) tclsh flow/stamp.tcl $@ $* $(ENGINE_COMMON) $(ENGINE_VIEWS) $(ENGINE_INPUTS_$*)

$(ENGINE_BUILD)/synth.v: $(ENGINE_BUILD)/stamps/synth
	$(call engine_stage,synth,yosys -c flow/bge_engine/synth.tcl)

$(ENGINE_BUILD)/2_floorplan.odb: $(ENGINE_BUILD)/synth.v $(ENGINE_BUILD)/stamps/floorplan
	$(call engine_stage,floorplan,$(ENGINE_OPENROAD) flow/bge_engine/floorplan.tcl)

$(ENGINE_BUILD)/3_place.odb: $(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_BUILD)/stamps/place
	$(call engine_stage,place,$(ENGINE_OPENROAD) flow/bge_engine/place.tcl)

engine-synth: $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/2_floorplan.odb
engine-place: $(ENGINE_BUILD)/3_place.odb

.PHONY: engine-synth engine-floorplan engine-place
