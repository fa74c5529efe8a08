# ECO 1: hand-off views and own checks of the ECO top, included by the Makefile

# The ECO's final database and the files beside it (.def, .v, .spef) are written by eco1-final in
# flow/eco1.mk. Its rules for those files make every view and check here wait for it; without such rules
# they are taken as plain files.
ECO1_FINAL := $(ECO1)/5_final
ECO1_VIEWS := build/views_eco1
ECO1_OWN := build/own_checks_eco1

.PHONY: eco1-gds eco1-views eco1-views-commit
eco1-gds: $(ECO1_FINAL).gds
eco1-views: $(addprefix $(ECO1_VIEWS)/vtx_top_eco1,.gds .lef .v .spef .func.sdc .shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/vtx_top_eco1_$(corner).lib $(ECO1_VIEWS)/vtx_top_eco1_$(corner)_min.lib)

# The tile's views are read through their checksum alone, as in the top's flow, so that no ECO target can
# start a tile stage.
ECO1_VIEW_STAMPS := $(ECO1)/views/stamps
$(ECO1_VIEW_STAMPS)/tile_views.md5: FORCE
	@mkdir -p $(@D)
	@sum=$$(cat $(TILE_VIEW_GDS) $(TILE)/views/vtx_tile_*.lib /dev/null | md5sum | cut -d' ' -f1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

# GDS, as for the released top
$(ECO1_FINAL).gds: $(call eco1_stamped,$(ECO1_FINAL).def flow/common/def2gds.py) $(ECO1_VIEW_STAMPS)/tile_views.md5
	@mkdir -p $(ECO1)/logs
	klayout -zz -rd def_file=$(ECO1_FINAL).def -rd gds=$@ -rd top=vtx_top \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" \
	  -rd cells="$(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd blocks=$(TILE_VIEW_GDS) -rd empty="fakeram7_256x34 fakeram7_64x28" \
	  -r flow/common/def2gds.py > $(ECO1)/logs/6_gds.log 2>&1 || { tail -20 $(ECO1)/logs/6_gds.log; exit 1; }

$(ECO1_VIEWS)/vtx_top_eco1.gds: $(ECO1_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/vtx_top_eco1.v $(ECO1_VIEWS)/vtx_top_eco1.spef: $(ECO1_VIEWS)/vtx_top_eco1.%: $(ECO1_FINAL).%
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/vtx_top_eco1.%.sdc: constraints/vtx_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The released top's view scripts name build/vtx_top/6_final.* and write build/views, so they run unchanged
# in a folder of their own for each session, under $(ECO1)/views, where those names lead to the ECO's
# database and the tile's views. flow/eco1/views.py then gives each view the ECO's name.
ECO1_VIEW_SCRIPTS := flow/common/timing_view.tcl flow/eco1/views.py $(TOP_COMMON)

define eco1_view_folder
	@rm -rf $(1) && mkdir -p $(1)/build/vtx_top/tile $(ECO1_VIEWS)
	@ln -s $(CURDIR)/flow $(CURDIR)/constraints $(1)/
	@ln -s $(abspath $(ECO1_FINAL)).odb $(1)/build/vtx_top/6_final.odb
	@ln -s $(abspath $(ECO1_FINAL)).spef $(1)/build/vtx_top/6_final.spef
	@ln -s $(abspath $(TILE)/views)/vtx_tile_*.lib $(1)/build/vtx_top/tile/
endef

$(ECO1_VIEWS)/vtx_top_eco1.lef: $(call eco1_stamped,$(ECO1_FINAL).odb flow/top/abstract.tcl $(ECO1_VIEW_SCRIPTS))
	$(call eco1_view_folder,$(ECO1)/views/abstract)
	$(call run_eco1,env -C $(ECO1)/views/abstract $(call top_openroad,flow/top/abstract.tcl),6_abstract)
	python3 flow/eco1/views.py $(ECO1)/views/abstract/build/views/vtx_top.lef $@

$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/vtx_top_eco1_$(corner).lib): $(ECO1_VIEWS)/vtx_top_eco1_%.lib: \
  $(call eco1_stamped,$(ECO1_FINAL).odb $(ECO1_FINAL).spef flow/top/liberty.tcl $(ECO1_VIEW_SCRIPTS) $(TOP_TIMING)) \
  $(ECO1_VIEW_STAMPS)/tile_views.md5
	$(call eco1_view_folder,$(ECO1)/views/$*)
	$(call run_eco1,env -C $(ECO1)/views/$* TOP_CORNER=$* $(call top_openroad,flow/top/liberty.tcl),6_liberty_$*)
	python3 flow/eco1/views.py --library vtx_top_$*_min vtx_top_eco1_$*_min \
	  $(ECO1)/views/$*/build/views/vtx_top_$*_min.lib $(ECO1_VIEWS)/vtx_top_eco1_$*_min.lib
	python3 flow/eco1/views.py --library vtx_top_$* vtx_top_eco1_$* $(ECO1)/views/$*/build/views/vtx_top_$*.lib $@

# the view for hold of each corner, written by the same session
$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/vtx_top_eco1_$(corner)_min.lib): $(ECO1_VIEWS)/vtx_top_eco1_%_min.lib: $(ECO1_VIEWS)/vtx_top_eco1_%.lib ;

# The LEF and Liberty of release 1.1 are committed under views/eco1, and the ECO's sign-off run compares them
# with the views just built ([[rebuilt]]). This copies a new build over them.
eco1-views-commit: eco1-views
	@mkdir -p views/eco1
	cp $(ECO1_VIEWS)/vtx_top_eco1.lef \
	  $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/vtx_top_eco1_$(corner).lib $(ECO1_VIEWS)/vtx_top_eco1_$(corner)_min.lib) views/eco1/

