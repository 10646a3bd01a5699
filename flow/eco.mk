# ECO 1 (release 1.1) on the released tile
# the change is a patch applied to a copy of the released sources; the tile's routed
# database is patched by script, and the cluster keeps its own layout

ECO = $(BUILD)/eco1
ECO_SRC = $(ECO)/src
ECO_PATCH = eco/eco1.patch
ECO_TILE = $(ECO)/tile
ECO_CLUSTER = $(ECO)/cluster
ECO_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*.hex tests/cases/*.v tests/cases/*.sdc))
ECO_TILE_RTL := $(addprefix $(ECO_SRC)/,$(TILE_RTL))

.PHONY: eco-source eco-synth-tile eco-cone

# patched copy of the released sources
$(ECO)/source.sha256: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_SOURCES),$(ECO_SOURCES))

$(ECO_SRC)/.patched: $(ECO)/source.sha256
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl model tb tests $(ECO_SRC).new/
	patch -s -p1 -d $(ECO_SRC).new < $(ECO_PATCH)
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

eco-source: $(ECO_SRC)/.patched

# the patched RTL, synthesized as the released one was
$(ECO_TILE)/synth/inputs.sha256: $(ECO_SRC)/.patched FORCE
	$(call stamp,$(ECO_TILE_RTL) $(TILE_SDC) tools/synth_tile.tcl tools/tools.mk,$(SYNTH_VERSION) $(SLOW_LIBS) $(TILE_RTL))

$(ECO_TILE)/synth/cst_tile.v: TILE_RTL = $(ECO_TILE_RTL)
$(ECO_TILE)/synth/cst_tile.v: $(ECO_TILE)/synth/inputs.sha256 | $(SLOW_LIBS)
	@run=$$(mktemp -d $(@D)/run.XXXXXX); \
	echo "synthesis of the patched cst_tile in $$run"; \
	$(SYNTHESIZE_TILE) || { tail -20 $$run/synth.log; rm -rf $$run; exit 1; }; \
	rm -rf $(@D)/stages; mv $$run/* $(@D)/; rmdir $$run
	@$(SYNTH_SUMMARY) $(@D)/synth.log

eco-synth-tile: $(ECO_TILE)/synth/cst_tile.v

# the changed registers' cones, cut where an existing net carries the same function
ECO_CONE_LIBS = $(SLOW_LIBS)
$(ECO_TILE)/cone.tcl: scripts/eco_cone.py checks/netlist.py $(ECO_TILE)/synth/cst_tile.v $(TILE_LAYOUT)/11_eco.v | $(SLOW_LIBS)
	$(PYTHON) scripts/eco_cone.py --liberty $(ECO_CONE_LIBS) --old $(TILE_LAYOUT)/11_eco.v \
	  --new $(ECO_TILE)/synth/cst_tile.v --top cst_tile --inserted 'e_scan_out*' \
	  --tcl $@ --report $(ECO_TILE)/cone.txt

eco-cone: $(ECO_TILE)/cone.tcl

# the tile's ECO on release 1.0's routed database, a session a stage
# every stage runs on the same pinned thread count, so that its results repeat exactly
ECO_RELEASE_TILE = $(BUILD)/cst_tile
ECO_TILE_THREADS = 6
ECO_SCRATCH_ROUTE = $(ECO)/scratch_route
ECO_TILE_FLOW = flow/tile_eco/common.tcl tools/layout_hooks_eco.tcl $(TILE_FLOW_COMMON)
ECO_TILE_VIEWS = $(ECO_TILE)/views
$(ECO_TILE)/%: LAYOUT_THREADS = $(ECO_TILE_THREADS)

ECO_TILE_ENV = RESULTS_DIR=$(ECO_TILE) REPORTS_DIR=$(ECO_TILE)/reports NETLIST=$(ECO_TILE)/synth/cst_tile.v \
    SDC_FILE=$(TILE_SDC) THREADS=$(ECO_TILE_THREADS) RELEASE_DIR=$(ECO_RELEASE_TILE) ECO_CONE=$(ECO_TILE)/cone.tcl

.PHONY: eco-tile eco-tile-views eco-tile-picture

# a failed stage leaves no target behind, since some write their database before the last checks
define eco_stage
	@mkdir -p $(ECO_TILE)/logs
	@start=$$(date +%s); \
	$(ECO_TILE_ENV) $(3) $(ROUTER_RUN) $(2) > $(ECO_TILE)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_TILE)/logs/$(1).log; rm -f $@; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -hE "^(eco|nets|held|drc|rule|wiring|clock|setup|hold|changed|Design area)" $(ECO_TILE)/logs/$(1).log || true
endef

# the released layout is read by content, so that make never rebuilds it from here
$(ECO_TILE)/release.sha256: FORCE
	$(call stamp,$(addprefix $(ECO_RELEASE_TILE)/11_eco.,odb def v spef),)

$(ECO_TILE)/1_patch.odb: flow/tile_eco/1_patch.tcl $(ECO_TILE_FLOW) $(ECO_TILE)/cone.tcl $(ECO_TILE)/release.sha256
	$(call eco_stage,1_patch,$<)

# the changed nets routed in a session where every other net is special wiring, then spliced
# into the patched DEF and read back
$(ECO_TILE)/2_route.odb: flow/tile_eco/2_held_route.tcl flow/tile_eco/splice_def.py flow/tile_eco/2_read_back.tcl \
    $(ECO_TILE_FLOW) $(ECO_TILE)/1_patch.odb
	$(call eco_stage,2_held_route,$<,RESULTS_DIR=$(ECO_SCRATCH_ROUTE) REPORTS_DIR=$(ECO_SCRATCH_ROUTE)/reports PATCH_DIR=$(ECO_TILE))
	@start=$$(date +%s); \
	$(PYTHON) flow/tile_eco/splice_def.py --patched $(ECO_TILE)/1_patch.def --routed $(ECO_SCRATCH_ROUTE)/2_held_route.def \
	  --release $(ECO_RELEASE_TILE)/11_eco.def --changed $(ECO_TILE)/changed_nets.txt --output $(ECO_TILE)/2_route.def \
	  > $(ECO_TILE)/logs/2_splice.log 2>&1 || { cat $(ECO_TILE)/logs/2_splice.log; rm -f $(ECO_TILE)/2_route.def; exit 1; }; \
	echo "2_splice: $$(( $$(date +%s) - start )) s"
	@cat $(ECO_TILE)/logs/2_splice.log
	$(call eco_stage,2_route,flow/tile_eco/2_read_back.tcl)

$(ECO_TILE)/11_eco.odb: flow/tile_eco/3_finish.tcl $(ECO_TILE_FLOW) $(ECO_TILE)/2_route.odb
	$(call eco_stage,3_finish,$<)

# clock arrival at every register, against release 1.0's
$(ECO_TILE)/reports/clock_release.txt: flow/tile_eco/clock_compare.tcl $(ECO_TILE_FLOW) $(ECO_TILE)/release.sha256
	$(call eco_stage,clock_release,$<,LAYOUT_DIR=$(ECO_RELEASE_TILE) ARRIVALS=$@)

$(ECO_TILE)/reports/clock_eco.txt: flow/tile_eco/clock_compare.tcl $(ECO_TILE)/11_eco.odb $(ECO_TILE)/reports/clock_release.txt
	$(call eco_stage,clock_compare,$<,LAYOUT_DIR=$(ECO_TILE) ARRIVALS=$@ REFERENCE=$(ECO_TILE)/reports/clock_release.txt)

eco-tile: $(ECO_TILE)/reports/clock_eco.txt

# GDS and views by the release's own scripts, each timing view in a session of its own
$(ECO_TILE)/cst_tile.gds: flow/gds.py $(ECO_TILE)/11_eco.odb
	$(PYTHON) flow/gds.py --top cst_tile $(ECO_TILE)/11_eco.def $@ > $(ECO_TILE)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TILE)/logs/gds.log; rm -f $@; exit 1; }

$(ECO_TILE_VIEWS)/cst_tile.lef: flow/tile/views_abstract.tcl $(ECO_TILE)/11_eco.odb
	@mkdir -p $(ECO_TILE_VIEWS)
	$(call eco_stage,views_abstract,$<,VIEWS_DIR=$(ECO_TILE_VIEWS))
	cp $(ECO_TILE)/11_eco.v $(ECO_TILE_VIEWS)/cst_tile.v
	cp $(ECO_TILE)/11_eco.spef $(ECO_TILE_VIEWS)/cst_tile.spef

$(ECO_TILE_VIEWS)/cst_tile_%.lib: flow/tile/views_liberty.tcl $(ECO_TILE)/11_eco.odb
	@mkdir -p $(ECO_TILE_VIEWS)
	$(call eco_stage,views_$*,$<,VIEWS_DIR=$(ECO_TILE_VIEWS) VIEW_CORNER=$*)

eco-tile-views: $(ECO_TILE)/cst_tile.gds $(ECO_TILE_VIEWS)/cst_tile.lef \
    $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO_TILE_VIEWS)/cst_tile_$(corner).lib)

# the picture is drawn by OpenROAD from the DEF, in a GUI session, since only that marks cells
$(ECO_TILE)/11_eco.png: flow/tile_eco/picture.tcl $(ECO_TILE)/11_eco.odb
	@rm -f $@
	QT_QPA_PLATFORM=offscreen $(ECO_TILE_ENV) $(OPENROAD) -gui -exit $< > $(ECO_TILE)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_TILE)/logs/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(ECO_TILE)/logs/picture.log; exit 1; }

runs/cst_tile_eco1.png: $(ECO_TILE)/11_eco.png
	cp $< $@

eco-tile-picture: runs/cst_tile_eco1.png
