`timescale 1ns/1ps
module xprop_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real FABRIC_PERIOD = 4.0;
  localparam int LANES = 4;
  localparam string LANE_NAME [LANES] = '{"fetch", "load0", "load1", "store"};

  // CLOCKS, RESETS AND TEST
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n;
  logic fab_rst_n;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;

  // REQUEST AND RESPONSE PORTS, 0 fetch, 1 load0, 2 load1, 3 store
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0]        req_ready;
  logic [LANES-1:0][31:0]  req_base;
  logic [LANES-1:0]        req_base_en;
  logic [LANES-1:0][31:0]  req_index;
  logic [LANES-1:0]        req_index_en;
  logic [LANES-1:0][1:0]   req_scale;
  logic [LANES-1:0][31:0]  req_disp;
  logic [LANES-1:0][2:0]   req_seg;
  logic [LANES-1:0][2:0]   req_size;
  logic [LANES-1:0][1:0]   req_cpl;
  logic [LANES-1:0]        rsp_valid;
  logic [LANES-1:0][31:0]  rsp_paddr;
  logic [LANES-1:0]        rsp_cross;
  logic [LANES-1:0][31:12] rsp_paddr_next;
  logic [LANES-1:0]        rsp_pcd;
  logic [LANES-1:0]        rsp_pwt;
  logic [LANES-1:0]        rsp_pcd_next;
  logic [LANES-1:0]        rsp_pwt_next;
  logic [LANES-1:0]        rsp_fault;
  logic [LANES-1:0][3:0]   rsp_fault_code;

  // L2 PORT
  logic        l2_req_valid;
  logic        l2_req_ready = 1'b1;
  logic [31:2] l2_req_addr;
  logic        l2_req_op;
  logic [63:0] l2_req_wdata;
  logic        l2_rsp_valid = 1'b0;
  logic        l2_rsp_ready;
  logic [63:0] l2_rsp_data = '0;
  logic        l2_rsp_error = 1'b0;

  // SIDEBAND
  logic        sb_cmd_valid = 1'b0;
  logic        sb_cmd_ready;
  logic [3:0]  sb_cmd_op = '0;
  logic [2:0]  sb_cmd_sreg = '0;
  logic [15:0] sb_cmd_sel = '0;
  logic [31:0] sb_cmd_data = '0;
  logic        sb_rsp_valid;
  logic        sb_rsp_fault;
  logic [3:0]  sb_rsp_code;

  // AHB-LITE
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // The bus returns the slave's own hreadyout, taken as high when unknown so that the
  // inputs stay known and the unknown output is reported where it starts.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  minuet_mmu dut (
    .clk                  (clk),
    .fab_clk              (fab_clk),
    .rst_n                (rst_n),
    .fab_rst_n            (fab_rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .req_fetch_valid      (req_valid[0]),
    .req_fetch_ready      (req_ready[0]),
    .req_fetch_base       (req_base[0]),
    .req_fetch_base_en    (req_base_en[0]),
    .req_fetch_index      (req_index[0]),
    .req_fetch_index_en   (req_index_en[0]),
    .req_fetch_scale      (req_scale[0]),
    .req_fetch_disp       (req_disp[0]),
    .req_fetch_seg        (req_seg[0]),
    .req_fetch_size       (req_size[0]),
    .req_fetch_cpl        (req_cpl[0]),
    .rsp_fetch_valid      (rsp_valid[0]),
    .rsp_fetch_paddr      (rsp_paddr[0]),
    .rsp_fetch_cross      (rsp_cross[0]),
    .rsp_fetch_paddr_next (rsp_paddr_next[0]),
    .rsp_fetch_pcd        (rsp_pcd[0]),
    .rsp_fetch_pwt        (rsp_pwt[0]),
    .rsp_fetch_pcd_next   (rsp_pcd_next[0]),
    .rsp_fetch_pwt_next   (rsp_pwt_next[0]),
    .rsp_fetch_fault      (rsp_fault[0]),
    .rsp_fetch_fault_code (rsp_fault_code[0]),
    .req_load0_valid      (req_valid[1]),
    .req_load0_ready      (req_ready[1]),
    .req_load0_base       (req_base[1]),
    .req_load0_base_en    (req_base_en[1]),
    .req_load0_index      (req_index[1]),
    .req_load0_index_en   (req_index_en[1]),
    .req_load0_scale      (req_scale[1]),
    .req_load0_disp       (req_disp[1]),
    .req_load0_seg        (req_seg[1]),
    .req_load0_size       (req_size[1]),
    .req_load0_cpl        (req_cpl[1]),
    .rsp_load0_valid      (rsp_valid[1]),
    .rsp_load0_paddr      (rsp_paddr[1]),
    .rsp_load0_cross      (rsp_cross[1]),
    .rsp_load0_paddr_next (rsp_paddr_next[1]),
    .rsp_load0_pcd        (rsp_pcd[1]),
    .rsp_load0_pwt        (rsp_pwt[1]),
    .rsp_load0_pcd_next   (rsp_pcd_next[1]),
    .rsp_load0_pwt_next   (rsp_pwt_next[1]),
    .rsp_load0_fault      (rsp_fault[1]),
    .rsp_load0_fault_code (rsp_fault_code[1]),
    .req_load1_valid      (req_valid[2]),
    .req_load1_ready      (req_ready[2]),
    .req_load1_base       (req_base[2]),
    .req_load1_base_en    (req_base_en[2]),
    .req_load1_index      (req_index[2]),
    .req_load1_index_en   (req_index_en[2]),
    .req_load1_scale      (req_scale[2]),
    .req_load1_disp       (req_disp[2]),
    .req_load1_seg        (req_seg[2]),
    .req_load1_size       (req_size[2]),
    .req_load1_cpl        (req_cpl[2]),
    .rsp_load1_valid      (rsp_valid[2]),
    .rsp_load1_paddr      (rsp_paddr[2]),
    .rsp_load1_cross      (rsp_cross[2]),
    .rsp_load1_paddr_next (rsp_paddr_next[2]),
    .rsp_load1_pcd        (rsp_pcd[2]),
    .rsp_load1_pwt        (rsp_pwt[2]),
    .rsp_load1_pcd_next   (rsp_pcd_next[2]),
    .rsp_load1_pwt_next   (rsp_pwt_next[2]),
    .rsp_load1_fault      (rsp_fault[2]),
    .rsp_load1_fault_code (rsp_fault_code[2]),
    .req_store_valid      (req_valid[3]),
    .req_store_ready      (req_ready[3]),
    .req_store_base       (req_base[3]),
    .req_store_base_en    (req_base_en[3]),
    .req_store_index      (req_index[3]),
    .req_store_index_en   (req_index_en[3]),
    .req_store_scale      (req_scale[3]),
    .req_store_disp       (req_disp[3]),
    .req_store_seg        (req_seg[3]),
    .req_store_size       (req_size[3]),
    .req_store_cpl        (req_cpl[3]),
    .rsp_store_valid      (rsp_valid[3]),
    .rsp_store_paddr      (rsp_paddr[3]),
    .rsp_store_cross      (rsp_cross[3]),
    .rsp_store_paddr_next (rsp_paddr_next[3]),
    .rsp_store_pcd        (rsp_pcd[3]),
    .rsp_store_pwt        (rsp_pwt[3]),
    .rsp_store_pcd_next   (rsp_pcd_next[3]),
    .rsp_store_pwt_next   (rsp_pwt_next[3]),
    .rsp_store_fault      (rsp_fault[3]),
    .rsp_store_fault_code (rsp_fault_code[3]),
    .l2_req_valid         (l2_req_valid),
    .l2_req_ready         (l2_req_ready),
    .l2_req_addr          (l2_req_addr),
    .l2_req_op            (l2_req_op),
    .l2_req_wdata         (l2_req_wdata),
    .l2_rsp_valid         (l2_rsp_valid),
    .l2_rsp_ready         (l2_rsp_ready),
    .l2_rsp_data          (l2_rsp_data),
    .l2_rsp_error         (l2_rsp_error),
    .sb_cmd_valid         (sb_cmd_valid),
    .sb_cmd_ready         (sb_cmd_ready),
    .sb_cmd_op            (sb_cmd_op),
    .sb_cmd_sreg          (sb_cmd_sreg),
    .sb_cmd_sel           (sb_cmd_sel),
    .sb_cmd_data          (sb_cmd_data),
    .sb_rsp_valid         (sb_rsp_valid),
    .sb_rsp_fault         (sb_rsp_fault),
    .sb_rsp_code          (sb_rsp_code),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp)
  );

  // TRAFFIC
  // Paging stays off, so every request is answered from the lanes. The fetch port uses
  // CS, the others DS.
  logic traffic = 1'b0;
  int   responses [LANES];
  int   sideband_responses = 0;
  int   ahb_transfers = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      req_valid[lane]    = 1'b0;
      req_base[lane]     = 32'h0000_1000 + 32'h100 * lane;
      req_base_en[lane]  = 1'b1;
      req_index[lane]    = 32'h10;
      req_index_en[lane] = 1'b0;
      req_scale[lane]    = 2'd0;
      req_disp[lane]     = 32'h0;
      req_seg[lane]      = (lane == 0) ? 3'd1 : 3'd3;
      req_size[lane]     = 3'd2;
      req_cpl[lane]      = 2'd0;
      responses[lane]    = 0;
    end
  end

  // A transfer is seen at the falling edge before the rising edge that takes it, and the
  // next request is set up at the falling edge after. The address steps by 36 bytes and
  // the index term is switched every time, so both address forms and page crossings occur.
  logic [LANES-1:0] req_taken = '0;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_taken[lane]) begin
        req_disp[lane]     = req_disp[lane] + 32'd36;
        req_index_en[lane] = !req_index_en[lane];
      end
      req_valid[lane] = traffic;
      req_taken[lane] = req_valid[lane] && req_ready[lane];
      if (rsp_valid[lane] === 1'b1) begin
        responses[lane]++;
      end
    end
  end

  // Sideband commands in turn: protected mode on, the GDT placed, DS loaded from it, a far
  // transfer hinted, a flush and a reserved code. The load and the hint read the L2.
  localparam int SIDEBAND_STEPS = 6;
  logic [3:0]  sideband_op [SIDEBAND_STEPS] = '{4'd3, 4'd2, 4'd0, 4'd8, 4'd7, 4'd9};
  logic [15:0] sideband_sel [SIDEBAND_STEPS] = '{16'h0, 16'h00FF, 16'h0008, 16'h0010, 16'h0, 16'h0};
  logic [31:0] sideband_data [SIDEBAND_STEPS] = '{32'h1, 32'h0001_0000, 32'h0, 32'h0, 32'h0, 32'h0};
  int          sideband_next = 0;
  int          sideband_gap = 0;
  logic        sideband_taken = 1'b0;

  always @(negedge clk) begin
    if (sideband_taken) begin
      sb_cmd_valid = 1'b0;
      sideband_gap = 6;
    end else if (!sb_cmd_valid && traffic && sideband_gap == 0) begin
      sb_cmd_valid  = 1'b1;
      sb_cmd_op     = sideband_op[sideband_next];
      sb_cmd_sreg   = 3'd3;
      sb_cmd_sel    = sideband_sel[sideband_next];
      sb_cmd_data   = sideband_data[sideband_next];
      sideband_next = (sideband_next + 1) % SIDEBAND_STEPS;
    end else if (sideband_gap > 0) begin
      sideband_gap--;
    end
    sideband_taken = sb_cmd_valid && sb_cmd_ready;
    if (sb_rsp_valid === 1'b1) begin
      sideband_responses++;
    end
  end

  // L2 that answers every read three cycles after taking it with a flat data segment
  // descriptor. It shares rst_n with the block, so a core reset drops its response.
  localparam logic [63:0] FLAT_DATA_DESCRIPTOR = 64'h00CF_9200_0000_FFFF;
  int   l2_wait = 0;
  logic l2_taken = 1'b0;
  logic l2_answered = 1'b0;
  int   l2_requests = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      l2_wait      = 0;
      l2_rsp_valid = 1'b0;
    end else if (l2_answered) begin
      l2_rsp_valid = 1'b0;
    end else if (l2_wait > 0) begin
      l2_wait--;
      if (l2_wait == 0) begin
        l2_rsp_valid = 1'b1;
        l2_rsp_data  = FLAT_DATA_DESCRIPTOR;
      end
    end
    if (l2_taken && rst_n) begin
      l2_requests++;
      l2_wait = 3;
    end
    l2_taken    = (l2_req_valid === 1'b1) && l2_req_ready;
    l2_answered = l2_rsp_valid && (l2_rsp_ready === 1'b1);
  end

  // AHB master: each address phase is held until hready, then its data phase follows.
  // The program reads ID and STATUS, writes and reads INSPECT_INDEX, reads the parity
  // counts through the core and the inspection data, and writes FLUSH through the core.
  // INSPECT_TAG is left out because it shows SRAM contents that no reset defines.
  localparam int AHB_STEPS = 7;
  logic [11:0] ahb_program_address [AHB_STEPS] = '{12'h000, 12'h004, 12'h020, 12'h020, 12'h010, 12'h028, 12'h008};
  logic        ahb_program_write [AHB_STEPS] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1};
  logic [31:0] ahb_program_data [AHB_STEPS] = '{32'h0, 32'h0, 32'h0000_0102, 32'h0, 32'h0, 32'h0, 32'h0000_0002};
  int   ahb_next = 0;
  logic ahb_taken_next = 1'b0;
  logic [31:0] ahb_data_value = '0;

  always @(negedge fab_clk) begin
    if (ahb_taken_next) begin
      if (ahb_htrans[1]) begin
        ahb_transfers++;
      end
      ahb_hwdata = ahb_hwrite ? ahb_data_value : 32'h0;
      if (traffic && !ahb_htrans[1]) begin
        ahb_hsel       = 1'b1;
        ahb_htrans     = 2'd2;
        ahb_haddr      = ahb_program_address[ahb_next];
        ahb_hwrite     = ahb_program_write[ahb_next];
        ahb_data_value = ahb_program_data[ahb_next];
        ahb_next       = (ahb_next + 1) % AHB_STEPS;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'd0;
        ahb_haddr  = 12'h0;
        ahb_hwrite = 1'b0;
      end
    end
    ahb_taken_next = ahb_hready;
  end

  // OUTPUT CHECK
  logic checking = 1'b0;
  int   samples = 0;
  int   unknowns = 0;
  string phase = "reset";

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("%t, %s: %s is %0h", $realtime, phase, name, value);
      end
    end
  endfunction

  function automatic void check_outputs();
    samples++;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_known($sformatf("req_%s_ready", LANE_NAME[lane]), req_ready[lane]);
      expect_known($sformatf("rsp_%s_valid", LANE_NAME[lane]), rsp_valid[lane]);
      expect_known($sformatf("rsp_%s_paddr", LANE_NAME[lane]), rsp_paddr[lane]);
      expect_known($sformatf("rsp_%s_cross", LANE_NAME[lane]), rsp_cross[lane]);
      expect_known($sformatf("rsp_%s_paddr_next", LANE_NAME[lane]), rsp_paddr_next[lane]);
      expect_known($sformatf("rsp_%s_pcd", LANE_NAME[lane]), rsp_pcd[lane]);
      expect_known($sformatf("rsp_%s_pwt", LANE_NAME[lane]), rsp_pwt[lane]);
      expect_known($sformatf("rsp_%s_pcd_next", LANE_NAME[lane]), rsp_pcd_next[lane]);
      expect_known($sformatf("rsp_%s_pwt_next", LANE_NAME[lane]), rsp_pwt_next[lane]);
      expect_known($sformatf("rsp_%s_fault", LANE_NAME[lane]), rsp_fault[lane]);
      expect_known($sformatf("rsp_%s_fault_code", LANE_NAME[lane]), rsp_fault_code[lane]);
    end
    expect_known("l2_req_valid", l2_req_valid);
    expect_known("l2_req_addr", l2_req_addr);
    expect_known("l2_req_op", l2_req_op);
    expect_known("l2_req_wdata", l2_req_wdata);
    expect_known("l2_rsp_ready", l2_rsp_ready);
    expect_known("sb_cmd_ready", sb_cmd_ready);
    expect_known("sb_rsp_valid", sb_rsp_valid);
    expect_known("sb_rsp_fault", sb_rsp_fault);
    expect_known("sb_rsp_code", sb_rsp_code);
    expect_known("ahb_hreadyout", ahb_hreadyout);
    expect_known("ahb_hresp", ahb_hresp);
    expect_known("ahb_hrdata", ahb_hrdata);
    expect_known("scan_out", scan_out);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // The registered outputs must be unknown before the first clock edge, or the run did
  // not start from the unknown state that it is meant to clear.
  logic started_unknown;
  int   problems = 0;

  initial begin
    #0.1;
    started_unknown = $isunknown({rsp_valid, sb_rsp_valid, l2_req_valid, ahb_hreadyout, ahb_hrdata});
  end

  // SEQUENCE
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #0.3;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // Both resets from the unknown start, long enough for four fabric edges.
    core_cycles(16);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    phase = "after both resets";
    core_cycles(10);
    traffic = 1'b1;
    phase = "traffic";
    core_cycles(40);

    // Core reset alone, in mid-traffic.
    rst_n = 1'b0;
    phase = "rst_n alone";
    core_cycles(8);
    rst_n = 1'b1;
    phase = "after rst_n alone";
    core_cycles(40);

    // Fabric reset alone, in mid-traffic.
    fab_rst_n = 1'b0;
    phase = "fab_rst_n alone";
    core_cycles(12);
    fab_rst_n = 1'b1;
    phase = "after fab_rst_n alone";
    core_cycles(40);

    traffic = 1'b0;
    phase = "drain";
    core_cycles(20);

    $display("xprop: %0d samples, responses fetch %0d load0 %0d load1 %0d store %0d, sideband %0d, L2 %0d, AHB %0d",
             samples, responses[0], responses[1], responses[2], responses[3], sideband_responses, l2_requests,
             ahb_transfers);
    for (int lane = 0; lane < LANES; lane++) begin
      if (responses[lane] == 0) begin
        $error("xprop: no response on %s, so the run checked idle outputs only", LANE_NAME[lane]);
        problems++;
      end
    end
    if (sideband_responses == 0 || l2_requests == 0 || ahb_transfers == 0) begin
      $error("xprop: the sideband, the L2 port or the AHB slave saw no traffic");
      problems++;
    end
    if (!started_unknown) begin
      $error("xprop: the outputs were known before the first clock edge, so the start was not unknown");
      problems++;
    end
    if (unknowns > 0) begin
      $error("xprop: FAIL, %0d unknown output values after reset", unknowns);
    end else if (problems == 0) begin
      $display("xprop: PASS, every output known in every sample after reset");
    end
    $finish;
  end

endmodule
