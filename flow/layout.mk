THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
TILE_NETLIST ?= build/cst_tile/synth/cst_tile.v
TILE_SDC ?= constraints/cst_tile.sdc
TILE_LAYOUT = build/cst_tile
TILE_STAGES = 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_place
# a speed grade's settings, read over the release's
TILE_SETTINGS ?=
TILE_FLOW_COMMON = flow/common.tcl flow/tile/common.tcl flow/tile/settings.tcl $(TILE_SETTINGS)

# the recorded layout was built on 8 threads
TILE_LAYOUT_THREADS = 8
$(TILE_LAYOUT)/%: LAYOUT_THREADS = $(TILE_LAYOUT_THREADS)

TILE_LAYOUT_ENV = RESULTS_DIR=$(TILE_LAYOUT) REPORTS_DIR=$(TILE_LAYOUT)/reports \
    NETLIST=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC) THREADS=$(LAYOUT_THREADS) \
    $(if $(TILE_SETTINGS),GRADE_SETTINGS=$(TILE_SETTINGS))

.PHONY: tile-floorplan tile-power tile-scan tile-global-place tile-stitch tile-place tile-picture \
        tile-check-floorplan tile-layout-ci tile-cts tile-global-route tile-route tile-finish tile-eco tile-gds tile-views

# each stage reads the database of the one before and writes its own, with a DEF and a log
define tile_stage
	@mkdir -p $(TILE_LAYOUT)/logs
	@start=$$(date +%s); \
	$(TILE_LAYOUT_ENV) $(ROUTER_RUN) $< > $(TILE_LAYOUT)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TILE_LAYOUT)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -hE "^(outline|guide|spares|scan chain|wns|tns|Design area|clock|setup|hold|edge pins|antenna|drc|eco)" $(TILE_LAYOUT)/logs/$(1).log || true
endef

$(TILE_LAYOUT)/1_floorplan.odb: flow/tile/1_floorplan.tcl $(TILE_FLOW_COMMON) $(TILE_NETLIST) $(TILE_SDC)
	$(call tile_stage,1_floorplan)

$(TILE_LAYOUT)/2_power.odb: flow/tile/2_power.tcl $(TILE_LAYOUT)/1_floorplan.odb
	$(call tile_stage,2_power)

$(TILE_LAYOUT)/3_scan_swap.odb: flow/tile/3_scan_swap.tcl flow/scan.tcl $(TILE_LAYOUT)/2_power.odb
	$(call tile_stage,3_scan_swap)

$(TILE_LAYOUT)/4_global_place.odb: flow/tile/4_global_place.tcl $(TILE_LAYOUT)/3_scan_swap.odb
	$(call tile_stage,4_global_place)

$(TILE_LAYOUT)/5_scan_stitch.odb: flow/tile/5_scan_stitch.tcl flow/scan.tcl flow/tile/spares.tcl flow/spare.tcl flow/spare_group.tcl \
    $(TILE_LAYOUT)/4_global_place.odb
	$(call tile_stage,5_scan_stitch)

$(TILE_LAYOUT)/6_place.odb: flow/tile/6_detail_place.tcl $(TILE_LAYOUT)/5_scan_stitch.odb
	$(call tile_stage,6_place)

# the picture is drawn by OpenROAD from the DEF, since the router draws none
$(TILE_LAYOUT)/11_eco.png: flow/tile/picture.tcl $(TILE_LAYOUT)/11_eco.odb
	QT_QPA_PLATFORM=offscreen $(TILE_LAYOUT_ENV) STAGE=11_eco $(OPENROAD) -exit $< > $(TILE_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -20 $(TILE_LAYOUT)/logs/picture.log; exit 1; }

