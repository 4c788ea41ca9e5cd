// A busy flag that reads the asynchronously asserted reset as data and is not cleared by it.
module reset_data_flop (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       start,
  input  logic [3:0] data,
  output logic       busy,
  output logic [3:0] count,
  output logic [3:0] held
);

  logic sync_rst_n;
  logic edge_rst_n;

  mmu_reset_sync u_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (sync_rst_n)
  );

  mmu_reset_sync #(
    .ASYNC_SET (1'b0)
  ) u_reset_edge (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (edge_rst_n)
  );

  // CLEARED BY THE RESET IT READS
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= count + 4'd1;
    end
  end

  // READS THE EDGE-ASSERTED COPY
  always_ff @(posedge clk) begin
    if (start && edge_rst_n) begin
      held <= data;
    end
  end

  // READS THE ASYNCHRONOUS RESET, NOT CLEARED
  always_ff @(posedge clk) begin
    if (start) begin
      busy <= sync_rst_n;
    end
  end

endmodule
