# engine, on four threads whatever the tile uses, and eight for detailed routing, which takes most of
# the time; each count is pinned, since a run repeats exactly only at the same count
ENGINE_BUILD ?= build/bge_engine
ENGINE_THREADS := 4
ENGINE_THREADS_route := 8
ENGINE_THREADS_eco := 8
ENGINE_THREADS_hold := 8
ENGINE_THREADS_hold_check := 8
engine_threads = $(or $(ENGINE_THREADS_$(1)),$(ENGINE_THREADS))
engine_env = BLOCK=bge_engine BLOCK_BUILD=$(ENGINE_BUILD) THREADS=$(call engine_threads,$(1)) QT_QPA_PLATFORM=offscreen
engine_openroad = openroad -exit -no_init -threads $(call engine_threads,$(1))
ENGINE_COMMON := flow/library.tcl flow/bge_engine/setup.tcl flow/bge_engine/views.tcl
ENGINE_VIEWS = $(wildcard $(or $(TILE_VIEWS),build/bge_tile/views)/bge_tile*)
ENGINE_TILE_GDS = build/bge_tile/final.gds

ENGINE_INPUTS_synth := flow/synth.tcl flow/bge_engine/synth.tcl
ENGINE_INPUTS_floorplan := flow/bge_engine/floorplan.tcl flow/bge_engine/pins.tcl flow/bge_engine/pdn.tcl flow/bge_tile/setup.tcl
ENGINE_INPUTS_scan := flow/scan.tcl
ENGINE_INPUTS_place := flow/global_place.tcl flow/bge_engine/place.tcl flow/stages.tcl constraints/bge_engine_func.sdc
ENGINE_INPUTS_cts := flow/bge_engine/backend.tcl flow/bge_engine/clock.tcl flow/bge_engine/scan_reorder.tcl flow/cts_repair.tcl \
	flow/stages.tcl constraints/bge_engine_func.sdc
ENGINE_INPUTS_global_route := flow/bge_engine/backend.tcl flow/bge_engine/global_route.tcl flow/stages.tcl constraints/bge_engine_func.sdc
ENGINE_INPUTS_route := flow/bge_engine/backend.tcl flow/route.tcl flow/stages.tcl
ENGINE_INPUTS_eco := flow/bge_engine/backend.tcl flow/bge_engine/eco_extract.tcl flow/bge_engine/eco.tcl \
	flow/bge_engine/routed.tcl constraints/bge_engine_func.sdc
ENGINE_INPUTS_hold := flow/bge_engine/backend.tcl flow/bge_engine/hold.tcl flow/bge_engine/hold_check.tcl flow/bge_engine/routed.tcl \
	flow/stages.tcl constraints/bge_engine_func.sdc
ENGINE_INPUTS_final := flow/bge_engine/backend.tcl flow/final.tcl flow/stages.tcl flow/bge_engine/stream.py constraints/bge_engine_func.sdc \
	$(wildcard $(ENGINE_TILE_GDS))

engine_stage = @mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports; echo "bge_engine: $(1)"; \
	$(call engine_env,$(1)) $(2) > $(ENGINE_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(ENGINE_BUILD)/logs/$(1).log; exit 1; }

$(ENGINE_BUILD)/stamps/%: FORCE
	@$(call engine_env,$*) tclsh flow/stamp.tcl $@ $* $(ENGINE_COMMON) $(ENGINE_VIEWS) $(ENGINE_INPUTS_$*)

$(ENGINE_BUILD)/synth.v: $(ENGINE_BUILD)/stamps/synth
	$(call engine_stage,synth,yosys -c flow/bge_engine/synth.tcl)

$(ENGINE_BUILD)/2_floorplan.odb: $(ENGINE_BUILD)/synth.v $(ENGINE_BUILD)/stamps/floorplan
	$(call engine_stage,floorplan,$(call engine_openroad,floorplan) flow/bge_engine/floorplan.tcl)

$(ENGINE_BUILD)/3_scan.odb: $(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_BUILD)/stamps/scan
	$(call engine_stage,scan,$(call engine_openroad,scan) flow/scan.tcl)

$(ENGINE_BUILD)/4_place.odb: $(ENGINE_BUILD)/3_scan.odb $(ENGINE_BUILD)/stamps/place
	$(call engine_stage,global_place,$(call engine_openroad,global_place) flow/global_place.tcl)
	$(call engine_stage,place,$(call engine_openroad,place) flow/bge_engine/place.tcl)

$(ENGINE_BUILD)/5_cts.odb: $(ENGINE_BUILD)/4_place.odb $(ENGINE_BUILD)/stamps/cts
	$(call engine_stage,cts,$(call engine_openroad,cts) flow/bge_engine/clock.tcl)
	$(call engine_stage,scan_reorder,$(call engine_openroad,scan_reorder) flow/bge_engine/scan_reorder.tcl)
	$(call engine_stage,cts_repair,$(call engine_openroad,cts_repair) flow/cts_repair.tcl)

$(ENGINE_BUILD)/6_global_route.odb: $(ENGINE_BUILD)/5_cts.odb $(ENGINE_BUILD)/stamps/global_route
	$(call engine_stage,global_route,$(call engine_openroad,global_route) flow/bge_engine/global_route.tcl)

$(ENGINE_BUILD)/6_route.odb: $(ENGINE_BUILD)/6_global_route.odb $(ENGINE_BUILD)/stamps/route
	$(call engine_stage,route,$(call engine_openroad,route) flow/route.tcl)

# Repair on the extracted routed database, and a detailed route of the nets it touched.
$(ENGINE_BUILD)/6_eco.odb: $(ENGINE_BUILD)/6_route.odb $(ENGINE_BUILD)/stamps/eco
	$(call engine_stage,eco_extract,$(call engine_openroad,eco) flow/bge_engine/eco_extract.tcl)
	$(call engine_stage,eco,$(call engine_openroad,eco) flow/bge_engine/eco.tcl)

# Hold buffers where the threshold-voltage repair leaves a miss, a detailed route of their nets, and the
# router's check with the clock nets' rules back on.
$(ENGINE_BUILD)/6_hold.odb: $(ENGINE_BUILD)/6_eco.odb $(ENGINE_BUILD)/stamps/hold
	$(call engine_stage,hold,$(call engine_openroad,hold) flow/bge_engine/hold.tcl)
	$(call engine_stage,hold_check,$(call engine_openroad,hold_check) flow/bge_engine/hold_check.tcl)

$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/6_hold.odb $(ENGINE_BUILD)/stamps/final
	$(call engine_stage,final,$(call engine_openroad,final) flow/final.tcl)
	$(call engine_stage,stream,$${PYTHON_EXE:-python3} flow/bge_engine/stream.py $(ENGINE_BUILD)/final.def $(ENGINE_TILE_GDS) $@)

engine-synth: $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/2_floorplan.odb
engine-scan: $(ENGINE_BUILD)/3_scan.odb
engine-place: $(ENGINE_BUILD)/4_place.odb
engine-cts: $(ENGINE_BUILD)/5_cts.odb
engine-global-route: $(ENGINE_BUILD)/6_global_route.odb
engine-route: $(ENGINE_BUILD)/6_route.odb
engine-eco: $(ENGINE_BUILD)/6_eco.odb
engine-hold: $(ENGINE_BUILD)/6_hold.odb
engine-final: $(ENGINE_BUILD)/final.gds

.PHONY: engine-synth engine-floorplan engine-scan engine-place engine-cts engine-global-route engine-route engine-eco engine-hold engine-final
