# ---------------------------------------------------------------------------------------------------------
# vtx_top, included by the Makefile

TOP := build/vtx_top
TOP_THREADS ?= 14
TOP_STAMPS := $(TOP)/stamps
top_stamped = $(patsubst %,$(TOP_STAMPS)/%.md5,$(1))

$(TOP_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@sum=$$(md5sum < $< | cut -d' ' -f1); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

# One log per stage: $(1) is the command and $(2) the stage.
define run_top
	@mkdir -p $(TOP)/logs
	@echo "$(firstword $(1)) $(lastword $(1))"
	@start=$$(date +%s); \
	timeout $(STAGE_TIMEOUT) $(1) > $(TOP)/logs/$(2).log 2>&1 \
	  || { tail -40 $(TOP)/logs/$(2).log; echo "$(2) failed, log $(TOP)/logs/$(2).log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(TOP)/logs/times.txt
endef
top_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_THREADS) $(1)

# The tile is read for its ports alone, but its parser needs the whole tile RTL.
TOP_RTL := rtl/vtx_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))
TOP_COMMON := flow/top/settings.tcl flow/top/setup.tcl flow/common/platform.tcl
TOP_TIMING := constraints/vtx_top.func.sdc

# Tile abstract: the tile flow's own LEF once it writes one, else one written here from the tile's latest
# database. The stand-in from the tile's ports serves only before the tile flow has a floorplan.
TILE_VIEW_LEF ?= $(wildcard build/vtx_tile/views/vtx_tile.lef)
TILE_DB ?= $(lastword $(sort $(wildcard build/vtx_tile/[2-9]_*.odb)))
TILE_VIEW_LIBS ?= $(wildcard build/vtx_tile/views/vtx_tile_slow.lib build/vtx_tile/views/vtx_tile_fast.lib)
TILE_SIDE ?= 88
export TILE_DB

.PHONY: top-synth top-abstract top-floorplan top-gplace top-place top-cts top-groute top-check top-early top-ci
.PHONY: top-route top-eco top-final top-gds top-image top-clean
top-synth: $(TOP)/1_synth.v
top-abstract: $(TOP)/tile/vtx_tile.lef
top-floorplan: $(TOP)/2_floorplan.odb
top-gplace: $(TOP)/3_1_global_place.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-groute: $(TOP)/5_groute.odb
top-route: $(TOP)/6_route.odb
top-eco: $(TOP)/6_6_repeaters.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

$(TOP)/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_RTL) | tr ' ' '\n' | cmp -s - $@ || echo $(TOP_RTL) | tr ' ' '\n' > $@

$(TOP)/1_synth.v: $(call top_stamped,$(TOP_RTL) flow/top/synth.tcl flow/common/map_cells.tcl) $(TOP)/rtl_files.txt
	$(call run_top,$(YOSYS) -c flow/top/synth.tcl,1_synth)
	@grep -E "Chip area|cells$$" $(TOP)/reports/synth_stat.txt | tail -2

