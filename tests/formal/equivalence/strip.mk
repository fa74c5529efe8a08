# Equivalence proofs that z3 has not decided, included by the Makefile

STRIP_PROVE := tests/formal/equivalence/strip_prove.sh

.PHONY: formal-equivalence-open formal-equivalence-strip-pipe-enable-inverted
.PHONY: formal-equivalence-strip-inner-write-enable formal-equivalence-strip-fault

# Both proofs ran out of time undecided, so this target fails until they finish.
formal-equivalence-open: formal-equivalence-strip-pipe-enable-inverted formal-equivalence-strip-inner-write-enable

formal-equivalence-strip-pipe-enable-inverted:
	@$(STRIP_PROVE) strip_pipe_enable_inverted_merged strip_pipe_enable_inverted vtx_tile PASS \
	  "$(EQUIVALENCE_TILE_RTL)" $(EQUIVALENCE_PIPE_DOMAIN) --merge-all --export pipe_gate.gate.enable
	@$(STRIP_PROVE) strip_pipe_enable_inverted strip_pipe_enable_inverted vtx_tile PASS \
	  "$(EQUIVALENCE_TILE_RTL)" $(EQUIVALENCE_PIPE_DOMAIN) --export pipe_gate.gate.enable

STRIP_INNER_RTL := rtl/vtx_pkg.sv rtl/common/vtx_sram_256x34.sv models/fakeram7_256x34.sv \
  rtl/top/vtx_top_assembler.sv rtl/top/vtx_top_link_receiver.sv rtl/top/vtx_top_slot_table.sv \
  rtl/top/vtx_top_write_fifo.sv rtl/top/vtx_top_sequencer.sv rtl/top/vtx_top_bus_driver.sv \
  tests/formal/equivalence/strip_inner_buffer_unit.sv
STRIP_INNER_STATE := inner_sram.macro.memory inner_sram.macro.rd_out sequencer.frame_cycle \
  sequencer.load_slot sequencer.inner_count sequencer.head_ready sequencer.inner_read_q sequencer.inner_ce \
  sequencer.inner_we sequencer.inner_address sequencer.inner_word_valid sequencer.inner_holds_head \
  slot_table.waiting slot_table.busy slot_table.queue slot_table.read_pointer slot_table.write_pointer \
  slot_table.count assembler.open_slot assembler.next_slot assembler.inner.open_count \
  assembler.inner.next_count inner_fifo.entry_address inner_fifo.occupied inner_fifo.read_pointer \
  inner_fifo.write_pointer inner_fifo.count

formal-equivalence-strip-inner-write-enable:
	@$(STRIP_PROVE) strip_inner_write_enable strip_inner_write_enable strip_inner_buffer_unit PASS \
	  "$(STRIP_INNER_RTL)" --exempt inner_sram.macro.memory --exempt inner_sram.macro.rd_out \
	  $(addprefix --export ,$(STRIP_INNER_STATE))

# An enable that stops the pipe of an unmasked tile changes the votes, so the merged check must fail.
formal-equivalence-strip-fault:
	@EQUIVALENCE_MITER=strip_pipe_enable_inverted_merged $(STRIP_PROVE) strip_pipe_enable_fault \
	  strip_pipe_enable_fault vtx_tile FAIL "$(EQUIVALENCE_TILE_RTL)" $(EQUIVALENCE_PIPE_DOMAIN) --merge-all \
	  --export pipe_gate.gate.enable
