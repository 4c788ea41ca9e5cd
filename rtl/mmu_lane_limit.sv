// Segment limit test on the effective address with one subtractor and no second adder.
module mmu_lane_limit (
  input  logic [31:0] ea,
  input  logic [3:0]  span,          // access size in bytes minus one
  input  logic [19:0] limit,
  input  logic        granular,      // G: limit in 4 KB units
  input  logic        big,           // D/B: upper bound of an expand-down segment
  input  logic        expand_down,
  output logic        limit_fault
);

  logic [31:0] bound;
  logic [32:0] diff;
  logic [3:0]  top;
  logic        room_small;
  logic        short_room;
  logic        up_fault;
  logic        top_short;
  logic        down_top_fault;
  logic        down_fault;

  // REMAINING ROOM
  // diff = bound - EA in 33 bits. The access fits below the bound when diff is not negative
  // and at least span, which needs only a wide NOR of diff[31:4] and a compare on diff[3:0].
  assign bound = granular ? {limit, 12'hFFF} : {12'h000, limit};
  assign diff  = {1'b0, bound} - {1'b0, ea};

  assign room_small = ~|diff[31:4];
  assign short_room = diff[3:0] < span;
  assign up_fault   = diff[32] | (room_small & short_room);

  // EXPAND-DOWN
  // The last byte passes the upper bound exactly when ~EA, the room below 2^32, is under span.
  assign top       = ~ea[3:0];
  assign top_short = top < span;

  always_comb begin
    if (big) begin
      down_top_fault = &ea[31:4] & top_short;
    end else begin
      down_top_fault = (|ea[31:16]) | (&ea[15:4] & top_short);
    end
  end

  assign down_fault = ~diff[32] | down_top_fault;

  assign limit_fault = expand_down ? down_fault : up_fault;

endmodule
