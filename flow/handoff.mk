# hand-off to the chip, written from the final databases of both levels as they stand
HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/tile
HANDOFF_ENGINE := $(HANDOFF)/engine
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS := 4
handoff_openroad = openroad -exit -no_init -threads $(HANDOFF_THREADS)
handoff_sta = sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_comma := ,

HANDOFF_TILE_DB := build/bge_tile/final.odb
HANDOFF_TILE_VIEWS := build/bge_tile/views
HANDOFF_ENGINE_DB := build/bge_engine/final.odb
HANDOFF_TILE_SCRIPTS := flow/library.tcl flow/bge_tile/setup.tcl
HANDOFF_ENGINE_SCRIPTS := flow/library.tcl flow/bge_engine/setup.tcl flow/bge_engine/backend.tcl flow/bge_engine/views.tcl

# A step writes its log, and a record of its files, the commit and who made them for the manifest.
# Collected files name the flow's log that wrote them.
handoff_step = @mkdir -p $(HANDOFF_LOGS); echo "handoff: $(1)"; \
	$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
	python3 flow/handoff/manifest.py record $(HANDOFF) $(1) "$(or $(4),make handoff$(handoff_comma) $(HANDOFF_LOGS)/$(1).log)" $(3)

# A stream older than its database was not written from it.
handoff_fresh = @[ $(1) -nt $(2) ] || { echo "$(1) is missing or older than $(2): run the final stage again"; exit 1; }

# tile
HANDOFF_TILE_WRITTEN := $(addprefix $(HANDOFF_TILE)/,bge_tile_pin_order.txt bge_tile_scan_chains.txt bge_tile.v bge_tile_lvs.v)
$(HANDOFF_TILE_WRITTEN) &: $(HANDOFF_TILE_DB) flow/handoff/tile.tcl flow/handoff/chains.tcl flow/handoff/netlists.tcl \
		$(HANDOFF_TILE_SCRIPTS)
	$(call handoff_step,tile,BLOCK=bge_tile HANDOFF=$(HANDOFF) $(handoff_openroad) flow/handoff/tile.tcl,$(HANDOFF_TILE_WRITTEN))

$(HANDOFF_TILE)/bge_tile.lef: $(HANDOFF_TILE_VIEWS)/bge_tile.lef
	$(call handoff_step,tile_lef,cp $< $@,$@,make tile-views$(handoff_comma) build/bge_tile/logs/abstract.log)

$(HANDOFF_TILE)/bge_tile_%.lib: $(HANDOFF_TILE_VIEWS)/bge_tile_%.lib
	$(call handoff_step,tile_lib_$*,cp $< $@,$@,make tile-views$(handoff_comma) build/bge_tile/logs/views_$*.log)

$(HANDOFF_TILE)/bge_tile.gds: build/bge_tile/final.gds $(HANDOFF_TILE_DB)
	$(call handoff_fresh,$<,$(HANDOFF_TILE_DB))
	$(call handoff_step,tile_gds,cp $< $@,$@,make tile-final$(handoff_comma) build/bge_tile/logs/stream.log)

