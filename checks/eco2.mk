# release 1.4: ECO 2's layouts held to release 1.3's, from which they were made in metal only
ECO2_CHECKS = $(ECO2)/checks
ECO2_TILE_VIEWS ?= $(ECO2_TILE)/views
ECO2_CLUSTER_VIEWS ?= $(ECO2_CLUSTER)/views
ECO2_TILE_USED ?= $(ECO2_TILE)/used_spares.txt
ECO2_CLUSTER_USED ?= $(ECO2_CLUSTER)/used_spares.txt
ECO2_PROBE_DIR = $(ECO2_CHECKS)/probes

.PHONY: eco2-tile-check-floorplan eco2-cluster-check-floorplan eco2-tile-dont-touch eco2-cluster-dont-touch \
        eco2-spare-map-tile eco2-spare-map-cluster eco2-spare-probes eco2-pins-tile eco2-pins-cluster \
        eco2-chain-lengths eco2-compare-views eco2-port-latency eco2-register-latency eco2-clock-compare

# floorplan items that an ECO keeps, and the spare items with the ECO's used spares
# the layouts are only read, so that a level not yet built fails here and is not built
ECO2_TILE_CHECK = $(SPARE_TILE_CHECK) --eco $(SPARE_TILE)/6_place.def
ECO2_CLUSTER_CHECK = $(SPARE_CLUSTER_CHECK) --tile-lef $(ECO2_TILE_VIEWS)/cst_tile.lef --eco $(SPARE_CLUSTER)/3_place.def

eco2-tile-check-floorplan:
	$(ECO2_TILE_CHECK) --used $(ECO2_TILE_USED) $(ECO2_TILE)/11_eco.def

eco2-cluster-check-floorplan:
	$(ECO2_CLUSTER_CHECK) --used $(ECO2_CLUSTER_USED) $(ECO2_CLUSTER)/8_eco.def

# dont_touch with the used spares, which the change lifted it from
eco2-tile-dont-touch: SPARE_PROBE_DIR = $(ECO2_CHECKS)/spares
eco2-tile-dont-touch: export SPARE_USED = $(ECO2_TILE_USED)
eco2-tile-dont-touch:
	$(call spare_dont_touch,dont_touch_tile,$(ECO2_TILE)/11_eco.odb)

eco2-cluster-dont-touch: SPARE_PROBE_DIR = $(ECO2_CHECKS)/spares
eco2-cluster-dont-touch: export SPARE_USED = $(ECO2_CLUSTER_USED)
eco2-cluster-dont-touch:
	$(call spare_dont_touch,dont_touch_cluster,$(ECO2_CLUSTER)/8_eco.odb,$(ECO2_TILE_VIEWS)/cst_tile.lef)

# spare maps
# each spare keeps release 1.3's row of the map, its place included, only the used spares' pins
# may move to other nets, and the ECO's own map marks exactly the spares of its list
define eco2_map_compare
import csv, os, sys
release, eco, listing, marked_map = sys.argv[1:5]
missing = [path for path in sys.argv[1:5] if not os.path.isfile(path)]
if missing:
    print(f"SPARE FAIL map: missing {' '.join(missing)}")
    sys.exit(1)
used = {word for line in open(listing) if not line.strip().startswith("#") for word in line.split()}
rows = [{row[0]: row for row in list(csv.reader(open(path)))[1:]} for path in (release, eco)]
faults = [f"{name} is in one map only" for name in sorted(set(rows[0]) ^ set(rows[1]))]
moved = 0
for name in sorted(set(rows[0]) & set(rows[1])):
    old, new = rows[0][name], rows[1][name]
    if old[:7] != new[:7]:
        faults.append(f"{name}: {' '.join(old[1:7])} against {' '.join(new[1:7])}")
    elif old[7:] != new[7:]:
        moved += 1
        if name not in used:
            faults.append(f"{name} is not a used spare, and its pins moved from {old[7]} to {new[7]}")
for name in sorted(used - set(rows[1])):
    faults.append(f"{name} of {listing} is not in the map")
