#!/usr/bin/env python3
"""mutate.py with the mutants of the control strip and the clock gate enables added."""

import importlib.util
import pathlib

here = pathlib.Path(__file__).resolve().parent
specification = importlib.util.spec_from_file_location("mutate", here / "mutate.py")
mutate = importlib.util.module_from_spec(specification)
specification.loader.exec_module(mutate)

mutate.MUTANTS.update({
    # sequencer.inner_we stuck at 1
    "strip_inner_write_enable": [
        ("rtl/top/vtx_top_sequencer.sv",
         "  logic config_read_q;\n",
         "  logic config_read_q;\n  logic inner_we_register;\n\n  assign inner_we = 1'b1;\n"),
        ("rtl/top/vtx_top_sequencer.sv",
         "      inner_we <= 1'b0;\n",
         "      inner_we_register <= 1'b0;\n"),
        ("rtl/top/vtx_top_sequencer.sv",
         "      inner_we <= inner_pop;\n",
         "      inner_we_register <= inner_pop;\n"),
    ],
    # bus.reset inverted in the tile's pipe_enable
    "strip_pipe_enable_inverted": [
        ("rtl/tile/vtx_tile.sv",
         "assign pipe_enable = reset || !process_masked",
         "assign pipe_enable = !reset || !process_masked"),
    ],
    # the same term with AND in place of OR, which stops the pipe of an unmasked tile
    "strip_pipe_enable_fault": [
        ("rtl/tile/vtx_tile.sv",
         "assign pipe_enable = reset || !process_masked",
         "assign pipe_enable = reset && !process_masked"),
    ],
})

if __name__ == "__main__":
    mutate.main()
