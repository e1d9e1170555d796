// Live and candidate bitmaps of one trapezoid bank with its find-next-set.
module bbe_scan_bank #(
  parameter bit Bank = 1'b0
) (
  input  logic       clk,
  input  logic       test_enable,
  input  logic       advance,
  input  logic       row_load,        // the next row enters the candidates
  input  logic       tile_load,       // that row starts a new tile
  input  logic [9:0] row_limit,       // its candidates lie below this tile index
  input  logic [9:0] tile_limit,      // the new tile's entries lie below this tile index
  input  logic       clear_valid,
  input  logic [7:0] clear_address,
  input  logic       take,            // the popped entry moves to the register list
  output logic       pop_valid,
  output logic [7:0] pop_address,
  output logic       none,            // no candidate left
  output logic       few              // at most one candidate left
);

  logic [255:0] candidates;
  logic [255:0] live;
  logic [255:0] below;                // a lower candidate is set
  logic [255:0] row_mask;
  logic [255:0] tile_mask;
  logic [255:0] clear_mask;
  logic [255:0] row_set;
  logic [255:0] lowest;
  logic [255:0] taken;
  logic [2:0]   row_count;
  logic [2:0]   live_count;
  logic [2:0]   first_count;
  logic [2:0]   candidate_count;
  logic [15:0]  group_any;
  logic [3:0]   group_low [16];
  logic [3:0]   first_group;
  logic         bitmap_clk;

  // Flags for at most zero, one and two set bits
  function automatic logic [2:0] at_most(input logic [255:0] bits);
    logic [255:0] one;
    logic [255:0] two;
    logic [255:0] three;
    one = bits;
    two = '0;
    three = '0;
    for (int level = 7; level >= 0; level--) begin
      for (int i = 0; i < (1 << level); i++) begin
        three[i] = three[2 * i] | three[2 * i + 1] | (two[2 * i] & one[2 * i + 1]) | (one[2 * i] & two[2 * i + 1]);
        two[i] = two[2 * i] | two[2 * i + 1] | (one[2 * i] & one[2 * i + 1]);
        one[i] = one[2 * i] | one[2 * i + 1];
      end
    end
    return {!three[0], !two[0], !one[0]};
  endfunction

  // MASKS
  // Entry i of this bank is tile index 2i + Bank. A clear from the tile
  // before a tile load is still in flight, so the load ignores it.
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      row_mask[i] = {1'b0, 8'(i), Bank} < row_limit;
      tile_mask[i] = {1'b0, 8'(i), Bank} < tile_limit;
      clear_mask[i] = clear_valid && 8'(i) == clear_address;
    end
  end

  assign lowest = candidates & ~below;
  assign taken = take ? lowest : '0;
  assign row_set = live & ~taken & row_mask & ~clear_mask;

  // LOWEST CANDIDATE
  always_comb begin
    below = candidates << 1;
    for (int level = 0; level < 8; level++)
      below = below | (below << (1 << level));
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |candidates[16 * g +: 16];
      group_low[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (candidates[16 * g + i])
          group_low[g] = 4'(i);
      end
    end
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g])
        first_group = 4'(g);
    end
  end

  assign pop_valid = |group_any;
  assign pop_address = {first_group, group_low[first_group]};

  // BITMAPS
  // The row end is taken from registered count estimates to keep the 256-bit
  // count off the row-load select. Clears are left out of them, so a cleared
  // candidate can cost one empty cycle but never a lost entry. An entry taken
  // into the list is counted out after the count, to keep the pick off it.
  assign live_count = at_most(live & row_mask);
  assign candidate_count = at_most(candidates);

  // A new tile's first row holds every index below its limit.
  always_comb begin
    for (int k = 0; k < 3; k++)
      first_count[k] = row_limit <= 10'(2 * k + int'(Bank));
  end

  assign row_count = tile_load ? first_count : live_count;

  bbe_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (row_load) begin
      candidates <= tile_load ? row_mask : row_set;
      none <= take && pop_valid && !tile_load ? row_count[1] : row_count[0];
      few <= take && pop_valid && !tile_load ? row_count[2] : row_count[1];
    end else begin
      candidates <= candidates & below & ~clear_mask;
      none <= candidate_count[1];
      few <= candidate_count[2];
    end
    if (tile_load)
      live <= tile_mask;
    else
      live <= live & ~taken & ~clear_mask;
  end

endmodule
