`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 20;
  localparam int MAX_LENGTH = 500;
  localparam int TAIL = 64;                 // bits compared behind the longest chain
  localparam int CYCLES = MAX_LENGTH + TAIL;
  localparam real PERIOD = 10.0;

  // TEST PINS IN SHIFT
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) fab_clk = ~fab_clk;

  // Every functional input is held low in shift.

  // FETCH REQUEST
  logic          req_fetch_valid = '0;
  logic          req_fetch_ready;
  logic [31:0]   req_fetch_base = '0;
  logic          req_fetch_base_en = '0;
  logic [31:0]   req_fetch_index = '0;
  logic          req_fetch_index_en = '0;
  logic [1:0]    req_fetch_scale = '0;
  logic [31:0]   req_fetch_disp = '0;
  logic [2:0]    req_fetch_seg = '0;
  logic [2:0]    req_fetch_size = '0;
  logic [1:0]    req_fetch_cpl = '0;

  // FETCH RESPONSE
  logic          rsp_fetch_valid;
  logic [31:0]   rsp_fetch_paddr;
  logic          rsp_fetch_cross;
  logic [31:12]  rsp_fetch_paddr_next;
  logic          rsp_fetch_pcd;
  logic          rsp_fetch_pwt;
  logic          rsp_fetch_pcd_next;
  logic          rsp_fetch_pwt_next;
  logic          rsp_fetch_fault;
  logic [3:0]    rsp_fetch_fault_code;

  // LOAD0 REQUEST
  logic          req_load0_valid = '0;
  logic          req_load0_ready;
  logic [31:0]   req_load0_base = '0;
  logic          req_load0_base_en = '0;
  logic [31:0]   req_load0_index = '0;
  logic          req_load0_index_en = '0;
  logic [1:0]    req_load0_scale = '0;
  logic [31:0]   req_load0_disp = '0;
  logic [2:0]    req_load0_seg = '0;
  logic [2:0]    req_load0_size = '0;
  logic [1:0]    req_load0_cpl = '0;

  // LOAD0 RESPONSE
  logic          rsp_load0_valid;
  logic [31:0]   rsp_load0_paddr;
  logic          rsp_load0_cross;
  logic [31:12]  rsp_load0_paddr_next;
  logic          rsp_load0_pcd;
  logic          rsp_load0_pwt;
  logic          rsp_load0_pcd_next;
  logic          rsp_load0_pwt_next;
  logic          rsp_load0_fault;
  logic [3:0]    rsp_load0_fault_code;

  // LOAD1 REQUEST
  logic          req_load1_valid = '0;
  logic          req_load1_ready;
  logic [31:0]   req_load1_base = '0;
  logic          req_load1_base_en = '0;
  logic [31:0]   req_load1_index = '0;
  logic          req_load1_index_en = '0;
  logic [1:0]    req_load1_scale = '0;
  logic [31:0]   req_load1_disp = '0;
  logic [2:0]    req_load1_seg = '0;
  logic [2:0]    req_load1_size = '0;
  logic [1:0]    req_load1_cpl = '0;

  // LOAD1 RESPONSE
  logic          rsp_load1_valid;
  logic [31:0]   rsp_load1_paddr;
  logic          rsp_load1_cross;
  logic [31:12]  rsp_load1_paddr_next;
  logic          rsp_load1_pcd;
  logic          rsp_load1_pwt;
  logic          rsp_load1_pcd_next;
  logic          rsp_load1_pwt_next;
  logic          rsp_load1_fault;
  logic [3:0]    rsp_load1_fault_code;

  // STORE REQUEST
  logic          req_store_valid = '0;
  logic          req_store_ready;
  logic [31:0]   req_store_base = '0;
  logic          req_store_base_en = '0;
  logic [31:0]   req_store_index = '0;
  logic          req_store_index_en = '0;
  logic [1:0]    req_store_scale = '0;
  logic [31:0]   req_store_disp = '0;
  logic [2:0]    req_store_seg = '0;
  logic [2:0]    req_store_size = '0;
  logic [1:0]    req_store_cpl = '0;

  // STORE RESPONSE
  logic          rsp_store_valid;
  logic [31:0]   rsp_store_paddr;
  logic          rsp_store_cross;
  logic [31:12]  rsp_store_paddr_next;
  logic          rsp_store_pcd;
  logic          rsp_store_pwt;
  logic          rsp_store_pcd_next;
  logic          rsp_store_pwt_next;
  logic          rsp_store_fault;
  logic [3:0]    rsp_store_fault_code;

  // L2 PORT
  logic          l2_req_valid;
  logic          l2_req_ready = '0;
  logic [31:2]   l2_req_addr;
  logic          l2_req_op;
  logic [63:0]   l2_req_wdata;
  logic          l2_rsp_valid = '0;
  logic          l2_rsp_ready;
  logic [63:0]   l2_rsp_data = '0;
  logic          l2_rsp_error = '0;

  // SIDEBAND
  logic          sb_cmd_valid = '0;
  logic          sb_cmd_ready;
  logic [3:0]    sb_cmd_op = '0;
  logic [2:0]    sb_cmd_sreg = '0;
  logic [15:0]   sb_cmd_sel = '0;
  logic [31:0]   sb_cmd_data = '0;
  logic          sb_rsp_valid;
  logic          sb_rsp_fault;
  logic [3:0]    sb_rsp_code;

  // AHB-LITE SLAVE
  logic          ahb_hsel = '0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = '0;
  logic [2:0]    ahb_hsize = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = '0;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;

  minuet_mmu dut (.*);

  // CHAIN LENGTHS FROM THE STITCHING
  int expected [CHAINS];
  int cycles = 0;
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), expected[chain])) begin
        $error("scan: no length given for chain %0d", chain);
        errors++;
      end else if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $error("scan: chain %0d is given %0d flops, outside 1 to %0d", chain, expected[chain], MAX_LENGTH);
        errors++;
      end else if (expected[chain] + TAIL > cycles) begin
        cycles = expected[chain] + TAIL;
      end
    end
  end

  // PATTERN, one xorshift word a cycle, one bit a chain
  logic [CHAINS-1:0] pattern [CYCLES + 1];
  logic [CHAINS-1:0] observed [CYCLES + 1];

  initial begin
    automatic logic [31:0] state = 32'h1F2E_3D4C;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[cycle] = state[CHAINS-1:0];
    end
  end

  // LAG SEARCH
  // A chain of N flops gives back the bit shifted in N edges earlier, inverted when N is
  // odd because every flop drives its successor from QN. The shortest lag at which one
  // polarity matches every bit from then on is the length seen in simulation.
  function automatic int mismatches(int chain, int lag, logic inverted, int limit);
    int count = 0;
    for (int cycle = lag; cycle <= cycles && count < limit; cycle++) begin
      if (observed[cycle][chain] !== (pattern[cycle - lag][chain] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // SHIFT
  // The pattern bit for edge k+1 is set at the falling edge after edge k, where scan_out
  // also shows the state after k edges.
  initial begin
    #1;
    if (errors > 0) begin
      $fatal(1, "scan: chain lengths missing, nothing simulated");
    end
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int   length = expected[chain];
      automatic logic inverted = length % 2;
      automatic int   found = 0;
      automatic logic found_inverted = 1'b0;
      for (int lag = 1; lag <= cycles - TAIL / 4 && found == 0; lag++) begin
        for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
          if (mismatches(chain, lag, polarity[0], 1) == 0) begin
            found = lag;
            found_inverted = polarity[0];
          end
        end
      end
      if (found == length && found_inverted == inverted) begin
        $display("scan: chain %2d  %3d flops  %s  as stitched", chain, found, inverted ? "inverted" : "true    ");
      end else if (found == 0) begin
        $error("scan: chain %2d  no lag up to %0d gives the pattern back (%0d flops stitched, %0d bits wrong at that lag)",
               chain, cycles - TAIL / 4, length, mismatches(chain, length, inverted, cycles));
        errors++;
      end else begin
        $error("scan: chain %2d  %0d flops %s seen, %0d flops %s stitched", chain, found,
               found_inverted ? "inverted" : "true", length, inverted ? "inverted" : "true");
        errors++;
      end
    end

    if (errors == 0) begin
      $display("scan: PASS, %0d chains shift %0d cycles with the stitched lengths", CHAINS, cycles);
    end else begin
      $display("scan: FAIL, %0d of %0d chains wrong", errors, CHAINS);
    end
    $finish;
  end

endmodule
