CLUSTER_NETLIST ?= build/cst_cluster/synth/cst_cluster.v
CLUSTER_SDC ?= constraints/cst_cluster.sdc
CLUSTER_LAYOUT = build/cst_cluster
# a speed grade's or a later release's settings, read over the release's
CLUSTER_SETTINGS ?=
CLUSTER_FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/cluster/common.tcl flow/cluster/settings.tcl flow/cluster/scan.tcl \
    $(CLUSTER_SETTINGS)

# the recorded layout was built on 6 threads
CLUSTER_LAYOUT_THREADS = 6
$(CLUSTER_LAYOUT)/%: LAYOUT_THREADS = $(CLUSTER_LAYOUT_THREADS)

# the tile as the cluster sees it
TILE_VIEWS ?= build/cst_tile/views
TILE_GDS ?= build/cst_tile/cst_tile.gds
CLUSTER_TILE_VIEWS = $(TILE_VIEWS)/cst_tile.lef $(foreach corner,SS FF,$(TILE_VIEWS)/cst_tile_$(corner).lib)

CLUSTER_LAYOUT_ENV = RESULTS_DIR=$(CLUSTER_LAYOUT) REPORTS_DIR=$(CLUSTER_LAYOUT)/reports \
    NETLIST=$(CLUSTER_NETLIST) SDC_FILE=$(CLUSTER_SDC) THREADS=$(LAYOUT_THREADS) \
    TILE_LEF=$(TILE_VIEWS)/cst_tile.lef TILE_VIEWS=$(TILE_VIEWS) \
    $(if $(CLUSTER_SETTINGS),GRADE_SETTINGS=$(CLUSTER_SETTINGS))

.PHONY: cluster-floorplan cluster-power cluster-place cluster-cts cluster-route cluster-gds \
        cluster-finish cluster-eco cluster-views cluster-picture cluster-bumps cluster-layout-ci cluster-global-route

# the tile's views are rewritten with each of its runs, so the cluster follows their content
$(CLUSTER_LAYOUT)/tile_views.sha256: FORCE
	$(call stamp,$(CLUSTER_TILE_VIEWS),$(CLUSTER_TILE_VIEWS))

define cluster_stage
	@mkdir -p $(CLUSTER_LAYOUT)/logs
	@start=$$(date +%s); \
	$(CLUSTER_LAYOUT_ENV) $(ROUTER_RUN) $< > $(CLUSTER_LAYOUT)/logs/$(1).log 2>&1 \
	  || { tail -20 $(CLUSTER_LAYOUT)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -hE "^(outline|strips|cell area|guide|M5 straps|ports face|wns|tns|Design area|clock|setup|hold|trunk|branch|ir drop|antenna|drc|scan chain|eco|abutted|channel register|port buffers|port inputs)" \
	  $(CLUSTER_LAYOUT)/logs/$(1).log || true
endef

$(CLUSTER_LAYOUT)/1_floorplan.odb: flow/cluster/1_floorplan.tcl $(CLUSTER_FLOW_COMMON) $(CLUSTER_NETLIST) $(CLUSTER_SDC) \
    $(CLUSTER_LAYOUT)/tile_views.sha256
	$(call cluster_stage,1_floorplan)

$(CLUSTER_LAYOUT)/2_power.odb: flow/cluster/2_power.tcl $(CLUSTER_LAYOUT)/1_floorplan.odb $(CLUSTER_FLOW_COMMON)
	$(call cluster_stage,2_power)

$(CLUSTER_LAYOUT)/3_place.odb: flow/cluster/3_place.tcl flow/cluster/spares.tcl flow/spare.tcl flow/spare_group.tcl \
    $(CLUSTER_LAYOUT)/2_power.odb $(CLUSTER_FLOW_COMMON)
	$(call cluster_stage,3_place)

$(CLUSTER_LAYOUT)/4_cts.odb: flow/cluster/4_cts.tcl $(CLUSTER_LAYOUT)/3_place.odb $(CLUSTER_FLOW_COMMON)
	$(call cluster_stage,4_cts)

$(CLUSTER_LAYOUT)/5_global_route.odb: flow/cluster/5_global_route.tcl $(CLUSTER_LAYOUT)/4_cts.odb $(CLUSTER_FLOW_COMMON)
	$(call cluster_stage,5_global_route)

$(CLUSTER_LAYOUT)/6_detail_route.odb: flow/cluster/6_detail_route.tcl $(CLUSTER_LAYOUT)/5_global_route.odb $(CLUSTER_FLOW_COMMON)
	$(call cluster_stage,6_detail_route)

$(CLUSTER_LAYOUT)/7_finish.odb: flow/cluster/7_finish.tcl $(CLUSTER_LAYOUT)/6_detail_route.odb $(CLUSTER_FLOW_COMMON)
	$(call cluster_stage,7_finish)

$(CLUSTER_LAYOUT)/8_eco.odb: flow/cluster/8_eco.tcl $(CLUSTER_LAYOUT)/7_finish.odb $(CLUSTER_FLOW_COMMON)
	$(call cluster_stage,8_eco)

# sixteen tiles merged into the cluster's own layout, by KLayout
$(CLUSTER_LAYOUT)/cst_cluster.gds: flow/gds.py $(CLUSTER_LAYOUT)/8_eco.odb $(TILE_GDS)
	$(PYTHON) flow/gds.py --top cst_cluster --block $(TILE_VIEWS)/cst_tile.lef $(TILE_GDS) \
	  $(CLUSTER_LAYOUT)/8_eco.def $@ > $(CLUSTER_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(CLUSTER_LAYOUT)/logs/gds.log; exit 1; }

# hand-off views, each timing view in a session of its own
CLUSTER_VIEWS = $(CLUSTER_LAYOUT)/views
CLUSTER_VIEW_CORNERS = SS TT FF

$(CLUSTER_VIEWS)/cst_cluster.lef: flow/cluster/views_abstract.tcl $(CLUSTER_LAYOUT)/8_eco.odb
	@mkdir -p $(CLUSTER_VIEWS)
	$(CLUSTER_LAYOUT_ENV) VIEWS_DIR=$(CLUSTER_VIEWS) $(ROUTER_RUN) $< > $(CLUSTER_LAYOUT)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(CLUSTER_LAYOUT)/logs/views_abstract.log; exit 1; }
	cp $(CLUSTER_LAYOUT)/8_eco.v $(CLUSTER_VIEWS)/cst_cluster.v
	cp $(CLUSTER_LAYOUT)/8_eco.spef $(CLUSTER_VIEWS)/cst_cluster.spef