# The tile's files are only read through this checksum, never named as prerequisites, so no top target
# can start a tile stage.
$(TOP_STAMPS)/tile_views.md5: FORCE
	@mkdir -p $(@D)
	@sum=$$(cat $(TILE_VIEW_LEF) $(TILE_VIEW_LIBS) $(TILE_DB) /dev/null | md5sum | cut -d' ' -f1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

$(TOP)/tile/vtx_tile.lef: $(TOP_STAMPS)/tile_views.md5 $(call top_stamped,flow/top/tile_abstract.tcl flow/top/tile_stand_in.py)
	@mkdir -p $(@D) $(TOP)/logs
	@if [ -n "$(TILE_VIEW_LEF)" ]; then \
	  cp $(TILE_VIEW_LEF) $@; echo "tile abstract from $(TILE_VIEW_LEF)"; \
	elif [ -n "$(TILE_DB)" ]; then \
	  $(call top_openroad,flow/top/tile_abstract.tcl) > $(TOP)/logs/tile_abstract.log 2>&1 \
	    || { tail -20 $(TOP)/logs/tile_abstract.log; exit 1; }; \
	  echo "tile abstract from $(TILE_DB)"; \
	else \
	  $(YOSYS) -q -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	    read_slang --top vtx_tile $(TOP_RTL); write_json $(TOP)/tile/ports.json" && \
	  python3 flow/top/tile_stand_in.py --ports $(TOP)/tile/ports.json --side $(TILE_SIDE) --out $@; \
	  echo "STAND-IN tile abstract from the tile's ports"; \
	fi

.SECONDARY: $(TOP)/tile/vtx_tile_slow.lib $(TOP)/tile/vtx_tile_typical.lib $(TOP)/tile/vtx_tile_fast.lib

# Tile timing at each corner: the tile flow's Liberty once it exists, else a model written here from its
# database. Before the tile has a database the file is left empty, the tiles have no timing arcs, and the CI
# check fails on the endpoints that only they drive.
# Static pattern rules: make uses an implicit rule only once in a chain, so with the stamp rule in the
# same chain a plain pattern rule was not found when the files were missing.
TOP_TILE_LIBS := $(foreach corner,slow typical fast,$(TOP)/tile/vtx_tile_$(corner).lib)
$(TOP_TILE_LIBS): $(TOP)/tile/vtx_tile_%.lib: $(TOP_STAMPS)/tile_views.md5 $(call top_stamped,flow/top/tile_timing.tcl)
	@mkdir -p $(@D) $(TOP)/logs
	@view=build/vtx_tile/views/vtx_tile_$*.lib; \
	if [ -f $$view ]; then \
	  cp $$view $@; echo "tile timing from $$view"; \
	elif [ -n "$(TILE_DB)" ]; then \
	  TILE_CORNER=$* $(call top_openroad,flow/top/tile_timing.tcl) > $(TOP)/logs/tile_timing_$*.log 2>&1 \
	    || { tail -20 $(TOP)/logs/tile_timing_$*.log; exit 1; }; \
	  echo "tile timing model ($*) from $(TILE_DB)"; \
	else \
	  : > $@; echo "no tile timing yet: the tiles have no timing arcs"; \
	fi

$(TOP)/2_floorplan.odb: $(call top_stamped,$(TOP)/1_synth.v $(TOP)/tile/vtx_tile.lef $(TOP)/tile/vtx_tile_slow.lib flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/floorplan.tcl),2_floorplan)

$(TOP)/3_1_global_place.odb: $(call top_stamped,$(TOP)/2_floorplan.odb flow/top/global_place.tcl flow/top/scan_stitch.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/global_place.tcl),3_1_global_place)

$(TOP)/3_place.odb: $(call top_stamped,$(TOP)/3_1_global_place.odb flow/top/detail_place.tcl flow/top/steps.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/detail_place.tcl),3_2_detail_place)
	@grep -E "^worst slack|^tns|utilization" $(TOP)/reports/3_place.txt

# clock trees, then timing repair at the slow and fast corners
$(TOP)/4_1_cts.odb: $(call top_stamped,$(TOP)/3_place.odb flow/top/cts.tcl flow/top/steps.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/cts.tcl),4_1_cts)
	@head -2 $(TOP)/reports/4_1_cts.txt

$(TOP)/4_cts.odb: $(call top_stamped,$(TOP)/4_1_cts.odb $(TOP)/tile/vtx_tile_fast.lib flow/top/cts_repair.tcl flow/top/steps.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/cts_repair.tcl),4_2_cts_repair)
	@head -12 $(TOP)/reports/4_cts.txt

$(TOP)/5_groute.odb: $(call top_stamped,$(TOP)/4_cts.odb flow/top/global_route.tcl flow/top/steps.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/global_route.tcl),5_groute)
	@cat $(TOP)/reports/5_groute.txt

$(TOP)/6_route.odb: $(call top_stamped,$(TOP)/5_groute.odb flow/top/detail_route.tcl $(TOP_COMMON))
	$(call run_top,$(call top_openroad,flow/top/detail_route.tcl),6_route)

