// AXI4-Lite slave on the divided clock, one read and one write outstanding.
// A write raises a request level that the core acknowledges on its next edge,
// together with whether it applied the write, and the response follows. A read
// names a word whose value the core domain registers two core edges later, and
// the data is taken two AXI cycles after the address. Both crossings are synchronous
// and timed, because axi_clk is divided from the core clock.
module rse_top_axi (
  input  logic        axi_clk,
  input  logic        reset_axi,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_request,
  output logic [9:0]  write_word,
  output logic [15:0] write_data,
  output logic [1:0]  write_strobe,
  input  logic        write_ack,
  input  logic        write_applied,

  output logic [9:0]  read_word,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Register map decode, by word offset
  function automatic logic mapped(input logic [9:0] word);
    mapped = (word <= 10'd2)
           || ((word >= 10'd4) && (word <= 10'd12))
           || ((word >= 10'd16) && (word <= 10'd27));
  endfunction

  logic aw_held;
  logic w_held;
  logic ar_held;
  logic [1:0] read_wait;
  logic write_start;
  logic write_done;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;
  logic unused_bits;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_take = s_axi_bvalid & s_axi_bready;
  assign r_take = s_axi_rvalid & s_axi_rready;

  // Write address and data
  // No writable field lies above bit 15, so only the low half is kept.
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  assign unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:16], s_axi_wstrb[3:2]};

  always_ff @(posedge axi_clk) begin
    if (reset_axi) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      aw_held <= (aw_held | aw_take) & ~b_take;
      w_held <= (w_held | w_take) & ~b_take;
      s_axi_awready <= ~(aw_held | aw_take) | b_take;
      s_axi_wready <= ~(w_held | w_take) | b_take;
    end
  end

  // Write transaction
  // An unmapped address is answered here and never reaches the core. The
  // acknowledge must be low again before the next request is raised.
  assign write_start = aw_held & w_held & ~write_request & ~s_axi_bvalid & ~write_ack;
  assign write_done = write_request & write_ack;

  always_ff @(posedge axi_clk) begin
    if (reset_axi) begin
      write_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (write_start && mapped(write_word)) begin
        write_request <= 1'b1;
      end else if (write_done) begin
        write_request <= 1'b0;
      end

      if (write_start && !mapped(write_word)) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_DECERR;
      end else if (write_done) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_applied ? RESP_OKAY : RESP_SLVERR;
      end else if (b_take) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Read address
  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset_axi) begin
      ar_held <= 1'b0;
      read_wait <= 2'b00;
      s_axi_arready <= 1'b0;
    end else begin
      ar_held <= (ar_held | ar_take) & ~r_take;
      read_wait <= {read_wait[0], ar_take};
      s_axi_arready <= ~(ar_held | ar_take) | r_take;
    end
  end

  // Read data
  // The core registered the addressed word on the core edge before this one,
  // so read_data is one core cycle old here.
  always_ff @(posedge axi_clk) begin
    if (read_wait[1]) begin
      s_axi_rdata <= mapped(read_word) ? read_data : 32'd0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset_axi) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_wait[1]) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= mapped(read_word) ? RESP_OKAY : RESP_DECERR;
    end else if (r_take) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
