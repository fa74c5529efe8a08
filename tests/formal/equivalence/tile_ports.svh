// Tile miter ports and the two copies, shared by the tile proofs
  logic        initial_equal;
  logic        registers_equal;
  logic        next_equal;
  logic        original_bus_frame_out, mutant_bus_frame_out;
  logic        original_bus_reset_out, mutant_bus_reset_out;
  logic        original_bus_a_valid_out, mutant_bus_a_valid_out;
  logic [4:0]  original_bus_a_index_out, mutant_bus_a_index_out;
  logic [33:0] original_bus_a_data_out, mutant_bus_a_data_out;
  logic        original_bus_b_valid_out, mutant_bus_b_valid_out;
  logic [1:0]  original_bus_b_kind_out, mutant_bus_b_kind_out;
  logic [2:0]  original_bus_b_index_out, mutant_bus_b_index_out;
  logic [33:0] original_bus_b_data_out, mutant_bus_b_data_out;
  logic        original_chain_marker_out, mutant_chain_marker_out;
  logic [6:0]  original_chain_sum0_out, mutant_chain_sum0_out;
  logic [6:0]  original_chain_sum1_out, mutant_chain_sum1_out;
  logic [8:0]  original_chain_sat_out, mutant_chain_sat_out;
  logic [3:0]  original_scan_out, mutant_scan_out;
  logic        outputs_equal;

  assign outputs_equal =
    {original_bus_frame_out, original_bus_reset_out, original_bus_a_valid_out, original_bus_a_index_out,
     original_bus_a_data_out, original_bus_b_valid_out, original_bus_b_kind_out, original_bus_b_index_out,
     original_bus_b_data_out, original_chain_marker_out, original_chain_sum0_out, original_chain_sum1_out,
     original_chain_sat_out, original_scan_out}
    == {mutant_bus_frame_out, mutant_bus_reset_out, mutant_bus_a_valid_out, mutant_bus_a_index_out,
        mutant_bus_a_data_out, mutant_bus_b_valid_out, mutant_bus_b_kind_out, mutant_bus_b_index_out,
        mutant_bus_b_data_out, mutant_chain_marker_out, mutant_chain_sum0_out, mutant_chain_sum1_out,
        mutant_chain_sat_out, mutant_scan_out};