# the settings are read by the views as by the stages, so that a changed setting rewrites the
# views also where the stages are taken as built (-o)
$(CLUSTER_VIEWS)/cst_cluster_%.lib: flow/cluster/views_liberty.tcl $(CLUSTER_LAYOUT)/8_eco.odb $(CLUSTER_FLOW_COMMON)
	@mkdir -p $(CLUSTER_VIEWS)
	$(CLUSTER_LAYOUT_ENV) VIEWS_DIR=$(CLUSTER_VIEWS) VIEW_CORNER=$* $(ROUTER_RUN) $< > $(CLUSTER_LAYOUT)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(CLUSTER_LAYOUT)/logs/views_$*.log; exit 1; }

cluster-views: $(CLUSTER_VIEWS)/cst_cluster.lef $(foreach corner,$(CLUSTER_VIEW_CORNERS),$(CLUSTER_VIEWS)/cst_cluster_$(corner).lib)

# feed points of the supply bumps for the static drop check
$(CLUSTER_LAYOUT)/bumps.toml: scripts/cluster_bumps.py $(CLUSTER_LAYOUT)/2_power.odb
	$(PYTHON) scripts/cluster_bumps.py $(CLUSTER_LAYOUT)/2_power.def > $@

$(CLUSTER_LAYOUT)/8_eco.png: flow/cluster/picture.tcl $(CLUSTER_LAYOUT)/8_eco.odb
	QT_QPA_PLATFORM=offscreen $(CLUSTER_LAYOUT_ENV) STAGE=8_eco $(OPENROAD) -exit $< > $(CLUSTER_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -20 $(CLUSTER_LAYOUT)/logs/picture.log; exit 1; }

cluster-floorplan: $(CLUSTER_LAYOUT)/1_floorplan.odb
cluster-power: $(CLUSTER_LAYOUT)/2_power.odb
cluster-place: $(CLUSTER_LAYOUT)/3_place.odb
cluster-cts: $(CLUSTER_LAYOUT)/4_cts.odb
cluster-global-route: $(CLUSTER_LAYOUT)/5_global_route.odb
cluster-route: $(CLUSTER_LAYOUT)/6_detail_route.odb
cluster-finish: $(CLUSTER_LAYOUT)/7_finish.odb
cluster-eco: $(CLUSTER_LAYOUT)/8_eco.odb
cluster-gds: $(CLUSTER_LAYOUT)/cst_cluster.gds
cluster-picture: $(CLUSTER_LAYOUT)/8_eco.png
cluster-bumps: $(CLUSTER_LAYOUT)/bumps.toml

# constraints and taps of the placed cluster
cluster-layout-ci: $(CLUSTER_LAYOUT)/3_place.odb
	signoff run signoff/cst_cluster.toml -j $(THREADS) --early $(CLUSTER_LAYOUT)/3_place.def --out $(CLUSTER_LAYOUT)/early