# The RTL goes with the netlists, which are equivalent to it.
$(HANDOFF)/rtl/bge_engine.sv: designs/bge_engine.json $(wildcard rtl/*.sv) flow/handoff/rtl.tcl $(HANDOFF_ENGINE_SCRIPTS)
	$(call handoff_step,rtl,BLOCK=bge_engine HANDOFF=$(HANDOFF) tclsh flow/handoff/rtl.tcl,$(HANDOFF)/rtl/*)

# engine: netlists, bands and abstract
HANDOFF_ENGINE_WRITTEN := $(addprefix $(HANDOFF_ENGINE)/,bge_engine.v bge_engine_lvs.v bge_engine_scan_chains.txt \
	bge_engine_bands.txt bge_engine.lef)
$(HANDOFF_ENGINE_WRITTEN) &: $(HANDOFF_ENGINE_DB) $(HANDOFF_TILE)/bge_tile_scan_chains.txt flow/handoff/engine.tcl \
		flow/handoff/chains.tcl flow/handoff/netlists.tcl flow/bge_tile/setup.tcl $(HANDOFF_ENGINE_SCRIPTS)
	$(call handoff_step,engine,BLOCK=bge_engine HANDOFF=$(HANDOFF) $(handoff_openroad) flow/handoff/engine.tcl,$(HANDOFF_ENGINE_WRITTEN))

# The engine's stream is left out of the prerequisites: its rule in the engine's makefile would start the
# engine's stages. The final stage writes it after the database, which stands in for it.
$(HANDOFF_ENGINE)/bge_engine.gds: $(HANDOFF_ENGINE_DB)
	$(call handoff_fresh,build/bge_engine/final.gds,$<)
	$(call handoff_step,engine_gds,cp build/bge_engine/final.gds $@,$@,make engine-final$(handoff_comma) build/bge_engine/logs/stream.log)

# parasitics, then the timing models, each corner in a session of its own
HANDOFF_SPEF := $(addprefix $(HANDOFF_ENGINE)/bge_engine_,ss.spef tt.spef ff.spef)
$(HANDOFF_SPEF) &: $(HANDOFF_ENGINE_DB) flow/handoff/extract.tcl $(HANDOFF_ENGINE_SCRIPTS)
	$(call handoff_step,extract,BLOCK=bge_engine HANDOFF=$(HANDOFF) $(handoff_openroad) flow/handoff/extract.tcl,$(HANDOFF_SPEF))

# An early and a late view of each corner, read with -min and -max.
$(HANDOFF_ENGINE)/bge_engine_%_late.lib $(HANDOFF_ENGINE)/bge_engine_%_early.lib: $(HANDOFF_ENGINE_DB) $(HANDOFF_ENGINE)/bge_engine_%.spef $(HANDOFF_TILE_VIEWS)/bge_tile_%.lib \
		flow/handoff/model.tcl constraints/bge_engine_func.sdc $(HANDOFF_ENGINE_SCRIPTS)
	$(call handoff_step,model_$*,BLOCK=bge_engine HANDOFF=$(HANDOFF) VIEW_CORNER=$$(echo $* | tr a-z A-Z) \
		$(handoff_openroad) flow/handoff/model.tcl,$(HANDOFF_ENGINE)/bge_engine_$*_late.lib $(HANDOFF_ENGINE)/bge_engine_$*_early.lib)

# Each corner's pair timed as a black box against the routed engine, with its table in reports/model_CORNER.txt;
# a port more than 10 ps off, or optimistic, fails. The report stays when the check fails.
$(HANDOFF_LOGS)/model_check_%.done: $(HANDOFF_ENGINE)/bge_engine_%_late.lib $(HANDOFF_ENGINE)/bge_engine_%_early.lib \
		flow/handoff/model_check.tcl
	$(call handoff_step,model_check_$*,BLOCK=bge_engine HANDOFF=$(HANDOFF) VIEW_CORNER=$$(echo $* | tr a-z A-Z) \
		$(handoff_sta) flow/handoff/model_check.tcl,$(HANDOFF)/reports/model_$*.txt)
	@touch $@

handoff-model-check: $(addprefix $(HANDOFF_LOGS)/model_check_,ss.done tt.done ff.done)

.PHONY: handoff-model-check

# constraints of each mode, written from the timer and read back into sta on the hand-off netlist
$(HANDOFF_ENGINE)/bge_engine_%.sdc: constraints/bge_engine_%.sdc $(HANDOFF_ENGINE_DB) $(HANDOFF_ENGINE)/bge_engine_ss.spef \
		$(HANDOFF_ENGINE)/bge_engine_ff.spef $(HANDOFF_ENGINE)/bge_engine.v $(HANDOFF_TILE_VIEWS)/bge_tile_ss.lib \
		flow/handoff/sdc.tcl flow/handoff/readback.tcl $(HANDOFF_ENGINE_SCRIPTS)
	$(call handoff_step,sdc_$*,BLOCK=bge_engine HANDOFF=$(HANDOFF) SDC_MODE=$* $(handoff_openroad) flow/handoff/sdc.tcl,$@)
	$(call handoff_step,readback_$*,BLOCK=bge_engine HANDOFF=$(HANDOFF) SDC_MODE=$* $(handoff_sta) flow/handoff/readback.tcl)

# The streams are judged as delivered: the tile merged whole, every instance of the layout netlist placed, the bands free.
$(HANDOFF_LOGS)/check_layout.done: $(HANDOFF_ENGINE)/bge_engine.gds $(HANDOFF_TILE)/bge_tile.gds \
		$(HANDOFF_ENGINE)/bge_engine.lef $(HANDOFF_TILE)/bge_tile.lef $(HANDOFF_ENGINE)/bge_engine_bands.txt \
		$(HANDOFF_ENGINE)/bge_engine_lvs.v flow/handoff/check_gds.py
	$(call handoff_step,check_layout,$${PYTHON_EXE:-python3} flow/handoff/check_gds.py $(wordlist 1,6,$^))
	@touch $@

HANDOFF_FILES := $(HANDOFF)/rtl/bge_engine.sv $(HANDOFF_TILE_WRITTEN) $(addprefix $(HANDOFF_TILE)/,bge_tile.gds bge_tile.lef bge_tile_ss.lib bge_tile_tt.lib bge_tile_ff.lib) \
	$(HANDOFF_ENGINE_WRITTEN) $(HANDOFF_ENGINE)/bge_engine.gds $(HANDOFF_SPEF) \
	$(foreach corner,ss tt ff,$(HANDOFF_ENGINE)/bge_engine_$(corner)_late.lib $(HANDOFF_ENGINE)/bge_engine_$(corner)_early.lib) \
	$(addprefix $(HANDOFF_ENGINE)/,bge_engine_func.sdc bge_engine_shift.sdc)

# Every session loads the engine, so the steps run one at a time whatever -j says.
.NOTPARALLEL: $(HANDOFF)/MANIFEST
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_LOGS)/check_layout.done flow/handoff/manifest.py
	python3 flow/handoff/manifest.py write $(HANDOFF)

runs/handoff_manifest.txt: $(HANDOFF)/MANIFEST
	python3 flow/handoff/manifest.py copy $(HANDOFF) $@

handoff: $(HANDOFF)/MANIFEST runs/handoff_manifest.txt

.PHONY: handoff
