// Architectural segment and control state: hidden segment registers, LDTR, GDTR and CR0/CR3/CR4.
module mmu_seg_regs
  import mmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SEGMENT REGISTER WRITE
  input  logic             seg_we,
  input  logic [2:0]       seg_index,
  input  seg_desc_t        seg_wdata,

  // LDT REGISTER WRITE
  input  logic             ldtr_we,
  input  logic [31:0]      ldtr_base_wdata,
  input  logic [31:0]      ldtr_limit_wdata,    // byte limit, granularity applied
  input  logic             ldtr_usable_wdata,

  // GDT REGISTER WRITE
  input  logic             gdtr_we,
  input  logic [31:0]      gdtr_base_wdata,
  input  logic [15:0]      gdtr_limit_wdata,

  // CONTROL REGISTER WRITE
  input  logic             ctrl_we,
  input  mmu_ctrl_t        ctrl_wdata,

  // STATE
  output seg_desc_t [5:0]  seg_regs,
  output mmu_ctrl_t        ctrl,
  output logic [31:0]      ldtr_base,
  output logic [31:0]      ldtr_limit,
  output logic             ldtr_usable,
  output logic [31:0]      gdtr_base,
  output logic [15:0]      gdtr_limit
);

  // RESET VALUES
  localparam seg_desc_t CODE_RESET = '{
    sel:     16'hF000,
    base:    32'hFFFF_0000,
    limit:   20'h0FFFF,
    g:       1'b0,
    db:      1'b0,
    kind:    4'hA,
    s:       1'b1,
    dpl:     2'd0,
    present: 1'b1,
    usable:  1'b1
  };

  localparam seg_desc_t DATA_RESET = '{
    sel:     16'h0000,
    base:    32'h0000_0000,
    limit:   20'h0FFFF,
    g:       1'b0,
    db:      1'b0,
    kind:    4'h2,
    s:       1'b1,
    dpl:     2'd0,
    present: 1'b1,
    usable:  1'b1
  };

  // HIDDEN SEGMENT REGISTERS
  // The gate also opens in reset so that the reset value is loaded.
  for (genvar index = 0; index < 6; index++) begin : g_seg
    logic      write;
    logic      gated_clk;
    seg_desc_t value_q;

    assign write = seg_we && (seg_index == 3'(index));

    mmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value_q <= (index == int'(SEG_CS)) ? CODE_RESET : DATA_RESET;
      end else begin
        value_q <= seg_wdata;
      end
    end

    assign seg_regs[index] = value_q;
  end

  // LDT REGISTER
  logic ldtr_clk;

  mmu_clock_gate u_ldtr_gate (
    .clk         (clk),
    .enable      (ldtr_we || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ldtr_clk)
  );

  always_ff @(posedge ldtr_clk) begin
    if (!rst_n) begin
      ldtr_base   <= '0;
      ldtr_limit  <= '0;
      ldtr_usable <= 1'b0;
    end else begin
      ldtr_base   <= ldtr_base_wdata;
      ldtr_limit  <= ldtr_limit_wdata;
      ldtr_usable <= ldtr_usable_wdata;
    end
  end

  // GDT REGISTER
  logic gdtr_clk;

  mmu_clock_gate u_gdtr_gate (
    .clk         (clk),
    .enable      (gdtr_we || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gdtr_clk)
  );

  always_ff @(posedge gdtr_clk) begin
    if (!rst_n) begin
      gdtr_base  <= '0;
      gdtr_limit <= 16'hFFFF;
    end else begin
      gdtr_base  <= gdtr_base_wdata;
      gdtr_limit <= gdtr_limit_wdata;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else if (ctrl_we) begin
      ctrl <= ctrl_wdata;
    end
  end

endmodule
