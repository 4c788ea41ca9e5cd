// Page-directory cache: two SRAM ways of 64 sets, valid bits in flops.
module mmu_pdc (
  input  logic        clk,
  input  logic        rst_n,

  // LOOKUP, result in the cycle after read_valid
  input  logic        read_valid,
  input  logic [9:0]  read_index,       // VPN[19:10]: tag [9:6], set [5:0]
  output logic        hit,
  output logic [19:0] pt_base,
  output logic        us,
  output logic        rw,
  output logic        parity_error,     // a matching way with bad parity, dropped at this edge

  // FILL, a free way first, else round robin
  input  logic        fill_valid,
  input  logic [9:0]  fill_index,
  input  logic [19:0] fill_pt_base,
  input  logic        fill_us,
  input  logic        fill_rw,
  input  logic        inject_arm,
  output logic        inject_used,

  // INVALIDATION
  input  logic        clear_all
);

  // WORD LAYOUT
  localparam int TAG_LSB    = 0;
  localparam int BASE_LSB   = 4;
  localparam int US_BIT     = 24;
  localparam int RW_BIT     = 25;
  localparam int SPARE_BIT  = 26;
  localparam int PARITY_BIT = 27;

  logic [1:0][27:0] rdata;
  logic [27:0]      wdata;
  logic [26:0]      payload;
  logic [1:0]       way_ce;
  logic [1:0]       fill_way;
  logic [5:0]       address;

  logic             read_q;
  logic [9:0]       index_q;

  logic [1:0][63:0] valid_bits;
  logic [63:0]      fill_select;
  logic [63:0]      read_select;
  logic [1:0]       fill_free;
  logic             rotate;

  logic [1:0]       match;
  logic [1:0]       error;
  logic [1:0]       select;
  logic [27:0]      word;

  // FILL WORD AND WAY
  assign payload[BASE_LSB-1:TAG_LSB] = fill_index[9:6];
  assign payload[US_BIT-1:BASE_LSB]  = fill_pt_base;
  assign payload[US_BIT]             = fill_us;
  assign payload[RW_BIT]             = fill_rw;
  assign payload[SPARE_BIT]          = 1'b0;
  assign wdata[PARITY_BIT-1:0]       = payload;
  assign wdata[PARITY_BIT]           = (^payload) ^ inject_arm;
  assign inject_used                 = fill_valid & inject_arm;

  assign fill_free[0] = ~valid_bits[0][fill_index[5:0]];
  assign fill_free[1] = ~valid_bits[1][fill_index[5:0]];

  always_comb begin
    if (fill_free[0]) begin
      fill_way = 2'b01;
    end else if (fill_free[1]) begin
      fill_way = 2'b10;
    end else begin
      fill_way = rotate ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 1'b0;
    end else if (fill_valid && !(|fill_free)) begin
      rotate <= ~rotate;
    end
  end

  // WAY MACROS
  assign address = fill_valid ? fill_index[5:0] : read_index[5:0];

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_ce[w] = read_valid | (fill_valid & fill_way[w]);

    mmu_sram_64x28 u_sram (
      .clk   (clk),
      .ce    (way_ce[w]),
      .we    (fill_valid),
      .addr  (address),
      .wdata (wdata),
      .rdata (rdata[w])
    );
  end

  // COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_valid & ~fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      index_q <= read_index;
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      match[w]  = read_q & valid_bits[w][index_q[5:0]] & (rdata[w][BASE_LSB-1:TAG_LSB] == index_q[9:6]);
      error[w]  = match[w] & (^rdata[w]);
      select[w] = match[w] & ~error[w];
    end
    word = (rdata[0] & {28{select[0]}}) | (rdata[1] & {28{select[1]}});
  end

  assign hit          = |select;
  assign pt_base      = word[US_BIT-1:BASE_LSB];
  assign us           = word[US_BIT];
  assign rw           = word[RW_BIT];
  assign parity_error = |error;

  // VALID BITS
  assign fill_select = 64'd1 << fill_index[5:0];
  assign read_select = 64'd1 << index_q[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      valid_bits <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (fill_valid && fill_way[w]) begin
          valid_bits[w] <= valid_bits[w] | fill_select;
        end else if (error[w]) begin
          valid_bits[w] <= valid_bits[w] & ~read_select;
        end
      end
    end
  end

endmodule
