# Equivalence proofs of surviving mutants, included by the Makefile

EQUIVALENCE_PROVE := tests/formal/equivalence/prove.sh
export EQUIVALENCE_JOBS ?= 2
EQUIVALENCE_TILE_RTL := rtl/vtx_pkg.sv rtl/common/vtx_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))

EQUIVALENCE_STUB_RTL := rtl/vtx_pkg.sv rtl/common/vtx_sram_64x28.sv models/fakeram7_64x28.sv \
  rtl/top/vtx_top_assembler.sv rtl/top/vtx_top_link_receiver.sv rtl/top/vtx_top_slot_table.sv \
  rtl/top/vtx_top_write_fifo.sv rtl/top/vtx_top_sequencer.sv rtl/top/vtx_top_bus_driver.sv \
  tests/formal/equivalence/stub_buffer_unit.sv
EQUIVALENCE_STUB_STATE := stub_sram.macro.memory stub_sram.macro.rd_out sequencer.frame_cycle \
  sequencer.load_slot sequencer.stub_count sequencer.head_ready sequencer.stub_read_q sequencer.stub_ce \
  sequencer.stub_we sequencer.stub_address sequencer.stub_word_valid sequencer.stub_holds_head \
  slot_table.waiting slot_table.busy slot_table.queue slot_table.read_pointer slot_table.write_pointer \
  slot_table.count assembler.open_slot assembler.next_slot assembler.stub.open_count \
  assembler.stub.next_count stub_fifo.entry_address stub_fifo.occupied stub_fifo.read_pointer \
  stub_fifo.write_pointer stub_fifo.count
EQUIVALENCE_ACCUMULATOR_RTL := rtl/vtx_pkg.sv rtl/common/vtx_clock_gate.sv rtl/tile/vtx_tile_accumulator.sv
EQUIVALENCE_PIPE_DOMAIN := --domain pipe_gate.gate.enable --valid sequencer.pair_valid \
  --valid 'intersection.valid_pipe*' --valid select.candidate_valid --valid select.vote_valid \
  --valid 'vote_delay.valid_delay*'

.PHONY: formal-equivalence formal-equivalence-quick formal-equivalence-fault
.PHONY: formal-equivalence-reciprocal formal-equivalence-reciprocal-remainder formal-equivalence-vote-reset
.PHONY: formal-equivalence-pipe-gate formal-equivalence-pipe-open formal-equivalence-clear
.PHONY: formal-equivalence-window-age formal-equivalence-stub-write-enable formal-equivalence-bus-frame
.PHONY: formal-equivalence-fifo-entry formal-equivalence-lost-count

formal-equivalence: formal-equivalence-reciprocal \
  formal-equivalence-reciprocal-remainder formal-equivalence-vote-reset formal-equivalence-pipe-gate \
  formal-equivalence-pipe-open formal-equivalence-clear formal-equivalence-window-age \
  formal-equivalence-bus-frame formal-equivalence-fifo-entry formal-equivalence-lost-count \
  formal-equivalence-stub-write-enable

# the proofs that take under a minute each, for CI
formal-equivalence-quick: formal-equivalence-reciprocal \
  formal-equivalence-reciprocal-remainder formal-equivalence-window-age formal-equivalence-bus-frame \
  formal-equivalence-clear

formal-equivalence-reciprocal:
	@$(EQUIVALENCE_PROVE) reciprocal reciprocal vtx_tile_reciprocal PASS "rtl/tile/vtx_tile_reciprocal.sv"

formal-equivalence-vote-reset:
	@$(EQUIVALENCE_PROVE) vote_reset vote_reset vtx_tile PASS "$(EQUIVALENCE_TILE_RTL)" \
	  --exempt select.vote_valid --export select.vote_valid --export select.candidate_valid

formal-equivalence-bus-frame:
	@$(EQUIVALENCE_PROVE) bus_frame_reset bus_frame_reset vtx_tile PASS "$(EQUIVALENCE_TILE_RTL)" \
	  --export bus.reset --export bus.frame

formal-equivalence-pipe-gate:
	@$(EQUIVALENCE_PROVE) pipe_gate_merged pipe_gate vtx_tile PASS "$(EQUIVALENCE_TILE_RTL)" \
	  $(EQUIVALENCE_PIPE_DOMAIN) --merge-all
	@$(EQUIVALENCE_PROVE) pipe_gate pipe_gate vtx_tile PASS "$(EQUIVALENCE_TILE_RTL)" $(EQUIVALENCE_PIPE_DOMAIN)

