#!/usr/bin/env python3
"""Copy the RTL and apply one surviving mutant of the sign-off draw to the copy."""

import argparse
import pathlib
import shutil
import sys

# Each edit replaces text that must occur exactly once in its file.
MUTANTS = {
    # bit 1 of 'step_mantissa[i]' stuck at 1 in 'shifted >= 14'(m)', in g_step[3] only
    "reciprocal": [
        ("rtl/tile/vtx_tile_reciprocal.sv",
         "                                               input logic [13:0] m3);\n"
         "    logic [13:0] shifted;\n"
         "    shifted = {remainder, 2'b11};\n"
         "    if (shifted >= m3) begin",
         "                                               input logic [13:0] m3, input logic [11:0] stuck);\n"
         "    logic [13:0] shifted;\n"
         "    shifted = {remainder, 2'b11};\n"
         "    if (shifted >= m3) begin"),
        ("rtl/tile/vtx_tile_reciprocal.sv",
         "end else if (shifted >= 14'(m)) begin",
         "end else if (shifted >= 14'(m | stuck)) begin"),
        ("rtl/tile/vtx_tile_reciprocal.sv",
         "divide_digit(step_remainder[i], {1'b1, step_mantissa[i]}, step_triple[i]);",
         "divide_digit(step_remainder[i], {1'b1, step_mantissa[i]}, step_triple[i],\n"
         "                          (i == 3) ? 12'd2 : 12'd0);"),
    ],
    # the same comparison with bit 2 stuck at 1, which does change the quotient
    "reciprocal_fault": [
        ("rtl/tile/vtx_tile_reciprocal.sv",
         "                                               input logic [13:0] m3);\n"
         "    logic [13:0] shifted;\n"
         "    shifted = {remainder, 2'b11};\n"
         "    if (shifted >= m3) begin",
         "                                               input logic [13:0] m3, input logic [11:0] stuck);\n"
         "    logic [13:0] shifted;\n"
         "    shifted = {remainder, 2'b11};\n"
         "    if (shifted >= m3) begin"),
        ("rtl/tile/vtx_tile_reciprocal.sv",
         "end else if (shifted >= 14'(m)) begin",
         "end else if (shifted >= 14'(m | stuck)) begin"),
        ("rtl/tile/vtx_tile_reciprocal.sv",
         "divide_digit(step_remainder[i], {1'b1, step_mantissa[i]}, step_triple[i]);",
         "divide_digit(step_remainder[i], {1'b1, step_mantissa[i]}, step_triple[i],\n"
         "                          (i == 3) ? 12'd4 : 12'd0);"),
    ],
    # sequencer.stub_we stuck at 1
    "stub_write_enable": [
        ("rtl/top/vtx_top_sequencer.sv",
         "  logic config_read_q;\n",
         "  logic config_read_q;\n  logic stub_we_register;\n\n  assign stub_we = 1'b1;\n"),
        ("rtl/top/vtx_top_sequencer.sv",
         "      stub_we <= 1'b0;\n",
         "      stub_we_register <= 1'b0;\n"),
        ("rtl/top/vtx_top_sequencer.sv",
         "      stub_we <= stub_pop;\n",
         "      stub_we_register <= stub_pop;\n"),
    ],
    # bit 2 of the remainder that step 2 writes into step_remainder[3] stuck at 1
    "reciprocal_remainder": [
        ("rtl/tile/vtx_tile_reciprocal.sv",
         "        step_remainder[i+1] <= divide_remainder(step_remainder[i], {1'b1, step_mantissa[i]}, step_triple[i], digit);",
         "        step_remainder[i+1] <= divide_remainder(step_remainder[i], {1'b1, step_mantissa[i]}, step_triple[i], digit)\n"
         "                               | ((i == 2) ? 12'd4 : 12'd0);"),
    ],
    # sequencer.stub_we stuck at 1 at pin we_in of the stub SRAM macro
    "stub_write_enable_pin": [
        ("rtl/common/vtx_sram_64x28.sv",
         "    .we_in(we_in),",
         "    .we_in(1'b1),"),
    ],
    # bit 5 of 'age + 6'd1' stuck at 1 in the window of the open event
    "window_age": [
        ("rtl/top/vtx_top_assembler.sv",
         "      age <= age + 6'd1;",
         "      age <= (age + 6'd1) | 6'd32;"),
    ],
    # 'valid_pipe[i]' stuck at 1 in intersection.busy
    "intersect_busy": [
        ("rtl/tile/vtx_tile_intersect.sv",
         "      busy = busy || valid_pipe[i];",
         "      busy = busy || 1'b1;"),
    ],
    # intersect_busy stuck at 1 in the tile's pipe_enable
    "pipe_enable_busy": [
        ("rtl/tile/vtx_tile.sv",
         "|| !process_masked || intersect_busy ||",
         "|| !process_masked || 1'b1 ||"),
    ],
    # bus.reset stuck at 1 in 'reset || !process_masked' of the tile's pipe_enable
    "pipe_enable_reset": [
        ("rtl/tile/vtx_tile.sv",
         "assign pipe_enable = reset || !process_masked",
         "assign pipe_enable = 1'b1 || !process_masked"),
    ],
    # bit 0 of the constant 14 inverted in the clear of bin 29 of bank 0
    "clear_late": [
        ("rtl/tile/vtx_tile_accumulator.sv",
         "(drain_cycle == 6'(bin / 2));",
         "(drain_cycle == ((bank == 0 && bin == 29) ? 6'd15 : 6'(bin / 2)));"),
    ],
    # 'drain_cycle == 6'(bin / 2)' inverted in the clear of bin 1 of bank 1
    "clear_inverted": [
        ("rtl/tile/vtx_tile_accumulator.sv",
         "(drain_cycle == 6'(bin / 2));",
         "((bank == 1 && bin == 1) ? (drain_cycle != 6'(bin / 2)) : (drain_cycle == 6'(bin / 2)));"),
    ],
    # bus.reset_in stuck at 0 as the condition of the bus stage's frame clear
    "bus_frame_reset": [
        ("rtl/tile/vtx_tile_bus.sv",
         "      frame <= 1'b0;\n",
         "      frame <= frame_in;\n"),
    ],
    # do_push stuck at 1 in the write of FIFO entry 7; only the outer FIFO is in the proof's unit
    "fifo_entry": [
        ("rtl/top/vtx_top_write_fifo.sv",
         "      if (do_push && write_pointer == POINTER_BITS'(i)) begin\n"
         "        entry_address[i] <= push_address;",
         "      if ((do_push || i == 7) && write_pointer == POINTER_BITS'(i)) begin\n"
         "        entry_address[i] <= push_address;"),
    ],
    # bit 6 of the tile's lost-vote count stuck at 0 where it accumulates
    "lost_count": [
        ("rtl/tile/vtx_tile_accumulator.sv",
         "      saturated <= saturated + SATURATED_BITS'(lost);",
         "      saturated <= (saturated + SATURATED_BITS'(lost)) & 7'h3f;"),
    ],
    # bus.a_index[1] inverted at the register output
    "lane_index": [
        ("rtl/tile/vtx_tile_bus.sv",
         "  // The valids are cleared",
         "  logic [4:0] a_index_register;\n\n  assign a_index = a_index_register ^ 5'b00010;\n\n"
         "  // The valids are cleared"),
        ("rtl/tile/vtx_tile_bus.sv",
         "    a_index <= a_index_in;\n",
         "    a_index_register <= a_index_in;\n"),
    ],
    # test_enable stuck at 1 at pin SE of the tile's pipe_gate
    "pipe_gate": [
        ("rtl/tile/vtx_tile.sv",
         "    .enable(pipe_enable),\n    .test_enable(scan_en),",
         "    .enable(pipe_enable),\n    .test_enable(1'b1),"),
    ],
    # bus.reset stuck at 0 as the condition of 'vote_valid <= 1'b0'
    "vote_reset": [
        ("rtl/tile/vtx_tile_select.sv",
         "    if (reset) begin\n      vote_valid <= 1'b0;",
         "    if (1'b0) begin\n      vote_valid <= 1'b0;"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("destination", type=pathlib.Path)
    arguments = parser.parse_args()

    source = pathlib.Path("rtl")
    target = arguments.destination / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    for path, old, new in MUTANTS[arguments.mutant]:
        file = arguments.destination / path
        text = file.read_text()
        count = text.count(old)
        if count != 1:
            print(f"mutate: {path}: expected one match of {old!r}, found {count}", file=sys.stderr)
            sys.exit(1)
        file.write_text(text.replace(old, new))


if __name__ == "__main__":
    main()
