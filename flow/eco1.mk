# ---------------------------------------------------------------------------------------------------------
# ECO 1 on the released top (release 1.1): the PEAKS_DROPPED counter, included by the Makefile
#
# The sources of release 1.0 stay as they are. Their copy under build/ takes the patches in eco/, and the
# ECO's stages start from the released final database, build/vtx_top/6_final.odb.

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

.PHONY: eco1-src eco1-synth eco1-patch eco1-final eco1-clean
eco1-src: $(ECO1_SRC)/patched.txt
eco1-synth: $(ECO1)/1_synth.v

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

# The frozen synthesis script runs unchanged inside the copy, where its relative paths find the patched
# RTL. Its netlist is files.synth of the ECO's sign-off.
$(ECO1)/1_synth.v: $(ECO1_SRC)/patched.txt
	$(call run_eco1,env -C $(ECO1_SRC) $(YOSYS) -c flow/top/synth.tcl,1_synth)
	cp $(ECO1_SRC)/build/vtx_top/1_synth.v $@
	@grep -E "Chip area|cells$$" $(ECO1_SRC)/build/vtx_top/reports/synth_stat.txt | tail -2

eco1-clean:
	rm -rf $(ECO1)
