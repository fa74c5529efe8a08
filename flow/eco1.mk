# ECO 1 on the released top (release 1.1), included by the Makefile
# Release 1.0's sources stay as they are: a copy under build/ takes the patches in eco/, and the stages
# start from the released final database.
ECO1 := build/vtx_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := rtl models model tb tests/gen_cases.py flow/top/synth.tcl flow/common/map_cells.tcl
ECO1_STAMPS := $(ECO1)/stamps
eco1_stamped = $(patsubst %,$(ECO1_STAMPS)/%.md5,$(1))

$(ECO1_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@sum=$$(md5sum < $< | cut -d' ' -f1); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

# One log per stage, as for the top.
define run_eco1
	@mkdir -p $(ECO1)/logs
	@echo "$(firstword $(1)) $(lastword $(1))"
	@start=$$(date +%s); \
	timeout $(STAGE_TIMEOUT) $(1) > $(ECO1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(ECO1)/logs/$(2).log; echo "$(2) failed, log $(ECO1)/logs/$(2).log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(ECO1)/logs/times.txt
endef

.PHONY: eco1-src eco1-synth eco1-cones eco1-patch eco1-final eco1-clean
eco1-src: $(ECO1_SRC)/patched.txt
eco1-synth: $(ECO1)/1_synth.v
eco1-cones: $(ECO1)/cones.json

# the patched copy, with the bench cases written again by the patched generator
ECO1_SOURCES := $(shell find rtl models model tb -type f 2>/dev/null | sort) tests/gen_cases.py \
  flow/top/synth.tcl flow/common/map_cells.tcl
$(ECO1_SRC)/patched.txt: $(call eco1_stamped,$(ECO1_SOURCES) $(ECO1_PATCHES))
	@rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC)/tests $(ECO1_SRC)/flow/top $(ECO1_SRC)/flow/common
	@cp -r rtl models model tb $(ECO1_SRC)/
	@cp tests/gen_cases.py $(ECO1_SRC)/tests/
	@cp flow/top/synth.tcl $(ECO1_SRC)/flow/top/
	@cp flow/common/map_cells.tcl $(ECO1_SRC)/flow/common/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@cd $(ECO1_SRC) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@ls $(ECO1_PATCHES) > $@

# The copy's RTL and synthesis scripts by content, so that a bench patch does not synthesize again
$(ECO1)/rtl.md5: $(ECO1_SRC)/patched.txt
	@sum=$$(cd $(ECO1_SRC) && find rtl models flow -type f | sort | xargs md5sum | md5sum | cut -d' ' -f1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

# The frozen synthesis script runs unchanged inside the copy, where its relative paths find the patched
# RTL. Its netlist is files.synth of the ECO's sign-off.
$(ECO1)/1_synth.v: $(ECO1)/rtl.md5
	$(call run_eco1,env -C $(ECO1_SRC) $(YOSYS) -c flow/top/synth.tcl,1_synth)
	cp $(ECO1_SRC)/build/vtx_top/1_synth.v $@
	@grep -E "Chip area|cells$$" $(ECO1_SRC)/build/vtx_top/reports/synth_stat.txt | tail -2

eco1-clean:
	rm -rf $(ECO1)

# fan-in cones of the new registers, by their names in the patched RTL
ECO1_REGISTERS := '^counters\.peaks_dropped\[' '^counters\.dropped_step\[' '^counters\.peaks_dropped_step\[' \
  '^peak_finder\.dropped\['
ECO1_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef \
  $(TOP)/tile/vtx_tile.lef
$(ECO1)/cones.json: $(call eco1_stamped,$(ECO1)/1_synth.v flow/eco1/patch_cones.py)
	python3 flow/eco1/patch_cones.py --netlist $(ECO1)/1_synth.v $(addprefix --lef ,$(ECO1_LEFS)) \
	  $(addprefix --register ,$(ECO1_REGISTERS)) --out $@ > $(ECO1)/cones.log || { cat $(ECO1)/cones.log; exit 1; }
	@head -1 $(ECO1)/cones.log

# the patch on the released final database, with only its nets routed again
.PHONY: eco1-patch
eco1-patch: $(ECO1)/2_patch.odb
$(ECO1)/2_patch.odb: $(call eco1_stamped,$(TOP)/6_final.odb $(ECO1)/cones.json flow/eco1/patch.tcl flow/eco1/steps.tcl flow/top/eco_steps.tcl flow/top/steps.tcl $(TOP_COMMON))
	$(call run_eco1,$(call top_openroad,flow/eco1/patch.tcl),2_patch)
	@head -4 $(ECO1)/reports/2_patch.txt

$(ECO1)/2_patch.spef: $(call eco1_stamped,$(ECO1)/2_patch.odb flow/eco1/extract.tcl flow/common/extraction.tcl $(TOP_COMMON))
	$(call run_eco1,$(call top_openroad,flow/eco1/extract.tcl),2_extract)

# slew, setup and hold of the patch, with only its own cells free to change
$(ECO1)/3_repair.odb: $(call eco1_stamped,$(ECO1)/2_patch.odb $(ECO1)/2_patch.spef flow/eco1/repair.tcl flow/eco1/steps.tcl flow/eco1/reroute.tcl flow/top/eco_steps.tcl flow/top/steps.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_eco1,$(call top_openroad,flow/eco1/repair.tcl),3_repair)
	@grep -E "^after the repair|^nets rerouted" $(ECO1)/reports/3_repair.txt

# final database, netlist, DEF and parasitics of release 1.1
.PHONY: eco1-final
eco1-final: $(ECO1)/5_final.odb
$(ECO1)/5_final.odb: $(call eco1_stamped,$(ECO1)/3_repair.odb flow/eco1/final.tcl flow/eco1/steps.tcl flow/top/steps.tcl flow/common/extraction.tcl $(TOP_COMMON) $(TOP_TIMING))
	$(call run_eco1,$(call top_openroad,flow/eco1/final.tcl),5_final)
	@head -4 $(ECO1)/reports/5_final.txt

$(ECO1)/5_final.def $(ECO1)/5_final.v $(ECO1)/5_final.spef: $(ECO1)/5_final.odb

# layout pictures of the ECO top with its cells marked: the whole die and a close view of the patch
ECO1_MARKS := ^eco1_ ^counters\.peaks_dropped ^counters\.dropped_step ^peak_finder\.dropped
.PHONY: eco1-image
eco1-image: $(ECO1)/5_final.odb
	klayout -b -r flow/eco1/image.py -rd design=$(abspath $(ECO1)/5_final.def) -rd picture=$(ECO1)/5_final.png \
	  -rd zoom=$(ECO1)/5_final_patch.png -rd lefs="$(TOP_LEFS)" -rd marks="$(ECO1_MARKS)"