marked = list(csv.reader(open(marked_map)))
if not marked or marked[0][-1] != "used":
    faults.append(f"{marked_map} has no column used")
else:
    for row in marked[1:]:
        if row[:-1] != rows[1].get(row[0]):
            faults.append(f"{row[0]}: the row of {marked_map} differs from the layout's")
        elif (row[-1] == "yes") != (row[0] in used) or row[-1] not in ("yes", "no"):
            faults.append(f"{row[0]} is marked {row[-1]} in {marked_map}, against {listing}")
    if len(marked) - 1 != len(rows[1]):
        faults.append(f"{marked_map} holds {len(marked) - 1} spares, the layout {len(rows[1])}")
for fault in faults[:10]:
    print(f"FAIL: {fault}")
if faults:
    print(f"SPARE FAIL map: {len(faults)} faults in {eco} against {release}")
    sys.exit(1)
print(f"SPARE PASS map: {len(rows[1])} spares of {eco} in release 1.3's places, {moved} with pins moved, "
      f"{len(used)} used in {listing} and marked so in {marked_map}")
endef

eco2-spare-map-tile: export ECO2_MAP_COMPARE = $(value eco2_map_compare)
eco2-spare-map-tile:
	@mkdir -p $(ECO2_CHECKS)/spares
	$(PYTHON) scripts/spare_map.py --over flow/tile/settings_spare.tcl $(ECO2_TILE)/11_eco.def $(ECO2_CHECKS)/spares/spare_map_tile.csv
	$(PYTHON) -c "$$ECO2_MAP_COMPARE" $(ECO2_TILE_RELEASE_MAP) $(ECO2_CHECKS)/spares/spare_map_tile.csv $(ECO2_TILE_USED) \
	    $(ECO2_TILE)/spare_map.csv

eco2-spare-map-cluster: export ECO2_MAP_COMPARE = $(value eco2_map_compare)
eco2-spare-map-cluster:
	@mkdir -p $(ECO2_CHECKS)/spares
	$(PYTHON) scripts/spare_map.py --level cluster --over flow/cluster/settings_spare.tcl \
	    $(ECO2_CLUSTER)/8_eco.def $(ECO2_CHECKS)/spares/spare_map_cluster.csv
	$(PYTHON) -c "$$ECO2_MAP_COMPARE" $(ECO2_CLUSTER_RELEASE_MAP) $(ECO2_CHECKS)/spares/spare_map_cluster.csv \
	    $(ECO2_CLUSTER_USED) $(ECO2_CLUSTER)/spare_map.csv

# bad inputs
# a used spare left out of the list must fail both checks on the ECO layout, and a list that
# names a spare that release 1.3 leaves unused must fail them on release 1.3's layout. Where a
# level's list names no spare, a copy of its ECO layout takes one into use, so that the first
# probe still has a used spare to leave out
ECO2_PROBE_TILE_SPARE ?= spare_g05_buf
ECO2_PROBE_CLUSTER_SPARE ?= spare_c05_buf

# name, text that a failure line must hold, command
define eco2_probe
{ ( $(3) ) > $(ECO2_PROBE_DIR)/$(1).out 2>&1; status=$$?; \
  if [ $$status -eq 1 ] && grep '^FAIL' $(ECO2_PROBE_DIR)/$(1).out | grep -q -F -e "$(2)"; then \
    echo "probe $(1): failed as expected, $$(grep '^FAIL' $(ECO2_PROBE_DIR)/$(1).out | grep -m1 -F -e "$(2)")"; \
  else \
    echo "PROBE MISSED $(1): exit $$status, expected exit 1 with '$(2)'"; tail -5 $(ECO2_PROBE_DIR)/$(1).out; \
    missed=1; \
  fi; }
endef

