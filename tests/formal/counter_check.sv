// Properties of one 32-bit counter of vtx_top, from its inputs at vtx_top_counters to its reads
module counter_check #(
  parameter logic [5:0] ADDRESS = 6'h10
) (
  input logic        clk,
  input logic        axi_clk,

  input logic        reset_known,
  input logic        core_in_reset,
  input logic        clear_requested,
  input logic        axi_known,

  input logic [31:0] increment,
  input logic [31:0] count,

  input logic        read_accepted,
  input logic [5:0]  read_address,
  input logic        write_completed,
  input logic [5:0]  write_address,
  input logic        rvalid,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        bvalid,
  input logic [1:0]  bresp
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // the edge just taken
  logic sampled = 1'b0;
  logic landing_known = 1'b0;
  logic [31:0] count_before;
  logic reset_sampled;
  logic clear_sampled;
  logic [31:0] taken;
  logic [31:0] landing;
  logic [32:0] sum;

  // A count sampled while the core is in reset is lost, so it is taken as 0 here.
  always_ff @(posedge clk) begin
    sampled <= reset_known && axi_known;
    landing_known <= sampled;
    count_before <= count;
    reset_sampled <= core_in_reset;
    clear_sampled <= clear_requested;
    taken <= core_in_reset ? 32'd0 : increment;
    landing <= taken;
  end

  assign sum = {1'b0, count_before} + {1'b0, landing};

  // step relations
  always_comb begin
    if (sampled && reset_sampled) begin
      core_reset_value: assert (count == 32'd0);
    end
    if (sampled && !reset_sampled && clear_sampled) begin
      clear_value: assert (count == 32'd0);
    end
    if (landing_known && !reset_sampled && !clear_sampled) begin
      count_step: assert (count == sum[31:0]);
      if (sum[32]) begin
        count_wrap: assert (count == 32'(sum - 33'h1_0000_0000) && count < count_before);
      end
    end
  end

  // covers
  always_comb begin
    if (landing_known && !reset_sampled && !clear_sampled) begin
      wrap_seen: cover (sum[32] && count_before == 32'hFFFF_FFFF);
    end
    if (sampled && !reset_sampled && clear_sampled) begin
      clear_over_count_seen: cover (landing != 32'd0 && count_before != 32'd0);
    end
  end

  // reads and writes at the register interface
  logic read_mine = 1'b0;
  logic write_mine = 1'b0;
  logic [31:0] read_expected;
  logic read_after_clear;

  always_ff @(posedge axi_clk) begin
    if (read_accepted) begin
      read_mine <= reset_known && axi_known && read_address == ADDRESS;
      read_expected <= core_in_reset ? 32'd0 : count;
      read_after_clear <= clear_requested;
    end
    if (write_completed) begin
      write_mine <= write_address == ADDRESS;
    end
  end

  always_comb begin
    if (axi_known && rvalid && read_mine) begin
      read_value: assert (rdata == read_expected && rresp == OKAY);
    end
    if (axi_known && rvalid && read_mine && read_after_clear) begin
      read_cleared: assert (rdata == 32'd0);
    end
    if (axi_known && bvalid && write_mine) begin
      write_refused: assert (bresp == SLVERR);
    end
  end

  always_comb begin
    if (axi_known && rvalid && read_mine) begin
      read_seen: cover (rdata != 32'd0);
      read_cleared_seen: cover (read_after_clear);
    end
  end

endmodule
