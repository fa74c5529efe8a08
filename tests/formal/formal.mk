# Formal proofs of the top's 32-bit counters, included by the Makefile

SBY ?= sby
FORMAL := build/formal
FORMAL_SBY := tests/formal/counters.sby
FORMAL_RESULT := tests/formal/sby_result.sh
FORMAL_TASKS := proof cover

.PHONY: formal-counters formal-counters-fault

# The proof and its cover, two solver processes at most
formal-counters:
	@rm -rf $(addprefix $(FORMAL)/counters_,$(FORMAL_TASKS)) && mkdir -p $(FORMAL)
	@echo "sby $(FORMAL_SBY) $(FORMAL_TASKS)"
	@start=$$(date +%s); \
	$(SBY) -f -j 2 --prefix $(FORMAL)/counters $(FORMAL_SBY) $(FORMAL_TASKS) > $(FORMAL)/counters.log 2>&1; \
	status=0; \
	for task in $(FORMAL_TASKS); do \
	  $(FORMAL_RESULT) $(FORMAL)/counters_$$task PASS || status=1; \
	done; \
	echo "formal-counters: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# PEAKS_DROPPED cut to 31 bits in a copy of the RTL. The proof must fail, and only at that counter's step.
FORMAL_FAULT_LINE := peaks_dropped <= peaks_dropped + 32'(dropped_step);
FORMAL_FAULT_CUT := peaks_dropped <= {1'b0, peaks_dropped[30:0] + 31'(dropped_step)};

formal-counters-fault:
	@rm -rf $(FORMAL)/counters_cut $(FORMAL)/counters_fault && mkdir -p $(FORMAL)/counters_cut
	@cp -r rtl $(FORMAL)/counters_cut/
	@sed -i "s/$(FORMAL_FAULT_LINE)/$(FORMAL_FAULT_CUT)/" $(FORMAL)/counters_cut/rtl/top/vtx_top_counters.sv
	@grep -qF "$(FORMAL_FAULT_CUT)" $(FORMAL)/counters_cut/rtl/top/vtx_top_counters.sv \
	  || { echo "the cut did not apply to $(FORMAL)/counters_cut/rtl/top/vtx_top_counters.sv"; exit 1; }
	@echo "sby $(FORMAL_SBY) fault"
	@$(SBY) -f -j 2 --prefix $(FORMAL)/counters $(FORMAL_SBY) fault > $(FORMAL)/counters_fault.log 2>&1; \
	$(FORMAL_RESULT) $(FORMAL)/counters_fault FAIL check_peaks_dropped.count_step