# level, its used list, ECO DEF and database, its probe spare, block LEF, floorplan check
# the copy with a spare in use must pass both checks with its own list before it serves
define eco2_level_probes
listing=$(2); def=$(3); db=$(4); \
leftout=$$(grep -v -h -e '^[[:space:]]*#' -e '^[[:space:]]*$$' $(2) 2>/dev/null | awk 'NR == 1 {print $$1}'); \
if [ -z "$$leftout" ]; then \
  leftout=$(5); def=$(ECO2_PROBE_DIR)/$(1)_in_use.def; db=$(ECO2_PROBE_DIR)/$(1)_in_use.odb; \
  listing=$(ECO2_PROBE_DIR)/$(1)_in_use.txt; \
  echo "probe $(1): $(2) names no spare, so a copy of the layout takes $(5) into use"; \
  flop=$$($(PYTHON) tests/cases/eco2_spare_in_use.py $(3) $$def $$listing $(5) 2> $(ECO2_PROBE_DIR)/$(1)_in_use.log) && \
  SPARE_DB=$(4) SPARE_COPY=$$db SPARE_NAME=$(5) SPARE_FLOP="$$flop" $(if $(6),SPARE_BLOCK_LEF=$(6)) \
    $(ROUTER_RUN) tests/cases/eco2_spare_in_use.tcl >> $(ECO2_PROBE_DIR)/$(1)_in_use.log 2>&1 && \
  $(7) --used $$listing $$def > $(ECO2_PROBE_DIR)/$(1)_in_use_floorplan.out 2>&1 && \
  SPARE_DB=$$db SPARE_USED=$$listing $(if $(6),SPARE_BLOCK_LEF=$(6)) $(ROUTER_RUN) checks/spare_dont_touch.tcl \
    > $(ECO2_PROBE_DIR)/$(1)_in_use_dont_touch.out 2>&1 \
  || { tail -5 $(ECO2_PROBE_DIR)/$(1)_in_use*; echo "PROBE MISSED $(1)_in_use: the copy was not written or did not pass"; missed=1; }; \
fi; \
grep -v -x -F -e "$$leftout" $$listing > $(ECO2_PROBE_DIR)/$(1)_left_out.txt; \
$(call eco2_probe,$(1)_floorplan_left_out,$$leftout,$(7) --used $(ECO2_PROBE_DIR)/$(1)_left_out.txt $$def); \
$(call eco2_probe,$(1)_dont_touch_left_out,$$leftout,SPARE_DB=$$db SPARE_USED=$(ECO2_PROBE_DIR)/$(1)_left_out.txt \
    $(if $(6),SPARE_BLOCK_LEF=$(6)) $(ROUTER_RUN) checks/spare_dont_touch.tcl); \
printf '# a spare that release 1.3 leaves unused\n%s\n' $(5) > $(ECO2_PROBE_DIR)/$(1)_unused.txt
endef

eco2-spare-probes:
	@rm -rf $(ECO2_PROBE_DIR)
	@mkdir -p $(ECO2_PROBE_DIR)
	@missed=0; \
	$(call eco2_level_probes,tile,$(ECO2_TILE_USED),$(ECO2_TILE)/11_eco.def,$(ECO2_TILE)/11_eco.odb,$(ECO2_PROBE_TILE_SPARE),,$(ECO2_TILE_CHECK)); \
	$(call eco2_probe,tile_floorplan_unused,$(ECO2_PROBE_TILE_SPARE) Y drives nothing,$(SPARE_TILE_CHECK) --eco \
	    $(SPARE_TILE)/6_place.def --used $(ECO2_PROBE_DIR)/tile_unused.txt $(SPARE_TILE)/11_eco.def); \
	$(call eco2_probe,tile_dont_touch_unused,$(ECO2_PROBE_TILE_SPARE) drives nothing,SPARE_DB=$(SPARE_TILE)/11_eco.odb \
	    SPARE_USED=$(ECO2_PROBE_DIR)/tile_unused.txt $(ROUTER_RUN) checks/spare_dont_touch.tcl); \
	$(call eco2_level_probes,cluster,$(ECO2_CLUSTER_USED),$(ECO2_CLUSTER)/8_eco.def,$(ECO2_CLUSTER)/8_eco.odb,$(ECO2_PROBE_CLUSTER_SPARE),$(ECO2_TILE_VIEWS)/cst_tile.lef,$(ECO2_CLUSTER_CHECK)); \
	$(call eco2_probe,cluster_floorplan_unused,$(ECO2_PROBE_CLUSTER_SPARE) Y drives nothing,$(SPARE_CLUSTER_CHECK) \
	    --tile-lef $(SPARE_TILE_LEF) --eco $(SPARE_CLUSTER)/3_place.def --used $(ECO2_PROBE_DIR)/cluster_unused.txt \
	    $(SPARE_CLUSTER)/8_eco.def); \
	$(call eco2_probe,cluster_dont_touch_unused,$(ECO2_PROBE_CLUSTER_SPARE) drives nothing,SPARE_DB=$(SPARE_CLUSTER)/8_eco.odb \
	    SPARE_USED=$(ECO2_PROBE_DIR)/cluster_unused.txt SPARE_BLOCK_LEF=$(SPARE_TILE_LEF) $(ROUTER_RUN) checks/spare_dont_touch.tcl); \
	if [ $$missed -ne 0 ]; then echo "ECO 2 spare probes: some were missed"; exit 1; fi; \
	echo "ECO 2 spare probes: both checks failed on a used spare left out of the list and on an unused spare listed"

