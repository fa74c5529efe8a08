// Candidate words of a finished event, one a cycle
module vtx_top_candidate_output (
  input  logic        clk,
  input  logic        reset,

  input  logic        done,
  input  logic [7:0]  done_number,
  input  logic [2:0]  done_count,
  input  logic [15:0] done_word [4],

  output logic        cand_valid,
  output logic [23:0] cand_data,
  output logic        cand_last
);

  logic active;
  logic [1:0] index;
  logic [2:0] count;
  logic [7:0] number;
  logic [15:0] word [4];
  logic final_word;

  always_ff @(posedge clk) begin
    if (done) begin
      number <= done_number;
      count <= done_count;
      for (int k = 0; k < 4; k++) begin
        word[k] <= done_word[k];
      end
    end
  end

  // An event without a peak still sends one word, with cand_valid low and a zero bin and value.
  assign final_word = (count == 3'd0) | ({1'b0, index} == count - 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      index <= 2'd0;
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
      cand_data <= 24'd0;
    end else begin
      if (done) begin
        active <= 1'b1;
        index <= 2'd0;
      end else if (active) begin
        active <= ~final_word;
        index <= index + 2'd1;
      end
      cand_valid <= active & (count != 3'd0);
      cand_last <= active & final_word;
      if (active) begin
        cand_data <= {number, count == 3'd0 ? 16'd0 : word[index]};
      end else begin
        cand_data <= 24'd0;
      end
    end
  end

endmodule