# ---------------------------------------------------------------------------------------------------------
# Own checks of the ECO top, by the Makefile's own-* targets with the ECO's database and folder. The tile
# is unchanged, so the scan flush reads the tile netlist of release 1.0's own checks.
ECO1_SIGNOFF := build/signoff/vtx_top_eco1
ECO1_OWN_VARS = OWN=$(ECO1_OWN) OWN_TOP_DB=$(ECO1_FINAL).odb OWN_TILE_V=$(OWN_TILE_V)
ECO1_FLAT = FLAT_TOP_NETLIST=$(ECO1_SIGNOFF)/layout/final.v FLAT_TOP_PARASITICS=$(ECO1_SIGNOFF)/parasitics

.PHONY: eco1-own-top-netlist eco1-own-reset-x eco1-own-scan-top eco1-own-alignment eco1-own-flat-timing
.PHONY: eco1-own-top-view-compare
eco1-own-top-netlist:
	$(MAKE) --no-print-directory own-top-netlist $(ECO1_OWN_VARS)

# four-state reset of the patched RTL
eco1-own-reset-x: eco1-src
	tests/own/reset_x.sh designs/vtx_top_eco1.json $(ECO1_OWN)/reset_x

# 72 chains as in release 1.0, with the ECO's flops on one of the top's core chains
eco1-own-scan-top:
	$(MAKE) --no-print-directory own-scan-top $(ECO1_OWN_VARS)

eco1-own-alignment:
	$(MAKE) --no-print-directory own-alignment $(ECO1_OWN_VARS)

# from the ECO's sign-off outputs, with the tile's as in release 1.0
eco1-own-flat-timing:
	$(MAKE) --no-print-directory own-flat-timing $(ECO1_OWN_VARS) $(ECO1_FLAT)

# The comparison reads the top's views under their released names (vtx_top_slow.lib), so the ECO's views
# are linked under those names.
eco1-own-top-view-compare:
	@rm -rf $(ECO1_OWN)/top_views && mkdir -p $(ECO1_OWN)/top_views
	@for corner in $(VIEW_CORNERS); do \
	  for suffix in "" _min; do \
	    ln -s $(abspath $(ECO1_VIEWS))/vtx_top_eco1_$$corner$$suffix.lib $(ECO1_OWN)/top_views/vtx_top_$$corner$$suffix.lib; \
	  done; \
	done
	$(MAKE) --no-print-directory own-top-view-compare $(ECO1_OWN_VARS) VIEWS=$(ECO1_OWN)/top_views $(ECO1_FLAT)