# pins and outline
eco2-pins-tile:
	$(COMPARE_PINS) $(SPARE_TILE_VIEWS)/cst_tile.lef $(ECO2_TILE_VIEWS)/cst_tile.lef

eco2-pins-cluster:
	$(COMPARE_PINS) $(SPARE_CLUSTER_VIEWS)/cst_cluster.lef $(ECO2_CLUSTER_VIEWS)/cst_cluster.lef

# chain lengths and polarity, as the scan shift checks trace them, against release 1.3's
ECO2_TILE_CHAINS = $(PYTHON) checks/scan_chains.py --chains 4
ECO2_CLUSTER_CHAINS = $(PYTHON) checks/scan_chains.py --chains 10 --ports scan_in scan_out \
    $(foreach pattern,$(SCAN_CLUSTER_UNCHAINED) spare_*_rsta spare_*_rstb,--unchained '$(pattern)')

eco2-chain-lengths:
	@mkdir -p $(ECO2_CHECKS)/chains
	@$(ECO2_TILE_CHAINS) $(SPARE_TILE)/11_eco.v > $(ECO2_CHECKS)/chains/tile_release.txt && \
	$(ECO2_TILE_CHAINS) $(ECO2_TILE)/11_eco.v > $(ECO2_CHECKS)/chains/tile_eco.txt && \
	$(ECO2_CLUSTER_CHAINS) $(SPARE_CLUSTER)/8_eco.v $(SPARE_TILE_VIEWS)/cst_tile.v > $(ECO2_CHECKS)/chains/cluster_release.txt && \
	$(ECO2_CLUSTER_CHAINS) $(ECO2_CLUSTER)/8_eco.v $(ECO2_TILE_VIEWS)/cst_tile.v > $(ECO2_CHECKS)/chains/cluster_eco.txt \
	  || { tail -3 $(ECO2_CHECKS)/chains/*.txt; echo "CHAINS FAIL: a netlist's chains were not traced"; exit 1; }
	@failed=0; \
	for level in tile cluster; do \
	  count=$$(grep -c '^chain ' $(ECO2_CHECKS)/chains/$${level}_release.txt); \
	  if [ $$count -eq 0 ]; then echo "CHAINS FAIL $$level: no chain in release 1.3's trace"; failed=1; \
	  elif diff $(ECO2_CHECKS)/chains/$${level}_release.txt $(ECO2_CHECKS)/chains/$${level}_eco.txt; then \
	    echo "CHAINS PASS $$level: $$count chains of release 1.3's lengths and polarity"; \
	  else echo "CHAINS FAIL $$level: the chains differ from release 1.3's (< release 1.3, > ECO 2)"; failed=1; fi; \
	done; \
	exit $$failed

# views against release 1.3's
# an arc of a pin listed here may move by more than the bound, since its paths pass the changed
# logic; every other difference fails, and so does a run whose differences are not all printed
ECO2_VIEW_CHANGES ?=
eco2_space := $(subst -, ,-)
ECO2_VIEW_PATTERN = $(subst $(eco2_space),|,$(subst [,\[,$(subst ],\],$(strip $(or $(ECO2_VIEW_CHANGES),-)))))

eco2-compare-views:
	@mkdir -p $(ECO2_CHECKS)/views
	@$(PYTHON) checks/eco_views.py --time-bound $(COMPARE_TIME_BOUND) --cap-bound $(COMPARE_CAP_BOUND) \
	    $(SPARE_TILE_VIEWS) $(ECO2_TILE_VIEWS) > $(ECO2_CHECKS)/views/compare.out 2>&1; status=$$?; \
	cat $(ECO2_CHECKS)/views/compare.out; \
	grep '^FAIL: ' $(ECO2_CHECKS)/views/compare.out > $(ECO2_CHECKS)/views/differences.txt; \
	others=$$(grep -v -E '^FAIL: (SS|TT|FF): ($(ECO2_VIEW_PATTERN)) from .* differs by ' \
	    $(ECO2_CHECKS)/views/differences.txt | wc -l); \
	if [ $$status -eq 0 ]; then exit 0; \
	elif grep -q -e '^VIEWS FAIL: [^0-9]' -e '^\.\.\. and' $(ECO2_CHECKS)/views/compare.out; then \
	  echo "VIEWS FAIL: the comparison did not run to the end or printed only some differences"; exit 1; \
	elif [ $$others -gt 0 ]; then \
	  echo "VIEWS FAIL: $$others differences on arcs of pins that ECO 2 does not change"; exit 1; \
	else \
	  echo "VIEWS PASS: every difference over the bound is on an arc of $(ECO2_VIEW_CHANGES), which ECO 2 changes"; \
	fi

# port registers' clock latency against release 1.3's
eco2-port-latency:
	$(MAKE) --no-print-directory eco-port-latency COMPARE_RELEASE=$(SPARE_TILE) COMPARE_ECO=$(ECO2_TILE) \
	    COMPARE_DIR=$(ECO2_CHECKS)/compare

# every register's clock latency against release 1.3's, at each level alone: the tile's
# registers, and the cluster's own with the clock pins of its tiles, each timed on its view
define eco2_register_latency_script
set level $::env(LATENCY_LEVEL)
set corner $::env(LATENCY_CORNER)
set out_dir $::env(LATENCY_DIR)
set run $::env(LATENCY_RUN)
set marker LATENCY
source checks/timing_common.tcl

set netlist $::env(LATENCY_NETLIST)
set spef $::env(LATENCY_SPEF)
set sdc_file $::env(LATENCY_SDC)
set macros [expr {$level eq "cst_cluster" ? [list $::env(LATENCY_TILE_VIEWS)/cst_tile_$corner.lib] : {}}]
check_inputs [list $netlist $spef $sdc_file {*}$macros]

read_cell_libraries [list $netlist] $corner
foreach macro $macros { read_liberty $macro }
read_verilog $netlist
if {![link_design -no_black_boxes $level] || ![sta::network_is_linked]} { fail "$level did not link" }
read_spef $spef
check_annotation
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SDC_DRIVERS 0
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
if {$status} { fail "$sdc_file: $message" }
if {[regexp -line {^(Warning|Error).*$} $text line]} { fail "$sdc_file: $line" }

set pins [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]]
if {$level eq "cst_cluster"} {
  foreach tile $tiles {
    set pin [get_pins -quiet $tile/clk]
    if {[llength $pin] != 1} { fail "no clock pin $tile/clk" }
    lappend pins $pin
  }
}
if {[llength $pins] == 0} { fail "no register in $netlist" }

set arrivals {}
foreach pin $pins {
  set times {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) > 1e6} { fail "no clock arrival at [get_full_name $pin]" }
    lappend times [format %.3f $time]
  }
  dict set arrivals [get_full_name $pin] $times
}
set table [open $out_dir/$run.txt w]
puts $table "# clock pin, early and late arrival of the rising and the falling clock (ps), from $netlist at $corner"
dict for {pin times} $arrivals { puts $table [list $pin {*}$times] }
close $table
say "$run: [dict size $arrivals] clock pins"

if {[info exists ::env(LATENCY_REFERENCE)]} {
  set channel [open $::env(LATENCY_REFERENCE)]
  set reference {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} { continue }
    if {[llength $line] != 5} { fail "$::env(LATENCY_REFERENCE): cannot read '$line'" }
    dict set reference [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  set misses {}
  set worst {0.0 "no pin"}
  dict for {pin times} $reference {
    if {![dict exists $arrivals $pin]} { lappend misses "$pin of release 1.3 is not here"; continue }
    foreach old $times new [dict get $arrivals $pin] edge {early_rise late_rise early_fall late_fall} {
      set change [expr {$new - $old}]
      if {abs($change) > [lindex $worst 0]} { set worst [list [expr {abs($change)}] "$pin $edge, $old to $new ps"] }
      if {abs($change) > $::env(LATENCY_BOUND)} { lappend misses [format "%s %s moved by %+.3f ps" $pin $edge $change] }
    }
  }
  dict for {pin times} $arrivals {
    if {![dict exists $reference $pin]} { lappend misses "$pin is not a clock pin of release 1.3" }
  }
  if {[lindex $worst 0] > 0} {
    say [format "%s: largest change %.3f ps at %s" $run {*}$worst]
  } else {
    say "$run: every clock arrival equal to release 1.3's"
  }
  foreach miss [lrange $misses 0 9] { say "  $miss" }
  if {[llength $misses] > 0} { fail "[llength $misses] misses over $::env(LATENCY_BOUND) ps" }
  say "LATENCY PASS $run: [dict size $arrivals] clock pins within $::env(LATENCY_BOUND) ps of release 1.3's"
}
endef

# level, netlist, parasitics, constraints, tile views, run name, reference table
define eco2_latency_session
{ env LATENCY_LEVEL=$(1) LATENCY_CORNER=$$corner LATENCY_NETLIST=$(2) LATENCY_SPEF=$(3) LATENCY_SDC=$(4) \
    LATENCY_TILE_VIEWS=$(5) LATENCY_DIR=$(ECO2_CHECKS)/latency LATENCY_RUN=$(6)_$$corner LATENCY_BOUND=$(COMPARE_TIME_BOUND) \
    $(if $(7),LATENCY_REFERENCE=$(ECO2_CHECKS)/latency/$(7)_$$corner.txt) \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit $(ECO2_CHECKS)/latency/registers.tcl \
  > $(ECO2_CHECKS)/latency/$(6)_$$corner.log 2>&1; status=$$?; \
cat $(ECO2_CHECKS)/latency/$(6)_$$corner.rpt 2>/dev/null; \
if [ $$status -ne 0 ] && ! grep -qs '^LATENCY FAIL' $(ECO2_CHECKS)/latency/$(6)_$$corner.rpt; then \
  tail -20 $(ECO2_CHECKS)/latency/$(6)_$$corner.log; echo "LATENCY FAIL $(6)_$$corner: the timer stopped"; fi; \
[ $$status -eq 0 ]; }
endef

eco2-register-latency: export ECO2_LATENCY_SCRIPT = $(value eco2_register_latency_script)
eco2-register-latency:
	@mkdir -p $(ECO2_CHECKS)/latency
	@printf '%s\n' "$$ECO2_LATENCY_SCRIPT" > $(ECO2_CHECKS)/latency/registers.tcl
	@failed=0; \
	for corner in SS FF; do \
	  { $(call eco2_latency_session,cst_tile,$(SPARE_TILE)/11_eco.v,$(SPARE_TILE)/11_eco.spef,$(TILE_SDC),,tile_release) && \
	    $(call eco2_latency_session,cst_tile,$(ECO2_TILE)/11_eco.v,$(ECO2_TILE)/11_eco.spef,$(TILE_SDC),,tile_eco,tile_release); } \
	  || failed=1; \
	  { $(call eco2_latency_session,cst_cluster,$(SPARE_CLUSTER)/8_eco.v,$(SPARE_CLUSTER)/8_eco.spef,$(CLUSTER_SDC),$(SPARE_TILE_VIEWS),cluster_release) && \
	    $(call eco2_latency_session,cst_cluster,$(ECO2_CLUSTER)/8_eco.v,$(ECO2_CLUSTER)/8_eco.spef,$(CLUSTER_SDC),$(ECO2_TILE_VIEWS),cluster_eco,cluster_release); } \
	  || failed=1; \
	done; \
	exit $$failed

# clock figures, every register of each level and the tiles' registers in the cluster, against
# release 1.3's own checks: the same counts, and each least, mean and latest arrival and each skew
# within the bound
eco2-clock-compare:
	@failed=0; \
	for run in tile_slow tile_fast cluster_slow cluster_fast; do \
	  release=$(SPARE_CHECKS)/clock_figures/$$run.rpt; eco=$(ECO2_CHECKS)/clock_figures/$$run.rpt; \
	  if ! grep -qs '^CLOCK PASS' $$release || ! grep -qs '^CLOCK PASS' $$eco; then \
	    echo "CLOCK FAIL $$run: no passing report in $$release and $$eco"; failed=1; continue; fi; \
	  awk -v run=$$run -v bound=$(COMPARE_TIME_BOUND) ' \
	    FNR == 1 { file++ } \
	    $$2 ~ /^(SS|FF)$$/ && NF == 7 { rows[file, $$1] = $$0; if (file == 1) groups[++count] = $$1 } \
	    END { \
	      if (count == 0) { print "CLOCK FAIL " run ": no figures in release 1.3'"'"'s report"; exit 1 } \
	      worst = 0; misses = 0; names[4] = "least"; names[5] = "mean"; names[6] = "latest"; names[7] = "skew"; \
	      for (k = 1; k <= count; k++) { \
	        group = groups[k]; \
	        if (!((2, group) in rows)) { print "  " group ": not in the ECO'"'"'s report"; misses++; continue } \
	        split(rows[1, group], old); split(rows[2, group], new); \
	        if (old[3] != new[3]) { print "  " group ": " old[3] " registers against " new[3]; misses++ } \
	        for (f = 4; f <= 7; f++) { \
	          change = new[f] - old[f]; if (change < 0) change = -change; \
	          if (change > worst) worst = change; \
	          if (change > bound) { print "  " group " " names[f] ": " old[f] " to " new[f] " ps"; misses++ } \
	        } \
	      } \
	      if (misses) { print "CLOCK FAIL " run ": " misses " figures differ from release 1.3'"'"'s"; exit 1 } \
	      printf "CLOCK PASS %s: %d groups, largest change %.1f ps, within %g ps of release 1.3'"'"'s\n", \
	        run, count, worst, bound }' $$release $$eco || failed=1; \
	done; \
	exit $$failed

# masks
# each level's GDS is compared with release 1.3's cell by cell, shapes by layer and instances by
# the layers of their cells, and a layer found to differ is then compared on its merged shapes,
# so the cluster's list holds its tiles' changes too. A metal-only change may differ on M1 to M4
# and V0 to V3 alone
ECO2_LAYER_MAP = $(ASAP7_DIR)/KLayout/asap7.lyp

define eco2_masks_script
import collections, re, sys
import klayout.db as db
level, release, eco, layer_map, out = sys.argv[1:6]
names = {}
for number, name in re.findall(r"<name>(\d+)\s*/\s*\d+\s+(\S+)", open(layer_map).read()):
    names.setdefault(int(number), name)
layouts = []
for path in (release, eco):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
changed = set()
current = {}

def layer_name(info):
    return names.get(info.layer, f"{info.layer}/{info.datatype}")

def cell_layers(layout, index):
    for layer in layout.layer_indexes():
        if not layout.cell(index).bbox_per_layer(layer).empty():
            changed.add(layer_name(layout.get_info(layer)))

def begin_layer(info, index_a, index_b):
    current["layer"] = layer_name(info)

def shapes():
    changed.add(current["layer"])

diff = db.LayoutDiff()
diff.on_begin_layer = begin_layer
for kind in ("polygon", "path", "box", "edge", "text"):
    setattr(diff, f"on_begin_{kind}_differences", shapes)
diff.on_layer_in_a_only = lambda info: changed.add(layer_name(info))
diff.on_layer_in_b_only = lambda info: changed.add(layer_name(info))
diff.compare(layouts[0], layouts[1], db.LayoutDiff.SmartCellMapping)

cells = [{layout.cell(k).name: k for k in range(layout.cells())} for layout in layouts]
for side in (0, 1):
    for name in set(cells[side]) - set(cells[1 - side]):
        cell_layers(layouts[side], cells[side][name])
for name in set(cells[0]) & set(cells[1]):
    placed = [collections.Counter((layout.cell(i.cell_index).name, str(i.cell_inst))
                                  for i in layout.cell(found[name]).each_inst())
              for layout, found in zip(layouts, cells)]
    for child, _ in (placed[0] - placed[1]) + (placed[1] - placed[0]):
        for side in (0, 1):
            if child in cells[side]:
                cell_layers(layouts[side], cells[side][child])

# a layer that the cell comparison flags is confirmed on its merged shapes, since a via placed on
# an unchanged wire leaves that wire's layer as it was
numbers = {}
for side, layout in enumerate(layouts):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers.setdefault(layer_name(info), set()).add((info.layer, info.datatype))
for name in sorted(changed):
    store = db.DeepShapeStore()
    equal = True
    for number, datatype in sorted(numbers.get(name, ())):
        regions = [db.Region(layout.top_cell().begin_shapes_rec(layout.layer(number, datatype)), store)
                   for layout in layouts]
        equal = equal and (regions[0] ^ regions[1]).is_empty()
    if equal:
        changed.discard(name)

metal = [f"M{k}" for k in range(1, 5)] + [f"V{k}" for k in range(0, 4)]
differ = [layer for layer in metal if layer in changed]
others = sorted(changed - set(metal))
print(f"{level}: of M1 to M4 and V0 to V3, {' '.join(differ) or 'none'} differ from release 1.3's, "
      f"{' '.join(layer for layer in metal if layer not in differ) or 'none'} are equal")
if others:
    print(f"MASKS FAIL {level}: {' '.join(others)} differ, which a metal-only change keeps")
    sys.exit(1)
with open(out, "w") as listing:
    listing.write(f"# {level}: {eco} against {release}, layers that differ\n")
    listing.write(f"{level}\t{' '.join(differ) or 'none'}\n")
print(f"MASKS PASS {level}: the base layers and every layer above M4 and V3 are equal to release 1.3's")
endef

.PHONY: eco2-masks
eco2-masks: export ECO2_MASKS_SCRIPT = $(value eco2_masks_script)
eco2-masks:
	@rm -rf $(ECO2_CHECKS)/masks
	@mkdir -p $(ECO2_CHECKS)/masks
	@failed=0; \
	$(PYTHON) -c "$$ECO2_MASKS_SCRIPT" cst_tile $(SPARE_TILE)/cst_tile.gds $(ECO2_TILE)/cst_tile.gds $(ECO2_LAYER_MAP) \
	    $(ECO2_CHECKS)/masks/cst_tile.txt || failed=1; \
	$(PYTHON) -c "$$ECO2_MASKS_SCRIPT" cst_cluster $(SPARE_CLUSTER)/cst_cluster.gds $(ECO2_CLUSTER)/cst_cluster.gds \
	    $(ECO2_LAYER_MAP) $(ECO2_CHECKS)/masks/cst_cluster.txt || failed=1; \
	exit $$failed
