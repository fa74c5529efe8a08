# Guadalope-VTX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
STAGE_TIMEOUT ?= 4h

.PHONY: all ci FORCE
all: tile-place
ci: tile-ci
FORCE:

# Content stamps. A stamp holds a file's checksum and is rewritten only when the checksum changes, so a
# stage reruns when the content of an input changes, not when its time does.
TILE := build/vtx_tile
STAMPS := $(TILE)/stamps
stamped = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@sum=$$(md5sum < $< | cut -d' ' -f1); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

# One log per stage; a failing stage prints its tail. The third argument sets variables for the run.
define run_openroad
	@mkdir -p $(TILE)/logs
	@echo "openroad $(1)"
	@start=$$(date +%s); \
	$(3) timeout $(STAGE_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(TILE)/logs/$(2).log 2>&1 \
	  || { grep -v "STA-1111\|STA-1212" $(TILE)/logs/$(2).log | tail -40; echo "$(2) failed, log $(TILE)/logs/$(2).log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(TILE)/logs/times.txt
endef

# ---------------------------------------------------------------------------------------------------------
# vtx_tile

TILE_RTL := rtl/vtx_pkg.sv rtl/common/vtx_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_COMMON := flow/tile/settings.tcl flow/common/platform.tcl
TILE_TIMING := flow/tile/constraints.tcl constraints/vtx_tile.func.sdc

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-gplace tile-place tile-check tile-early tile-ci
.PHONY: tile-cts tile-route tile-views tile-clean
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pins: $(TILE)/3_pins.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-gplace: $(TILE)/5_gplace.odb
tile-place: $(TILE)/6_place.odb
tile-cts: $(TILE)/7_cts.odb
tile-route: $(TILE)/9_route.odb
tile-views: $(TILE)/views/vtx_tile.gds $(TILE)/views/vtx_tile.lef $(TILE)/views/vtx_tile_slow.lib $(TILE)/views/vtx_tile_typical.lib $(TILE)/views/vtx_tile_fast.lib \
  $(foreach corner,slow typical fast,$(TILE)/views/vtx_tile_$(corner)_min.lib)

# The file list is a stamp too, so adding or removing an RTL file reruns synthesis.
$(TILE)/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@echo $(TILE_RTL) | tr ' ' '\n' | cmp -s - $@ || echo $(TILE_RTL) | tr ' ' '\n' > $@

$(TILE)/1_synth.v: $(call stamped,$(TILE_RTL) flow/tile/synth.tcl flow/tile/abc.script flow/common/map_cells.tcl) $(TILE)/rtl_files.txt
	@mkdir -p $(TILE)/logs
	@echo "yosys flow/tile/synth.tcl"
	@start=$$(date +%s); \
	timeout $(STAGE_TIMEOUT) $(YOSYS) -c flow/tile/synth.tcl > $(TILE)/logs/1_synth.log 2>&1 \
	  || { grep -E "ERROR|error:" $(TILE)/logs/1_synth.log | head -20; echo "synthesis failed, log $(TILE)/logs/1_synth.log"; exit 1; }; \
	echo "1_synth: $$(( $$(date +%s) - start )) s" | tee -a $(TILE)/logs/times.txt
	@grep -E "Chip area|cells$$|sequential" $(TILE)/reports/synth_stat.txt | tail -4

$(TILE)/2_floorplan.odb: $(call stamped,$(TILE)/1_synth.v flow/tile/floorplan.tcl flow/common/scan_swap.tcl $(TILE_COMMON))
	$(call run_openroad,flow/tile/floorplan.tcl,2_floorplan)

$(TILE)/3_pins.odb: $(call stamped,$(TILE)/2_floorplan.odb flow/tile/pins.tcl $(TILE_COMMON))
	$(call run_openroad,flow/tile/pins.tcl,3_pins)

$(TILE)/4_pdn.odb: $(call stamped,$(TILE)/3_pins.odb flow/tile/pdn.tcl $(TILE_COMMON))
	$(call run_openroad,flow/tile/pdn.tcl,4_pdn)

$(TILE)/5_gplace.odb: $(call stamped,$(TILE)/4_pdn.odb flow/tile/global_place.tcl flow/common/scan_stitch.tcl $(TILE_COMMON) $(TILE_TIMING))
	$(call run_openroad,flow/tile/global_place.tcl,5_gplace)

$(TILE)/6_place.odb: $(call stamped,$(TILE)/5_gplace.odb flow/tile/detail_place.tcl $(TILE_COMMON) $(TILE_TIMING))
	$(call run_openroad,flow/tile/detail_place.tcl,6_place)
	@grep -E "^worst slack|^tns|^Design area" $(TILE)/reports/place_timing.txt

$(TILE)/7_cts.odb: $(call stamped,$(TILE)/6_place.odb flow/tile/cts.tcl $(TILE_COMMON) $(TILE_TIMING))
	$(call run_openroad,flow/tile/cts.tcl,7_cts)

$(TILE)/8_groute.odb: $(call stamped,$(TILE)/7_cts.odb flow/tile/global_route.tcl $(TILE_COMMON) $(TILE_TIMING))
	$(call run_openroad,flow/tile/global_route.tcl,8_groute)

$(TILE)/9_route.odb: $(call stamped,$(TILE)/8_groute.odb flow/tile/detail_route.tcl $(TILE_COMMON))
	$(call run_openroad,flow/tile/detail_route.tcl,9_route)

# hand-off views
$(TILE)/views/vtx_tile.spef: $(call stamped,$(TILE)/9_1_eco.odb flow/tile/final.tcl flow/common/extraction.tcl $(TILE_COMMON) $(TILE_TIMING))
	$(call run_openroad,flow/tile/final.tcl,10_final)

$(TILE)/views/vtx_tile.def: $(TILE)/views/vtx_tile.spef

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
$(TILE)/views/vtx_tile.gds: $(call stamped,$(TILE)/views/vtx_tile.def flow/common/def2gds.py)
	@mkdir -p $(TILE)/logs
	klayout -zz -rd def_file=$(TILE)/views/vtx_tile.def -rd gds=$@ -rd top=vtx_tile \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)" \
	  -rd cells="$(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -r flow/common/def2gds.py > $(TILE)/logs/11_gds.log 2>&1 || { tail -20 $(TILE)/logs/11_gds.log; exit 1; }

$(TILE)/views/vtx_tile.lef: $(call stamped,$(TILE)/9_1_eco.odb flow/tile/abstract.tcl flow/common/timing_view.tcl $(TILE_COMMON))
	$(call run_openroad,flow/tile/abstract.tcl,12_abstract)

$(TILE)/views/vtx_tile_%.lib: $(call stamped,$(TILE)/9_1_eco.odb $(TILE)/views/vtx_tile.spef flow/tile/liberty.tcl flow/common/timing_view.tcl $(TILE_COMMON) constraints/vtx_tile.func.sdc)
	$(call run_openroad,flow/tile/liberty.tcl,13_liberty_$*,TILE_CORNER=$*)

# the view for hold of each corner, written by the same session
$(foreach corner,slow typical fast,$(TILE)/views/vtx_tile_$(corner)_min.lib): $(TILE)/views/vtx_tile_%_min.lib: $(TILE)/views/vtx_tile_%.lib ;

# floorplan, scan and constraint targets on the globally placed tile
TILE_CHECKS := flow/checks/tile_targets.tcl flow/checks/tile_constraints.tcl
$(TILE)/reports/targets.txt: $(call stamped,$(TILE)/5_gplace.odb $(TILE_CHECKS) $(TILE_COMMON) $(TILE_TIMING) constraints/vtx_tile.shift.sdc)
	@mkdir -p $(@D)
	@status=0; : > $@.log; \
	for run in "targets flow/checks/tile_targets.tcl" "func flow/checks/tile_constraints.tcl" "shift flow/checks/tile_constraints.tcl"; do \
	  set -- $$run; \
	  TILE_MODE=$$1 timeout 20m $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $$2 > $@.$$1 2>&1 \
	    || { status=1; grep -q "^tile" $@.$$1 || { tail -5 $@.$$1; echo "FAIL $$1: the check did not finish"; }; }; \
	  grep -E "^(FAIL|ok|tile|     )" $@.$$1 | tee -a $@.log; \
	done; \
	[ $$status = 0 ] && mv $@.log $@

tile-check: $(TILE)/reports/targets.txt

# constraints and taps by the sign-off command, before routing
tile-early: $(TILE)/5_gplace.odb
	@test -f signoff/vtx_tile.toml || { echo "signoff/vtx_tile.toml is missing"; exit 1; }
	$(SIGNOFF) run signoff/vtx_tile.toml --early $(TILE)/5_gplace.odb

tile-ci: tile-check tile-early

tile-clean:
	rm -rf $(TILE)

include flow/top.mk
include tests/formal/formal.mk
include tests/formal/equivalence/equivalence.mk
include tests/formal/equivalence/strip.mk
include flow/power_breakdown/power_breakdown.mk

# own checks
OWN := build/own_checks
OWN_TILE_DB ?= $(TILE)/9_1_eco.odb
OWN_TOP_DB ?= $(TOP)/6_final.odb
# netlists named after their database, so that a change of database writes a new one
OWN_TILE_V = $(OWN)/vtx_tile_$(notdir $(basename $(OWN_TILE_DB))).v
OWN_TOP_V = $(OWN)/vtx_top_$(notdir $(basename $(OWN_TOP_DB))).v
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: own-checks own-reset-x own-scan-tile own-scan-top own-tile-area own-alignment
own-checks: own-reset-x own-scan-tile

own-reset-x:
	tests/own/reset_x.sh design.json $(OWN)/reset_x

# RTL faults from tests/own/bench_faults/, each of which its named bench run must catch
.PHONY: own-bench-faults
own-bench-faults:
	tests/own/bench_faults.sh $(OWN)/bench_faults

$(OWN_TILE_V): $(OWN_TILE_DB) tests/own/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) -exit -no_init -no_splash -threads 2 tests/own/write_netlist.tcl > $(OWN)/vtx_tile_netlist.log 2>&1 \
	  || { tail -5 $(OWN)/vtx_tile_netlist.log; exit 1; }

$(OWN_TOP_V): $(OWN_TOP_DB) tests/own/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) -exit -no_init -no_splash -threads 2 tests/own/write_netlist.tcl > $(OWN)/vtx_top_netlist.log 2>&1 \
	  || { tail -5 $(OWN)/vtx_top_netlist.log; exit 1; }

