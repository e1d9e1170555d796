// Trapezoid input register, input checks, SRAM writes and row tables.
module bbe_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         trap_valid,
  output logic         trap_ready,
  input  logic [127:0] trap_data,
  input  logic         layer_drop,          // a trapezoid read for rasterization had a bad layer
  output logic         write_enable,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [110:0] write_data,
  output logic [1:0]   pair_owned,          // the loader drives this pair's SRAMs
  input  logic         table_pair,
  input  logic [5:0]   table_row,
  output logic [9:0]   table_entry,
  output logic [9:0]   table_count,
  output logic [1:0]   pair_full,
  output logic [1:0]   pair_stripe_first,
  output logic [1:0]   pair_stripe_end,
  output logic [1:0][3:0] pair_empty_layers, // layers of the pair's trapezoids that cover nothing
  input  logic         release_valid,
  input  logic         release_pair,
  output logic         loader_empty,
  output logic [2:0]   error_sticky         // {layer, unsorted, overflow}
);

  logic [103:0] beat;
  logic         beat_valid;
  logic         ready;
  logic         load_pair;
  logic [9:0]   count;                      // trapezoids taken into the loading tile
  logic [9:0]   stored;                     // of them, those written to the SRAMs
  logic [3:0]   empty_layers;               // layers of those that cover nothing
  logic [7:0]   last_top;
  logic         next_stripe_first;
  logic [1:0][63:0][9:0] row_table;
  logic [63:0]  table_write;

  logic         beat_end;
  logic [7:0]   beat_top;
  logic [8:0]   beat_bottom;
  logic         high_layer;
  logic [8:0]   last_subrow;
  logic [5:0]   last_row;
  logic         covers_nothing;
  logic         overflow;
  logic         unsorted;
  logic         take;
  logic         tile_end;

  logic         accept;
  logic         next_load_pair;
  logic [1:0]   next_full;
  logic         next_target;

  // INPUT REGISTER
  // The beat is written in the cycle after it is accepted, so the data
  // register needs no enable.
  always_ff @(posedge clk) begin
    beat <= trap_data[103:0];
  end

  assign accept = trap_valid & trap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // CHECKS
  // Layers are checked downstream against the tile's own configuration, so
  // a beat with any layer is stored and counts toward the 512 and the sort.
  assign beat_end = beat[0];
  assign beat_top = beat[12:5];
  assign beat_bottom = beat[21:13];

  assign overflow = count[9];
  assign unsorted = !count[9] && beat_top < last_top;
  assign take = beat_valid && !beat_end && !count[9] && beat_top >= last_top;
  assign tile_end = beat_valid && beat_end;

  // Layers 4 to 7 lie above every layer count, and the scanner passes only
  // layer bits 1:0 on. They draw nothing, so they are taken like a
  // trapezoid that covers nothing, and raise the error here.
  assign high_layer = beat[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= 3'b000;
    end else begin
      if (layer_drop || (take && high_layer))
        error_sticky[2] <= 1'b1;
      if (beat_valid && !beat_end && unsorted)
        error_sticky[1] <= 1'b1;
      if (beat_valid && !beat_end && overflow)
        error_sticky[0] <= 1'b1;
    end
  end

  // LAST ROW
  // Stored beside the beat so that the scanner can clear an ending entry
  // with a short compare at the SRAM output. Bottoms past subrow 256 end in
  // row 63.
  assign last_subrow = beat_bottom - 9'd1;
  assign last_row = last_subrow[8] ? 6'd63 : last_subrow[7:2];

  // SRAM WRITE
  // A trapezoid that covers nothing is counted, becomes the reference top
  // and sets the row tables like any other, but is not written, so that no
  // row spends a read on it. Its layer is kept for the layer check, which
  // needs the configuration that the tile is rasterized with. Bit 110 is
  // spare.
  assign covers_nothing = high_layer || beat_bottom <= {1'b0, beat_top};
  assign write_enable = take && !covers_nothing;
  assign write_bank = stored[0];
  assign write_address = stored[8:1];
  assign write_data = {1'b0, last_row, beat[103:22], beat_bottom, beat[12:0]};

  // LOADING TILE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 10'd0;
      stored <= 10'd0;
      empty_layers <= 4'd0;
      last_top <= 8'd0;
      load_pair <= 1'b0;
      next_stripe_first <= 1'b1;
    end else if (tile_end) begin
      count <= 10'd0;
      stored <= 10'd0;
      empty_layers <= 4'd0;
      last_top <= 8'd0;
      load_pair <= !load_pair;
      next_stripe_first <= beat[1];
    end else if (take) begin
      count <= count + 10'd1;
      if (!covers_nothing)
        stored <= stored + 10'd1;
      else if (!high_layer)
        empty_layers[beat[3:2]] <= 1'b1;
      last_top <= beat_top;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      pair_stripe_first[load_pair] <= next_stripe_first;
      pair_stripe_end[load_pair] <= beat[1];
      pair_empty_layers[load_pair] <= empty_layers;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_full <= 2'b00;
    end else begin
      if (tile_end)
        pair_full[load_pair] <= 1'b1;
      if (release_valid)
        pair_full[release_pair] <= 1'b0;
    end
  end

  assign pair_owned[0] = !load_pair && !pair_full[0];
  assign pair_owned[1] = load_pair && !pair_full[1];
  assign loader_empty = !beat_valid && count == 10'd0;

  // READY
  // A tile-end beat entering the input register moves the next beat to the
  // other pair, so ready looks at that pair one cycle ahead.
  always_comb begin
    next_load_pair = load_pair ^ tile_end;
    next_full = pair_full;
    if (tile_end)
      next_full[load_pair] = 1'b1;
    if (release_valid)
      next_full[release_pair] = 1'b0;
    next_target = next_load_pair ^ (accept && trap_data[0]);
  end

  // Both pairs are free after a reset, so the register is 1 in reset and
  // the port takes a beat in the first cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b1;
    else
      ready <= !next_full[next_target];
  end

  // Gated with the reset itself so that no beat is taken during a reset.
  assign trap_ready = ready && rst_n;

  // ROW TABLES
  // Entry r holds the first stored index whose top lies below row r. The
  // tile-end beat fills the entries not yet written with the stored count.
  always_comb begin
    for (int r = 0; r < 64; r++)
      table_write[r] = r >= last_top[7:2] && (tile_end || (take && r < beat_top[7:2]));
  end

  for (genvar p = 0; p < 2; p++) begin : g_table
    for (genvar r = 0; r < 64; r++) begin : g_entry
      logic       entry_clk;
      logic [9:0] entry;

      bbe_clock_gate u_gate (
        .clk         (clk),
        .enable      (table_write[r] && load_pair == 1'(p)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= stored;
      end

      assign row_table[p][r] = entry;
    end
  end

  assign table_entry = row_table[table_pair][table_row];
  assign table_count = row_table[table_pair][63];

endmodule
