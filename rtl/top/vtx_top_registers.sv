// AXI4-Lite register file in the register clock domain. It holds the staged configuration, the commit
// request and the counter clear, and reads the core's counters and status directly, which is a timed
// path because the two clocks are related. One write and one read are taken at a time, and a write
// takes effect in the cycle in which the second of its address and data is accepted. The handshake
// outputs follow the reset pin itself, while every register waits for the synchronized reset.
module vtx_top_registers (
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,
  input  logic        axi_reset,

  input  logic [7:2]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:2]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        core_reset,
  input  logic        commit_acknowledge,
  output logic        commit_request,
  output logic        clear_counters,
  input  logic [31:0] events_accepted,
  input  logic [31:0] events_dropped,
  input  logic [31:0] inner_words_dropped,
  input  logic [31:0] outer_words_dropped,
  input  logic [31:0] stub_words_dropped,
  input  logic [31:0] candidates_sent,
  input  logic [31:0] saturated_votes,
  input  logic [31:0] peaks_dropped,

  output logic [11:0] x_min,
  output logic [11:0] x_max,
  output logic [11:0] y_min,
  output logic [11:0] y_max,
  output logic [7:0]  win_x,
  output logic [7:0]  win_y,
  output logic [1:0]  seg_qmin,
  output logic [3:0]  stub_qmin,
  output logic [11:0] x_origin,
  output logic [3:0]  r_shift,
  output logic [11:0] y_origin,
  output logic [3:0]  t_shift,
  output logic [15:0] tile_mask,
  output logic [8:0]  threshold
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h5654_5831;

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] CUT_X = 6'h04;
  localparam logic [5:0] CUT_Y = 6'h05;
  localparam logic [5:0] WINDOW = 6'h06;
  localparam logic [5:0] BINMAP = 6'h07;
  localparam logic [5:0] TILE_MASK = 6'h08;
  localparam logic [5:0] PEAK = 6'h09;
  localparam logic [5:0] EVENTS_ACCEPTED = 6'h10;
  localparam logic [5:0] EVENTS_DROPPED = 6'h11;
  localparam logic [5:0] WORDS_DROPPED_INNER = 6'h12;
  localparam logic [5:0] WORDS_DROPPED_OUTER = 6'h13;
  localparam logic [5:0] WORDS_DROPPED_STUB = 6'h14;
  localparam logic [5:0] CANDIDATES_SENT = 6'h15;
  localparam logic [5:0] SATURATED_VOTES = 6'h16;
  localparam logic [5:0] PEAKS_DROPPED = 6'h17;

  logic handshake_open;
  logic write_response_valid;
  logic read_response_valid;

  logic address_held;
  logic [5:0] held_address;
  logic data_held;
  logic [31:0] held_data;
  logic [3:0] held_strobe;

  logic address_accept;
  logic data_accept;
  logic write;
  logic [5:0] write_address;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic staged_write;
  logic write_error;
  logic commit_pending;
  logic core_reset_seen;
  logic cancel;
  logic request_base;

  logic read;
  logic [31:0] read_value;
  logic read_error;

  // handshakes
  // The pin closes every handshake as it falls, two edges before the synchronized reset arrives, so no
  // request is taken and no response is shown while it is low. Its rise changes nothing here, because
  // the synchronized reset then holds the readies low and the response flops clear for two more edges.
  assign handshake_open = s_axi_aresetn & ~axi_reset;
  assign s_axi_bvalid = s_axi_aresetn & write_response_valid;
  assign s_axi_rvalid = s_axi_aresetn & read_response_valid;

  // write channel
  assign s_axi_awready = handshake_open & ~address_held & ~write_response_valid;
  assign s_axi_wready = handshake_open & ~data_held & ~write_response_valid;
  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign write = (address_held | address_accept) & (data_held | data_accept);
  assign write_address = address_held ? held_address : s_axi_awaddr[7:2];
  assign write_data = data_held ? held_data : s_axi_wdata;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mask[8*i +: 8] = {8{data_held ? held_strobe[i] : s_axi_wstrb[i]}};
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response_valid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      address_held <= (address_held | address_accept) & ~write;
      data_held <= (data_held | data_accept) & ~write;
      if (write) begin
        write_response_valid <= 1'b1;
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_accept) begin
      held_address <= s_axi_awaddr[7:2];
    end
    if (data_accept) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // write decode
  assign commit_pending = commit_request ^ commit_acknowledge;
  assign staged_write = (write_address == CUT_X) | (write_address == CUT_Y) | (write_address == WINDOW)
                      | (write_address == BINMAP) | (write_address == TILE_MASK) | (write_address == PEAK);
  assign write_error = staged_write ? commit_pending : write_address != CTRL;

  // staged registers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      x_min <= 12'h800;
      x_max <= 12'h7ff;
      y_min <= 12'h800;
      y_max <= 12'h7ff;
      win_x <= 8'hff;
      win_y <= 8'hff;
      seg_qmin <= 2'd0;
      stub_qmin <= 4'd0;
      x_origin <= 12'h000;
      r_shift <= 4'd6;
      y_origin <= 12'hf00;
      t_shift <= 4'd6;
      tile_mask <= 16'd0;
      threshold <= 9'd1;
    end else if (write && staged_write && !commit_pending) begin
      case (write_address)
        CUT_X: begin
          x_min <= (x_min & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
          x_max <= (x_max & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
        end
        CUT_Y: begin
          y_min <= (y_min & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
          y_max <= (y_max & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
        end
        WINDOW: begin
          win_x <= (win_x & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
          win_y <= (win_y & ~write_mask[15:8]) | (write_data[15:8] & write_mask[15:8]);
          seg_qmin <= (seg_qmin & ~write_mask[17:16]) | (write_data[17:16] & write_mask[17:16]);
          stub_qmin <= (stub_qmin & ~write_mask[23:20]) | (write_data[23:20] & write_mask[23:20]);
        end
        BINMAP: begin
          x_origin <= (x_origin & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
          r_shift <= (r_shift & ~write_mask[15:12]) | (write_data[15:12] & write_mask[15:12]);
          y_origin <= (y_origin & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
          t_shift <= (t_shift & ~write_mask[31:28]) | (write_data[31:28] & write_mask[31:28]);
        end
        TILE_MASK: begin
          tile_mask <= (tile_mask & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        end
        PEAK: begin
          threshold <= (threshold & ~write_mask[8:0]) | (write_data[8:0] & write_mask[8:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // commit request and counter clear
  // A core reset cancels the request pending when it starts, while a request made during the reset
  // stays pending until the core commits it after the reset.
  assign cancel = core_reset & ~core_reset_seen;
  assign request_base = cancel ? commit_acknowledge : commit_request;

  always_ff @(posedge axi_clk) begin
    core_reset_seen <= core_reset;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      commit_request <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      if (write && write_address == CTRL && write_mask[0] && write_data[0]
          && request_base == commit_acknowledge) begin
        commit_request <= ~request_base;
      end else begin
        commit_request <= request_base;
      end
      clear_counters <= write & (write_address == CTRL) & write_mask[8] & write_data[8];
    end
  end

  // read channel
  assign s_axi_arready = handshake_open & ~read_response_valid;
  assign read = s_axi_arvalid & s_axi_arready;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (s_axi_araddr[7:2])
      ID: read_value = ID_VALUE;
      STATUS: read_value = {30'd0, core_reset, commit_pending};
      CUT_X: read_value = {4'd0, x_max, 4'd0, x_min};
      CUT_Y: read_value = {4'd0, y_max, 4'd0, y_min};
      WINDOW: read_value = {8'd0, stub_qmin, 2'd0, seg_qmin, win_y, win_x};
      BINMAP: read_value = {t_shift, y_origin, r_shift, x_origin};
      TILE_MASK: read_value = {16'd0, tile_mask};
      PEAK: read_value = {23'd0, threshold};
      EVENTS_ACCEPTED: read_value = core_reset ? 32'd0 : events_accepted;
      EVENTS_DROPPED: read_value = core_reset ? 32'd0 : events_dropped;
      WORDS_DROPPED_INNER: read_value = core_reset ? 32'd0 : inner_words_dropped;
      WORDS_DROPPED_OUTER: read_value = core_reset ? 32'd0 : outer_words_dropped;
      WORDS_DROPPED_STUB: read_value = core_reset ? 32'd0 : stub_words_dropped;
      CANDIDATES_SENT: read_value = core_reset ? 32'd0 : candidates_sent;
      SATURATED_VOTES: read_value = core_reset ? 32'd0 : saturated_votes;
      PEAKS_DROPPED: read_value = core_reset ? 32'd0 : peaks_dropped;
      default: read_error = 1'b1;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_response_valid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read) begin
      read_response_valid <= 1'b1;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
      s_axi_rdata <= read_value;
    end else if (s_axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

endmodule