# ECO on the routed top, timed with parasitics extracted as at sign-off, with the clock balanced before it
# (tile clock pins, and the link row's delay buffers that the ECO takes out) and after it
$(TOP)/6_0_clock.odb: $(call top_stamped,$(TOP)/6_route.odb flow/top/eco_clock.tcl flow/top/eco_steps.tcl flow/common/extraction.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,env CLOCK_INPUT=6_route CLOCK_STAGE=6_0_clock CLOCK_REMOVED=$(TOP)/6_0_clock_removed.txt $(call top_openroad,flow/top/eco_clock.tcl),6_0_clock)
	@cat $(TOP)/reports/6_0_clock.txt

$(TOP)/6_0_clock.spef $(TOP)/6_0_clock_removed.txt: $(TOP)/6_0_clock.odb

$(TOP)/6_1_eco.odb: $(call top_stamped,$(TOP)/6_0_clock.odb $(TOP)/6_0_clock.spef $(TOP)/6_0_clock_removed.txt flow/top/eco.tcl flow/top/eco_steps.tcl flow/top/steps.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/eco.tcl),6_1_eco)

# the router's last markers, with the cells beside them moved
$(TOP)/6_2_markers.odb: $(call top_stamped,$(TOP)/6_1_eco.odb flow/top/eco_markers.tcl flow/top/eco_steps.tcl $(TOP_COMMON))
	$(call run_top,$(call top_openroad,flow/top/eco_markers.tcl),6_2_markers)

# the clock on the routed parasitics, by threshold flavour only
$(TOP)/6_3_clock.odb: $(call top_stamped,$(TOP)/6_2_markers.odb flow/top/eco_clock.tcl flow/top/eco_steps.tcl flow/common/extraction.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,env CLOCK_INPUT=6_2_markers CLOCK_STAGE=6_3_clock $(call top_openroad,flow/top/eco_clock.tcl),6_3_clock)
	@cat $(TOP)/reports/6_3_clock.txt

$(TOP)/6_3_clock.spef: $(TOP)/6_3_clock.odb

# slew drivers on the routed parasitics
$(TOP)/6_4_slew.odb: $(call top_stamped,$(TOP)/6_3_clock.odb $(TOP)/6_3_clock.spef flow/top/eco_slew.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/eco_slew.tcl),6_4_slew)
	@grep -c VIOLATED $(TOP)/reports/6_4_slew.txt || true

$(TOP)/6_4_masters.txt: $(TOP)/6_4_slew.odb

# those masters on the routed database, whose patches the extraction above dropped
$(TOP)/6_5_masters.odb: $(call top_stamped,$(TOP)/6_2_markers.odb $(TOP)/6_4_masters.txt flow/top/eco_masters.tcl $(TOP_COMMON))
	$(call run_top,$(call top_openroad,flow/top/eco_masters.tcl),6_5_masters)

# repeaters halfway along the nets whose slew the reroute left near the limit, with only those nets rerouted
$(TOP)/6_6_repeaters.odb: $(call top_stamped,$(TOP)/6_5_masters.odb $(TOP)/6_3_clock.spef flow/top/eco_repeaters.tcl flow/top/eco_steps.tcl flow/top/steps.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/eco_repeaters.tcl),6_6_repeaters)
	@tail -2 $(TOP)/reports/6_6_repeaters.txt

$(TOP)/6_final.odb: $(call top_stamped,$(TOP)/6_6_repeaters.odb flow/top/final.tcl flow/common/extraction.tcl flow/top/steps.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,$(call top_openroad,flow/top/final.tcl),6_final)
	@head -4 $(TOP)/reports/6_final.txt

$(TOP)/6_final.def $(TOP)/6_final.spef: $(TOP)/6_final.odb

# The SRAMs have no layout in the kit and stay empty cells, as in the platform's own flow.
TILE_VIEW_GDS ?= build/vtx_tile/views/vtx_tile.gds
$(TOP)/6_final.gds: $(call top_stamped,$(TOP)/6_final.def $(TILE_VIEW_GDS) flow/common/def2gds.py)
	@mkdir -p $(TOP)/logs
	klayout -zz -rd def_file=$(TOP)/6_final.def -rd gds=$@ -rd top=vtx_top \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd cells="$(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd blocks=$(TILE_VIEW_GDS) -rd empty="fakeram7_256x34 fakeram7_64x28" \
	  -r flow/common/def2gds.py > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }

