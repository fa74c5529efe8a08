# Power breakdown of the sign-off power runs of vtx_tile and vtx_top, included by the Makefile

POWER_SIGNOFF ?= build/signoff
POWER_BUILD ?= build
POWER_OUT := build/power_breakdown
POWER_TILE_ODB := $(POWER_BUILD)/vtx_tile/9_1_eco.odb
POWER_TOP_ODB := $(POWER_BUILD)/vtx_top/6_final.odb
OPENROAD ?= openroad

# connectivity of one database: $(1) database, $(2) name
define power_connectivity
	@mkdir -p $(POWER_OUT)
	@echo "openroad flow/power_breakdown/connectivity.tcl $(1)"
	@POWER_ODB=$(1) POWER_CONNECTIVITY=$(POWER_OUT)/$(2).connectivity.tsv \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/power_breakdown/connectivity.tcl \
	  > $(POWER_OUT)/$(2).connectivity.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/$(2).connectivity.log; echo "connectivity of $(1) failed"; exit 1; }
endef

.PHONY: power-breakdown
power-breakdown:
	$(call power_connectivity,$(POWER_TILE_ODB),vtx_tile)
	$(call power_connectivity,$(POWER_TOP_ODB),vtx_top)
	python3 flow/power_breakdown/power_breakdown.py tile $(POWER_SIGNOFF)/vtx_tile \
	  $(POWER_OUT)/vtx_tile.connectivity.tsv $(POWER_OUT)
	python3 flow/power_breakdown/power_breakdown.py top $(POWER_SIGNOFF)/vtx_top \
	  $(POWER_OUT)/vtx_top.connectivity.tsv $(POWER_OUT) --tile $(POWER_SIGNOFF)/vtx_tile \
	  --limits signoff/vtx_top.limits.toml