tile-floorplan: $(TILE_LAYOUT)/1_floorplan.odb
tile-power: $(TILE_LAYOUT)/2_power.odb
tile-scan: $(TILE_LAYOUT)/3_scan_swap.odb
tile-global-place: $(TILE_LAYOUT)/4_global_place.odb
tile-stitch: $(TILE_LAYOUT)/5_scan_stitch.odb
tile-place: $(TILE_LAYOUT)/6_place.odb
tile-picture: $(TILE_LAYOUT)/11_eco.png

$(TILE_LAYOUT)/7_cts.odb: flow/tile/7_cts.tcl $(TILE_LAYOUT)/6_place.odb $(TILE_FLOW_COMMON)
	$(call tile_stage,7_cts)

$(TILE_LAYOUT)/8_global_route.odb: flow/tile/8_global_route.tcl $(TILE_LAYOUT)/7_cts.odb $(TILE_FLOW_COMMON)
	$(call tile_stage,8_global_route)

$(TILE_LAYOUT)/9_detail_route.odb: flow/tile/9_detail_route.tcl $(TILE_LAYOUT)/8_global_route.odb $(TILE_FLOW_COMMON)
	$(call tile_stage,9_detail_route)

$(TILE_LAYOUT)/10_finish.odb: flow/tile/10_finish.tcl $(TILE_LAYOUT)/9_detail_route.odb $(TILE_FLOW_COMMON)
	$(call tile_stage,10_finish)

$(TILE_LAYOUT)/11_eco.odb: flow/tile/11_eco.tcl $(TILE_LAYOUT)/10_finish.odb $(TILE_FLOW_COMMON)
	$(call tile_stage,11_eco)

# the layout streamed with the kit's cells, by KLayout
$(TILE_LAYOUT)/cst_tile.gds: flow/gds.py $(TILE_LAYOUT)/11_eco.odb
	$(PYTHON) flow/gds.py --top cst_tile $(TILE_LAYOUT)/11_eco.def $@ > $(TILE_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(TILE_LAYOUT)/logs/gds.log; exit 1; }

# views for the cluster, each timing view in a session of its own
TILE_VIEWS = $(TILE_LAYOUT)/views
TILE_VIEW_CORNERS = SS TT FF

$(TILE_VIEWS)/cst_tile.lef: flow/tile/views_abstract.tcl $(TILE_LAYOUT)/11_eco.odb
	@mkdir -p $(TILE_VIEWS)
	$(TILE_LAYOUT_ENV) VIEWS_DIR=$(TILE_VIEWS) $(ROUTER_RUN) $< > $(TILE_LAYOUT)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(TILE_LAYOUT)/logs/views_abstract.log; exit 1; }
	cp $(TILE_LAYOUT)/11_eco.v $(TILE_VIEWS)/cst_tile.v
	cp $(TILE_LAYOUT)/11_eco.spef $(TILE_VIEWS)/cst_tile.spef

$(TILE_VIEWS)/cst_tile_%.lib: flow/tile/views_liberty.tcl $(TILE_LAYOUT)/11_eco.odb
	@mkdir -p $(TILE_VIEWS)
	$(TILE_LAYOUT_ENV) VIEWS_DIR=$(TILE_VIEWS) VIEW_CORNER=$* $(ROUTER_RUN) $< > $(TILE_LAYOUT)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TILE_LAYOUT)/logs/views_$*.log; exit 1; }

tile-cts: $(TILE_LAYOUT)/7_cts.odb
tile-global-route: $(TILE_LAYOUT)/8_global_route.odb
tile-route: $(TILE_LAYOUT)/9_detail_route.odb
tile-finish: $(TILE_LAYOUT)/10_finish.odb
tile-eco: $(TILE_LAYOUT)/11_eco.odb
tile-gds: $(TILE_LAYOUT)/cst_tile.gds
tile-views: $(TILE_VIEWS)/cst_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/cst_tile_$(corner).lib)

tile-check-floorplan: $(TILE_LAYOUT)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py $(TILE_LAYOUT)/6_place.def

tile-layout-ci: tile-check-floorplan