.PHONY: own-top-netlist own-tile-netlist
own-top-netlist: $(OWN_TOP_V)
own-tile-netlist: $(OWN_TILE_V)

own-scan-tile: $(OWN_TILE_V)
	tests/own/scan_shift.sh -t vtx_tile -w $(OWN)/scan_tile 4 $<

# The tile netlist must be the one whose abstract the top was placed with. Icarus takes about an hour on the
# top's 1.27 million instances beside the sign-off run (top run 39: killed at 3,600 s with every chain
# compared and $$finish reached), so the top's simulation may run two hours.
own-scan-top: $(OWN_TOP_V) $(OWN_TILE_V)
	SCAN_TIMEOUT=$${SCAN_TIMEOUT:-7200} tests/own/scan_shift.sh -t vtx_top -w $(OWN)/scan_top \
	  -l $(ASAP7_LEF)/fakeram7_256x34.lef -l $(ASAP7_LEF)/fakeram7_64x28.lef \
	  -m models/fakeram7_256x34.sv -m models/fakeram7_64x28.sv 72 $(OWN_TOP_V) $(OWN_TILE_V)

# hold buffers, SLVT share and utilization of the routed tile
own-tile-area:
	@mkdir -p $(OWN)
	OWN_DB=$(OWN_TILE_DB) OWN_REPORT=$(OWN)/tile_area.txt $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/own/tile_area.tcl