# Three more mutants that hold the pipe clock gate open, by the pipe_gate proof
formal-equivalence-pipe-open:
	@for mutant in intersect_busy pipe_enable_busy pipe_enable_reset; do \
	  EQUIVALENCE_MITER=pipe_gate_merged $(EQUIVALENCE_PROVE) $${mutant}_merged $$mutant vtx_tile PASS \
	    "$(EQUIVALENCE_TILE_RTL)" $(EQUIVALENCE_PIPE_DOMAIN) --merge-all || exit 1; \
	  EQUIVALENCE_MITER=pipe_gate $(EQUIVALENCE_PROVE) $$mutant $$mutant vtx_tile PASS \
	    "$(EQUIVALENCE_TILE_RTL)" $(EQUIVALENCE_PIPE_DOMAIN) || exit 1; \
	done

# stub_we stuck at 1 in the sequencer, and at the SRAM macro's pin
formal-equivalence-stub-write-enable:
	@$(EQUIVALENCE_PROVE) stub_write_enable stub_write_enable stub_buffer_unit PASS "$(EQUIVALENCE_STUB_RTL)" \
	  --exempt stub_sram.macro.memory --exempt stub_sram.macro.rd_out $(addprefix --export ,$(EQUIVALENCE_STUB_STATE))
	@EQUIVALENCE_MITER=stub_write_enable $(EQUIVALENCE_PROVE) stub_write_enable_pin stub_write_enable_pin \
	  stub_buffer_unit PASS "$(EQUIVALENCE_STUB_RTL)" --exempt stub_sram.macro.memory \
	  --exempt stub_sram.macro.rd_out $(addprefix --export ,$(EQUIVALENCE_STUB_STATE))

formal-equivalence-fifo-entry:
	@$(EQUIVALENCE_PROVE) fifo_entry fifo_entry outer_fifo_unit PASS "rtl/vtx_pkg.sv rtl/top/vtx_top_write_fifo.sv \
	  rtl/top/vtx_top_sequencer.sv tests/formal/equivalence/outer_fifo_unit.sv" \
	  --exempt outer_fifo.entry_address --exempt outer_fifo.entry_data --exempt sequencer.outer_address \
	  --exempt sequencer.outer_write_data \
	  $(addprefix --export outer_fifo.,entry_address entry_data occupied read_pointer write_pointer count)

formal-equivalence-reciprocal-remainder:
	@$(EQUIVALENCE_PROVE) reciprocal_remainder reciprocal_remainder vtx_tile_reciprocal PASS \
	  "rtl/tile/vtx_tile_reciprocal.sv" --exempt step_remainder --exempt step_quotient

formal-equivalence-window-age:
	@$(EQUIVALENCE_PROVE) window_age window_age vtx_top_assembler PASS \
	  "rtl/vtx_pkg.sv rtl/top/vtx_top_link_receiver.sv rtl/top/vtx_top_assembler.sv" \
	  --exempt age --export age --export window_active

# Bin 29 of bank 0 cleared in drain cycle 15, and bin 1 of bank 1 in drain cycles 1 to 47
formal-equivalence-clear:
	@$(EQUIVALENCE_PROVE) clear_late clear_late vtx_tile_accumulator PASS "$(EQUIVALENCE_ACCUMULATOR_RTL)" \
	  --exempt 'g_bank[[]0].g_group[[]3].g_bin[[]29].value' --export 'g_bank[0].g_group[3].g_bin[29].value' \
	  --export count_bank --export drain_cycle
	@EQUIVALENCE_MITER=clear_late $(EQUIVALENCE_PROVE) clear_inverted clear_inverted vtx_tile_accumulator PASS \
	  "$(EQUIVALENCE_ACCUMULATOR_RTL)" --exempt 'g_bank[[]1].g_group[[]0].g_bin[[]1].value' \
	  --export 'g_bank[1].g_group[0].g_bin[1].value' --export count_bank --export drain_cycle

formal-equivalence-lost-count:
	@$(EQUIVALENCE_PROVE) lost_count lost_count vtx_tile_accumulator PASS "$(EQUIVALENCE_ACCUMULATOR_RTL)" \
	  --export count --export count_bank --export drain_cycle

# Bit 2 of the same divisor changes the quotient, so the same proof must fail.
formal-equivalence-fault:
	@EQUIVALENCE_MITER=reciprocal $(EQUIVALENCE_PROVE) reciprocal_fault reciprocal_fault vtx_tile_reciprocal FAIL \
	  "rtl/tile/vtx_tile_reciprocal.sv"
