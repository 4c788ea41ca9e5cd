// L2 port: two clients, one request outstanding, registered at the pins.
module mmu_l2_port
  import mmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CLIENTS: 0 walker, 1 descriptor loader
  input  logic [1:0]           c_req_valid,
  output logic [1:0]           c_req_taken,
  input  logic [1:0][31:2]     c_req_addr,
  input  logic [1:0]           c_req_op,
  input  logic [1:0][63:0]     c_req_wdata,
  output logic [1:0]           c_rsp_valid,
  output logic [63:0]          c_rsp_data,
  output logic                 c_rsp_error,

  // PINS
  output logic                 l2_req_valid,
  input  logic                 l2_req_ready,   // drives the request register's load enable
  output logic [31:2]          l2_req_addr,
  output logic                 l2_req_op,
  output logic [63:0]          l2_req_wdata,
  input  logic                 l2_rsp_valid,
  output logic                 l2_rsp_ready,   // straight from a flop; the top gates it with the pin reset
  input  logic [63:0]          l2_rsp_data,
  input  logic                 l2_rsp_error
);

  logic        outstanding;    // a request was taken and its response is not delivered yet
  logic        free;
  logic        owner;
  logic        last_grant;
  logic [1:0]  grant;
  logic        load;
  logic        next_valid;
  logic [31:2] next_addr;
  logic        next_op;
  logic [63:0] next_wdata;
  logic        rsp_valid_q;
  logic        rsp_error_q;
  logic [63:0] rsp_data_q;
  logic        rsp_clk;

  // ARBITRATION, round robin
  // The port is free once the previous response is delivered, in that same cycle.
  assign free = (~outstanding | rsp_valid_q) & ~l2_req_valid;

  always_comb begin
    grant = 2'b00;
    if (free) begin
      if (c_req_valid == 2'b11) begin
        grant = last_grant ? 2'b01 : 2'b10;
      end else begin
        grant = c_req_valid;
      end
    end
  end

  assign c_req_taken = grant;

  always_ff @(posedge clk) begin
    if (|grant) begin
      owner <= grant[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant  <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (|grant) begin
        last_grant  <= grant[1];
        outstanding <= 1'b1;
      end else if (rsp_valid_q) begin
        outstanding <= 1'b0;
      end
    end
  end

  // REQUEST REGISTER
  // l2_req_ready reaches the load enable directly: a beat taken at this edge must
  // leave the pins at the same edge, and a flop in between would show it twice.
  // A grant needs an empty register, so a beat is never replaced before it is taken.
  assign load       = ~l2_req_valid | l2_req_ready;
  assign next_valid = |grant;
  assign next_addr  = grant[1] ? c_req_addr[1] : (grant[0] ? c_req_addr[0] : '0);
  assign next_op    = |(grant & c_req_op);
  assign next_wdata = (grant[1] ? c_req_wdata[1] : (grant[0] ? c_req_wdata[0] : '0)) & {64{next_op}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_addr  <= '0;
      l2_req_op    <= 1'b0;
      l2_req_wdata <= '0;
    end else if (load) begin
      l2_req_valid <= next_valid;
      l2_req_addr  <= next_addr;
      l2_req_op    <= next_op;
      l2_req_wdata <= next_wdata;
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rsp_ready <= 1'b0;
      rsp_valid_q  <= 1'b0;
      rsp_error_q  <= 1'b0;
    end else begin
      l2_rsp_ready <= 1'b1;
      rsp_valid_q  <= l2_rsp_valid & l2_rsp_ready;
      rsp_error_q  <= l2_rsp_valid & l2_rsp_ready & l2_rsp_error;
    end
  end

  mmu_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (l2_rsp_valid & l2_rsp_ready),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= l2_rsp_data;
  end

  // DELIVERY to the client that issued the request
  assign c_rsp_valid[0] = rsp_valid_q & ~owner;
  assign c_rsp_valid[1] = rsp_valid_q & owner;
  assign c_rsp_data     = rsp_data_q;
  assign c_rsp_error    = rsp_error_q;

endmodule