# channel widths and pin alignment of the routed top
own-alignment:
	@mkdir -p $(OWN)
	OWN_DB=$(OWN_TOP_DB) OWN_REPORT=$(OWN)/alignment.txt $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/own/alignment.tcl

# flat timing of the top with every tile copy, from both levels' sign-off outputs
FLAT_TILE_NETLIST ?= build/signoff/vtx_tile/layout/final.v
FLAT_TILE_PARASITICS ?= build/signoff/vtx_tile/parasitics
FLAT_TOP_NETLIST ?= build/signoff/vtx_top/layout/final.v
FLAT_TOP_PARASITICS ?= build/signoff/vtx_top/parasitics
.PHONY: own-flat-timing
own-flat-timing:
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  FLAT_WORK=$(OWN)/flat_timing tests/own/flat_timing.sh

# Hold ECO on the routed tile, timed with parasitics extracted as at sign-off
.PHONY: tile-eco
tile-eco: $(TILE)/9_1_eco.odb
$(TILE)/9_route.spef: $(call stamped,$(TILE)/9_route.odb flow/tile/extract.tcl flow/common/extraction.tcl $(TILE_COMMON))
	$(call run_openroad,flow/tile/extract.tcl,9_extract)

$(TILE)/9_1_eco.odb: $(call stamped,$(TILE)/9_route.odb $(TILE)/9_route.spef flow/tile/eco.tcl $(TILE_COMMON) $(TILE_TIMING))
	$(call run_openroad,flow/tile/eco.tcl,9_1_eco)

# tile port slacks through the tile's Liberty views against flat timing
VIEW_TILE_VIEWS ?= $(TILE)/views
.PHONY: own-view-compare
own-view-compare:
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  VIEW_TILE_VIEWS=$(VIEW_TILE_VIEWS) VIEW_WORK=$(OWN)/view_compare tests/own/view_compare.sh

