// AHB-Lite slave on the fabric clock: register map, fabric registers and the core-domain crossing.
module mmu_ahb_slave (
  input  logic         clk,              // fab_clk
  input  logic         rst_n,            // fabric reset, asserted at an edge of clk
  input  logic         core_rst_n,       // core reset on fab_clk, asserted at an edge of clk
  input  logic         scan_en,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // CROSSING
  output logic         cross_req,
  output logic [3:0]   cross_reg,
  output logic [19:0]  cross_vpn,
  output logic [2:0]   cross_bits,
  output logic [11:0]  cross_index,
  input  logic         cross_ack,
  input  logic [31:0]  cross_rdata,
  input  logic [24:0]  cross_inspect     // INSPECT_DATA without its zero bits
);

  // REGISTER MAP, word offsets
  localparam logic [9:0] REG_ID      = 10'd0;
  localparam logic [9:0] REG_STATUS  = 10'd1;
  localparam logic [9:0] REG_FLUSH   = 10'd2;
  localparam logic [9:0] REG_INVLPG  = 10'd3;
  localparam logic [9:0] REG_PCOUNT  = 10'd4;
  localparam logic [9:0] REG_PCLEAR  = 10'd5;
  localparam logic [9:0] REG_PINJECT = 10'd6;
  localparam logic [9:0] REG_CONTROL = 10'd7;
  localparam logic [9:0] REG_INDEX   = 10'd8;
  localparam logic [9:0] REG_TAG     = 10'd9;
  localparam logic [9:0] REG_DATA    = 10'd10;

  localparam logic [31:0] ID_VALUE = 32'h4D4D_5501;

  // The crossing carries a word offset in 3:0. CONTROL is the one core register that is both read and
  // written, so its read crosses as code 15, which no register has.
  localparam logic [3:0] CROSS_CONTROL_READ = 4'd15;

  // ADDRESS PHASE DECODE
  logic       taken;
  logic [9:0] offset;
  logic       format_ok;
  logic       core_reg;
  logic       fabric_reg;
  logic       core_effect;
  logic       decode_error;

  assign taken     = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign offset    = ahb_haddr[11:2];
  assign format_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);

  assign core_reg = (offset == REG_FLUSH) || (offset == REG_INVLPG) || (offset == REG_PCOUNT) ||
                    (offset == REG_PCLEAR) || (offset == REG_PINJECT) || (offset == REG_TAG) ||
                    (offset == REG_CONTROL);

  assign fabric_reg = (offset == REG_ID) || (offset == REG_STATUS) || (offset == REG_INDEX) ||
                      (offset == REG_DATA);

  // Reads of write-only and writes of read-only core registers do nothing, so they are
  // answered here without the crossing.
  assign core_effect = ahb_hwrite ? ((offset == REG_FLUSH) || (offset == REG_INVLPG) ||
                                     (offset == REG_PCLEAR) || (offset == REG_PINJECT) || (offset == REG_CONTROL))
                                  : ((offset == REG_PCOUNT) || (offset == REG_TAG) || (offset == REG_CONTROL));

  assign decode_error = !format_ok || !(core_reg || fabric_reg) || (core_reg && !core_rst_n);

  // ADDRESS PHASE CAPTURE
  // These flops take no reset: a transfer taken at the edge that ends the synchronised reset
  // must be served. One taken at an earlier edge is dropped in its data phase.
  logic       first_q;            // first cycle of a data phase
  logic       cap_core_q;
  logic       cap_index_q;
  logic       cap_read_q;
  logic [3:0] cap_reg_q;

  always_ff @(posedge clk) begin
    first_q <= taken;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      cap_core_q  <= core_effect && !decode_error;
      cap_index_q <= ahb_hwrite && (offset == REG_INDEX) && !decode_error;
      cap_read_q  <= !ahb_hwrite;
      cap_reg_q   <= (!ahb_hwrite && (offset == REG_CONTROL)) ? CROSS_CONTROL_READ : offset[3:0];
    end
  end

  // FABRIC REGISTERS
  // INSPECT_INDEX keeps the structure in 1:0 and the entry in 11:2.
  logic [11:0] index_q;
  logic [11:0] index_d;
  logic        index_write;

  assign index_write = first_q && cap_index_q && rst_n;
  assign index_d     = index_write ? {ahb_hwdata[17:8], ahb_hwdata[1:0]} : index_q;

  always_ff @(posedge clk) begin
    if (index_write) begin
      index_q <= index_d;
    end else if (!rst_n) begin
      index_q <= '0;
    end
  end

  // CORE-DOMAIN DATA PHASE
  // A phase is dropped while the fabric reset is low.
  logic core_start;
  logic core_phase;
  logic abort;
  logic wait_q;
  logic answered;
  logic finish_ok;
  logic finish_error;
  logic in_progress;

  assign core_start   = first_q && cap_core_q;
  assign core_phase   = core_start || wait_q;
  assign abort        = !rst_n;
  assign finish_error = core_phase && !abort && !core_rst_n;
  assign finish_ok    = core_phase && !abort && core_rst_n && answered;

  always_ff @(posedge clk) begin
    wait_q <= core_phase && !abort && !finish_error && !finish_ok;
  end

  mmu_ahb_fabric_side u_fabric_side (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .send        (core_phase && !abort),
    .send_reg    (cap_reg_q),
    .send_vpn    (ahb_hwdata[31:12]),
    .send_bits   (ahb_hwdata[2:0]),
    .send_index  (index_q),
    .answered    (answered),
    .in_progress (in_progress),
    .cross_req   (cross_req),
    .cross_reg   (cross_reg),
    .cross_vpn   (cross_vpn),
    .cross_bits  (cross_bits),
    .cross_index (cross_index),
    .cross_ack   (cross_ack)
  );

  // INSPECTION DATA
  logic [24:0] inspect_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inspect_data_q <= '0;
    end else if (finish_ok && (cap_reg_q == REG_TAG[3:0])) begin
      inspect_data_q <= cross_inspect;
    end
  end

  // READ DATA OF THE FABRIC REGISTERS
  // INSPECT_INDEX is read through its next value, so a read right behind a write sees it.
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (!ahb_hwrite) begin
      case (offset)
        REG_ID:     local_rdata = ID_VALUE;
        REG_STATUS: local_rdata = {30'd0, in_progress, !core_rst_n};
        REG_INDEX:  local_rdata = {14'd0, index_d[11:2], 6'd0, index_d[1:0]};
        REG_DATA:   local_rdata = {inspect_data_q[24:5], 7'd0, inspect_data_q[4:0]};
        default:    local_rdata = 32'd0;
      endcase
    end
  end

  // RESPONSE REGISTERS
  // ERROR takes two cycles: hreadyout low then high, hresp high in both. An ERROR whose first
  // cycle fell in the reset gets no second one.
  logic error_first_q;

  always_ff @(posedge clk) begin
    error_first_q <= (taken && decode_error) || finish_error;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      ahb_hreadyout <= !decode_error && !core_effect;
      ahb_hresp     <= decode_error;
      ahb_hrdata    <= (decode_error || core_effect) ? 32'd0 : local_rdata;
    end else if (error_first_q && rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
      ahb_hrdata    <= 32'd0;
    end else if (finish_error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
      ahb_hrdata    <= 32'd0;
    end else if (finish_ok) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= cap_read_q ? cross_rdata : 32'd0;
    end else if (core_phase && !abort) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end
  end

endmodule