# hand-off views of the top, each Liberty corner in a session of its own, with its view for hold
VIEWS := build/views
VIEW_CORNERS := slow typical fast
.PHONY: views
views: $(addprefix $(VIEWS)/vtx_top,.gds .lef .v .spef .func.sdc .shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vtx_top_$(corner).lib $(VIEWS)/vtx_top_$(corner)_min.lib)

$(VIEWS)/vtx_top.gds: $(TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/vtx_top.v $(VIEWS)/vtx_top.spef: $(VIEWS)/vtx_top.%: $(TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/6_final.$* $@

$(VIEWS)/vtx_top.%.sdc: constraints/vtx_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/vtx_top.lef: $(call top_stamped,$(TOP)/6_final.odb flow/top/abstract.tcl flow/common/timing_view.tcl $(TOP_COMMON))
	$(call run_top,$(call top_openroad,flow/top/abstract.tcl),7_abstract)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vtx_top_$(corner).lib): $(VIEWS)/vtx_top_%.lib: $(call top_stamped,$(TOP)/6_final.odb $(TOP)/tile/vtx_tile_%.lib flow/top/liberty.tcl flow/common/timing_view.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_top,env TOP_CORNER=$* $(call top_openroad,flow/top/liberty.tcl),7_liberty_$*)

# the view for hold of each corner, written by the same session
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vtx_top_$(corner)_min.lib): $(VIEWS)/vtx_top_%_min.lib: $(VIEWS)/vtx_top_%.lib ;

# CI: unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies on the
# globally placed top, in both modes
$(TOP)/reports/ci_check.txt: $(call top_stamped,$(TOP)/3_1_global_place.odb flow/top/ci_check.tcl $(TOP_COMMON) $(TOP_TIMING) constraints/vtx_top.shift.sdc)
	@mkdir -p $(@D) $(TOP)/logs
	@status=0; : > $@.log; \
	for mode in func shift; do \
	  TOP_CHECK_DB=$(TOP)/3_1_global_place.odb TOP_CHECK_SDC=constraints/vtx_top.$$mode.sdc \
	  TOP_CHECK_REPORT=$(TOP)/reports/ci_check_$$mode.txt \
	  timeout 30m $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_THREADS) flow/top/ci_check.tcl \
	    > $(TOP)/logs/ci_check_$$mode.log 2>&1 || status=1; \
	  { grep -E "^(FAIL|CHECK)" $(TOP)/reports/ci_check_$$mode.txt 2>/dev/null || echo "FAIL $$mode: the check did not finish"; } \
	    | sed "s/^/$$mode: /" | head -40 | tee -a $@.log; \
	done; \
	[ $$status = 0 ] && mv $@.log $@

top-check: $(TOP)/reports/ci_check.txt

# constraints and taps by the sign-off command, on the netlist and on the globally placed top
top-early: $(TOP)/1_synth.v $(TOP)/3_1_global_place.odb
	$(SIGNOFF) run signoff/vtx_top.toml -j $(TOP_THREADS) --early $(TOP)/1_synth.v --out $(TOP)/early_synth
	$(SIGNOFF) run signoff/vtx_top.toml -j $(TOP_THREADS) --early $(TOP)/3_1_global_place.odb --out $(TOP)/early_gplace

top-ci: top-check

# layout picture of a stage, the placed top by default
TOP_IMAGE ?= 3_place
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef \
  $(abspath $(TOP)/tile/vtx_tile.lef)
top-image: $(TOP)/$(TOP_IMAGE).odb
	klayout -b -r flow/top/image.py -rd design=$(abspath $(TOP)/$(TOP_IMAGE).def) -rd picture=$(TOP)/$(TOP_IMAGE).png \
	  -rd lefs="$(TOP_LEFS)"

top-clean:
	rm -rf $(TOP)
