// Subrow edges of the two trapezoids read in each scan cycle.
module bbe_edge_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               advance,
  input  logic               item_valid,
  input  logic [5:0]         item_row,
  input  logic               item_row_last,
  input  logic               item_stripe_first,
  input  logic               item_stripe_end,
  input  logic [1:0]         item_read,
  input  logic [1:0][100:0]  item_trapezoid,
  input  logic               waiting_valid,    // a committed configuration waits for the next tile
  input  logic [2:0]         waiting_layers,
  input  logic [3:0]         tile_empty_layers, // layers of the tile's trapezoids that cover nothing
  output logic               tile_enter,       // first item of a tile's row 0 taken
  output logic               copy,             // working copy index
  output logic               layer_drop,
  output logic               span_valid,
  output logic [5:0]         span_row,
  output logic               span_row_last,
  output logic               span_stripe_first,
  output logic               span_stripe_end,
  output logic [1:0]         span_active,
  output logic [1:0][1:0]    span_layer,
  output logic [1:0][119:0]  span_edges,
  output logic               span_copy,
  output logic               ahead_valid,      // the stage before the span stage
  output logic               ahead_row_last,
  output logic [1:0]         ahead_active,
  output logic [1:0][1:0]    ahead_layer,
  output logic               busy
);

  // Row tag of one stage
  typedef struct packed {
    logic            valid;
    logic [5:0]      row;
    logic            row_last;
    logic            stripe_first;
    logic            stripe_end;
    logic [1:0]      read;
    logic [1:0]      active;
    logic [1:0][1:0] layer;
    logic            copy;
  } tag_t;

  tag_t             item_tag;
  tag_t             offset_tag;
  tag_t             product_tag;
  tag_t             base_tag;
  tag_t             span_tag;
  tag_t             checked_tag;
  logic             tile_open;        // a tile's row 0 has been taken
  logic [2:0]       layer_count;      // working copy, 1 to 4
  logic [1:0]       bad_layer;
  logic [2:0]       enter_count;      // layer count of the entering tile
  logic             empty_drop;

  logic [1:0][8:0]  offset_next;
  logic [1:0][3:0]  covered_next;
  logic [1:0][8:0]  offset;
  logic [1:0][3:0]  covered;
  logic [1:0][16:0] position_left;
  logic [1:0][16:0] position_right;
  logic [1:0][23:0] slope_left;
  logic [1:0][23:0] slope_right;
  logic [1:0][3:0][14:0] edges_left;
  logic [1:0][3:0][14:0] edges_right;
  logic                  tag_clk;
  logic                  data_clk;

  // OFFSET AND COVERED SUBROWS
  // Field positions in item_trapezoid: layer 1:0, top 9:2, bottom 18:10,
  // x_left 35:19, x_right 52:36, slope_left 76:53, slope_right 100:77.
  always_comb begin
    item_tag.valid = item_valid;
    item_tag.row = item_row;
    item_tag.row_last = item_row_last;
    item_tag.stripe_first = item_stripe_first;
    item_tag.stripe_end = item_stripe_end;
    for (int b = 0; b < 2; b++) begin
      offset_next[b] = {1'b0, item_row, 2'b00} - {1'b0, item_trapezoid[b][9:2]};
      for (int q = 0; q < 4; q++)
        covered_next[b][q] = {item_row, 2'(q)} >= item_trapezoid[b][9:2] && {1'b0, item_row, 2'(q)} < item_trapezoid[b][18:10];
      item_tag.read[b] = item_read[b];
      item_tag.active[b] = item_read[b] && covered_next[b] != 4'd0;
      item_tag.layer[b] = item_trapezoid[b][1:0];
    end
    item_tag.copy = 1'b0;             // labelled by the layer check
  end

  // TILE START
  // The working copy changes when a tile's first item of row 0 is taken, so
  // that the next stage checks that item with its own tile's layer count.
  // The sequencer copies the program and bias mode one cycle later.
  assign tile_enter = advance && item_valid && !tile_open && item_row == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      layer_count <= 3'd1;
      copy <= 1'b0;
    end else begin
      if (tile_enter)
        tile_open <= 1'b1;
      else if (advance && item_valid && item_row_last && item_row == 6'd63)
        tile_open <= 1'b0;
      if (tile_enter && waiting_valid) begin
        layer_count <= waiting_layers;
        copy <= !copy;
      end
    end
  end

  // LAYER CHECK
  // Spans of a layer at or above the count are dropped. Every stored
  // trapezoid is read at least once, so each one with a bad layer raises the
  // error. Trapezoids that cover nothing are not stored; the loader keeps
  // their layers for each tile, checked here as the tile enters.
  always_comb begin
    checked_tag = offset_tag;
    for (int b = 0; b < 2; b++) begin
      bad_layer[b] = {1'b0, offset_tag.layer[b]} >= layer_count;
      checked_tag.active[b] = offset_tag.active[b] && !bad_layer[b];
    end
    checked_tag.copy = copy;
  end

  always_comb begin
    enter_count = waiting_valid ? waiting_layers : layer_count;
    empty_drop = 1'b0;
    for (int l = 1; l < 4; l++)
      empty_drop = empty_drop || tile_empty_layers[l] && 3'(l) >= enter_count;
  end

  assign layer_drop = advance && offset_tag.valid && (offset_tag.read & bad_layer) != 2'b00 || tile_enter && empty_drop;

  // PIPELINE CLOCKS
  // Only the tag valid bits are reset, and the tag gate opens in reset
  // because advance can be 0 in its first cycle. The data gate clocks the
  // edge units too.
  bbe_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  bbe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge tag_clk) begin
    offset_tag <= item_tag;
    product_tag <= checked_tag;
    base_tag <= product_tag;
    span_tag <= base_tag;
    if (!rst_n) begin
      offset_tag.valid <= 1'b0;
      product_tag.valid <= 1'b0;
      base_tag.valid <= 1'b0;
      span_tag.valid <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int b = 0; b < 2; b++) begin
      offset[b] <= offset_next[b];
      covered[b] <= covered_next[b];
      position_left[b] <= item_trapezoid[b][35:19];
      position_right[b] <= item_trapezoid[b][52:36];
      slope_left[b] <= item_trapezoid[b][76:53];
      slope_right[b] <= item_trapezoid[b][100:77];
    end
  end

  // EDGES
  for (genvar b = 0; b < 2; b++) begin : g_trapezoid
    bbe_feeder_edge u_left (
      .clk      (data_clk),
      .offset   (offset[b]),
      .covered  (covered[b]),
      .position (position_left[b]),
      .slope    (slope_left[b]),
      .edges    (edges_left[b])
    );

    bbe_feeder_edge u_right (
      .clk      (data_clk),
      .offset   (offset[b]),
      .covered  (covered[b]),
      .position (position_right[b]),
      .slope    (slope_right[b]),
      .edges    (edges_right[b])
    );
  end

  // SPAN STAGE
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 4; q++) begin
        span_edges[b][30 * q +: 15] = edges_left[b][q];
        span_edges[b][30 * q + 15 +: 15] = edges_right[b][q];
      end
    end
  end

  assign span_valid = span_tag.valid;
  assign span_row = span_tag.row;
  assign span_row_last = span_tag.row_last;
  assign span_stripe_first = span_tag.stripe_first;
  assign span_stripe_end = span_tag.stripe_end;
  assign span_active = span_tag.active;
  assign span_layer = span_tag.layer;
  assign span_copy = span_tag.copy;

  assign ahead_valid = base_tag.valid;
  assign ahead_row_last = base_tag.row_last;
  assign ahead_active = base_tag.active;
  assign ahead_layer = base_tag.layer;

  assign busy = offset_tag.valid || product_tag.valid || base_tag.valid || span_tag.valid;

endmodule