# ports of the top through its own Liberty views against the routed top
.PHONY: own-top-view-compare
own-top-view-compare:
	VIEW_LEVEL=top FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  VIEW_TILE_VIEWS=$(VIEW_TILE_VIEWS) VIEW_TOP_VIEWS=$(VIEWS) VIEW_WORK=$(OWN)/top_view_compare tests/own/view_compare.sh

# ---------------------------------------------------------------------------------------------------------
# Sign-off of every level, by flow/signoff_steps.sh: each step starts once the steps that it follows have
# ended and the memory that it books is free (SIGNOFF_MEMORY, in GB), so the tile's sign-off run and scan
# flush run beside the top's build, and flat timing and the view comparisons as soon as the sign-off
# outputs they read are there.
# Every step runs even when an earlier one fails, and the summary names each failure. A step of several
# targets (joined by +) makes them in order. The order of the list is the order of start among steps that
# are ready, longest chain first.
SIGNOFF_LOG := build/signoff_logs
.PHONY: signoff signoff-tile signoff-top
# The planted scan faults read the netlists that the scan flushes read.
signoff-tile: tile-views $(OWN_TILE_V)
	@mkdir -p $(SIGNOFF_LOG)
	$(SIGNOFF) run signoff/vtx_tile.toml --record -j $(THREADS) 2>&1 | tee $(SIGNOFF_LOG)/vtx_tile.log | tail -3

signoff-top: top-gds views $(OWN_TOP_V) $(OWN_TILE_V)
	@mkdir -p $(SIGNOFF_LOG)
	$(SIGNOFF) run signoff/vtx_top.toml --record -j $(THREADS) 2>&1 | tee $(SIGNOFF_LOG)/vtx_top.log | tail -3

# The LEF and Liberty of both levels are committed under views/, and each sign-off run compares them with the
# views just built ([[rebuilt]]). This copies a new build over them.
.PHONY: views-commit
views-commit: tile-views views
	@mkdir -p views
	cp $(TILE)/views/vtx_tile.lef $(foreach corner,slow typical fast,$(TILE)/views/vtx_tile_$(corner).lib $(TILE)/views/vtx_tile_$(corner)_min.lib) views/
	cp build/views/vtx_top.lef $(foreach corner,slow typical fast,build/views/vtx_top_$(corner).lib build/views/vtx_top_$(corner)_min.lib) views/

SIGNOFF_MEMORY ?= 44
SIGNOFF_STEPS := \
  tile:tile-views::10 \
  reset-x:own-reset-x::2 \
  top:top-final:tile:12 \
  tile-netlist:own-tile-netlist:tile:3 \
  signoff-tile:signoff-tile:tile-netlist:12 \
  scan-tile:own-scan-tile:tile-netlist:3 \
  tile-area:own-tile-area:tile:2 \
  top-views:top-gds+views+own-top-netlist:top:12 \
  alignment:own-alignment:top:4 \
  signoff-top:signoff-top:top-views,tile-netlist,signoff-tile:16 \
  flat-timing:own-flat-timing:signoff-top,signoff-tile:8 \
  view-compare:own-view-compare:signoff-top,signoff-tile:8 \
  top-view-compare:own-top-view-compare:signoff-top:6 \
  scan-top:own-scan-top:top-views,tile-netlist:6
SIGNOFF_RUNS := vtx_tile vtx_top
signoff: OWN_TILE_DB = $(TILE)/9_1_eco.odb
signoff: OWN_TOP_DB = $(TOP)/6_final.odb
signoff:
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/failed $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF_LOG)/$(run).log); \
	MAKE_COMMAND="$(MAKE) --no-print-directory OWN_TILE_DB=$(OWN_TILE_DB) OWN_TOP_DB=$(OWN_TOP_DB)" \
	  flow/signoff_steps.sh $(SIGNOFF_LOG) $(SIGNOFF_MEMORY) $(SIGNOFF_STEPS) || echo signoff_steps >> $(SIGNOFF_LOG)/failed; \
	for run in $(SIGNOFF_RUNS); do \
	  grep -h "^SIGNOFF" $(SIGNOFF_LOG)/$$run.log 2>/dev/null \
	    || { echo "$$run: no sign-off verdict in $(SIGNOFF_LOG)/$$run.log"; echo $$run >> $(SIGNOFF_LOG)/failed; }; \
	done; \
	if [ -s $(SIGNOFF_LOG)/failed ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOG)/failed)"; exit 1; fi; \
	echo "make signoff: every step passed"
