// Trapezoid feeder: loader, trapezoid SRAMs, scanner, edge generator and pairing.
module bbe_feeder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          trap_valid,
  output logic          trap_ready,
  input  logic [127:0]  trap_data,
  input  logic          waiting_valid,    // a committed configuration waits for the next tile
  input  logic [2:0]    waiting_layers,
  output logic          tile_enter,       // a tile starts its row 0
  output logic          copy,             // working copy index
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic          rec_pair_valid,
  output logic [1:0]    rec_layer,
  output logic [239:0]  rec_edges,
  output logic          rec_row_last,
  output logic [5:0]    rec_row,
  output logic          rec_stripe_first,
  output logic          rec_stripe_end,
  output logic          rec_copy,
  output logic          feeder_idle,
  output logic [2:0]    error_sticky
);

  logic                   advance;

  logic                   write_enable;
  logic                   write_bank;
  logic [7:0]             write_address;
  logic [110:0]           write_data;
  logic [1:0]             pair_owned;
  logic                   table_pair;
  logic [5:0]             table_row;
  logic [9:0]             table_entry;
  logic [9:0]             table_count;
  logic [1:0]             pair_full;
  logic [1:0]             pair_stripe_first;
  logic [1:0]             pair_stripe_end;
  logic [1:0][3:0]        pair_empty_layers;
  logic [3:0]             tile_empty_layers;
  logic                   release_valid;
  logic                   release_pair;
  logic                   loader_empty;

  logic [1:0]             read_valid;
  logic [1:0]             read_pair;
  logic [1:0][7:0]        read_address;
  logic [1:0][1:0][127:0] read_data;
  logic                   item_valid;
  logic [5:0]             item_row;
  logic                   item_row_last;
  logic                   item_stripe_first;
  logic                   item_stripe_end;
  logic [1:0]             item_read;
  logic [1:0][100:0]      item_trapezoid;
  logic                   scanner_busy;

  logic                   span_valid;
  logic [5:0]             span_row;
  logic                   span_row_last;
  logic                   span_stripe_first;
  logic                   span_stripe_end;
  logic [1:0]             span_active;
  logic [1:0][1:0]        span_layer;
  logic [1:0][119:0]      span_edges;
  logic                   span_copy;
  logic                   layer_drop;
  logic                   ahead_valid;
  logic                   ahead_row_last;
  logic [1:0]             ahead_active;
  logic [1:0][1:0]        ahead_layer;
  logic                   edge_busy;
  logic                   pairing_busy;

  bbe_loader u_loader (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .trap_valid        (trap_valid),
    .trap_ready        (trap_ready),
    .trap_data         (trap_data),
    .layer_drop        (layer_drop),
    .write_enable      (write_enable),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .pair_owned        (pair_owned),
    .table_pair        (table_pair),
    .table_row         (table_row),
    .table_entry       (table_entry),
    .table_count       (table_count),
    .pair_full         (pair_full),
    .pair_stripe_first (pair_stripe_first),
    .pair_stripe_end   (pair_stripe_end),
    .pair_empty_layers (pair_empty_layers),
    .release_valid     (release_valid),
    .release_pair      (release_pair),
    .loader_empty      (loader_empty),
    .error_sticky      (error_sticky)
  );

  // TRAPEZOID SRAMS
  // The loading pair and the raster pair never share an SRAM, so ownership
  // alone selects the port.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic       enable;
      logic [7:0] address;

      always_comb begin
        if (pair_owned[p]) begin
          enable = write_enable && write_bank == 1'(b);
          address = write_address;
        end else begin
          enable = read_valid[b] && read_pair[b] == 1'(p);
          address = read_address[b];
        end
      end

      bbe_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (pair_owned[p]),
        .address    (address),
        .write_data ({17'd0, write_data}),
        .read_data  (read_data[p][b])
      );
    end
  end

  bbe_scanner u_scanner (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .advance           (advance),
    .table_pair        (table_pair),
    .table_row         (table_row),
    .table_entry       (table_entry),
    .table_count       (table_count),
    .pair_full         (pair_full),
    .pair_stripe_first (pair_stripe_first),
    .pair_stripe_end   (pair_stripe_end),
    .pair_empty_layers (pair_empty_layers),
    .release_valid     (release_valid),
    .release_pair      (release_pair),
    .read_valid        (read_valid),
    .read_pair         (read_pair),
    .read_address      (read_address),
    .read_data         (read_data),
    .item_valid        (item_valid),
    .item_row          (item_row),
    .item_row_last     (item_row_last),
    .item_stripe_first (item_stripe_first),
    .item_stripe_end   (item_stripe_end),
    .tile_empty_layers (tile_empty_layers),
    .item_read         (item_read),
    .item_trapezoid    (item_trapezoid),
    .busy              (scanner_busy)
  );

  bbe_edge_gen u_edge_gen (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .advance           (advance),
    .item_valid        (item_valid),
    .item_row          (item_row),
    .item_row_last     (item_row_last),
    .item_stripe_first (item_stripe_first),
    .item_stripe_end   (item_stripe_end),
    .item_read         (item_read),
    .item_trapezoid    (item_trapezoid),
    .waiting_valid     (waiting_valid),
    .waiting_layers    (waiting_layers),
    .tile_empty_layers (tile_empty_layers),
    .tile_enter        (tile_enter),
    .copy              (copy),
    .layer_drop        (layer_drop),
    .span_valid        (span_valid),
    .span_row          (span_row),
    .span_row_last     (span_row_last),
    .span_stripe_first (span_stripe_first),
    .span_stripe_end   (span_stripe_end),
    .span_active       (span_active),
    .span_layer        (span_layer),
    .span_edges        (span_edges),
    .span_copy         (span_copy),
    .ahead_valid       (ahead_valid),
    .ahead_row_last    (ahead_row_last),
    .ahead_active      (ahead_active),
    .ahead_layer       (ahead_layer),
    .busy              (edge_busy)
  );

  bbe_pairing u_pairing (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .advance           (advance),
    .span_valid        (span_valid),
    .span_row          (span_row),
    .span_row_last     (span_row_last),
    .span_stripe_first (span_stripe_first),
    .span_stripe_end   (span_stripe_end),
    .span_active       (span_active),
    .span_layer        (span_layer),
    .span_edges        (span_edges),
    .span_copy         (span_copy),
    .ahead_valid       (ahead_valid),
    .ahead_row_last    (ahead_row_last),
    .ahead_active      (ahead_active),
    .ahead_layer       (ahead_layer),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_pair_valid    (rec_pair_valid),
    .rec_layer         (rec_layer),
    .rec_edges         (rec_edges),
    .rec_row_last      (rec_row_last),
    .rec_row           (rec_row),
    .rec_stripe_first  (rec_stripe_first),
    .rec_stripe_end    (rec_stripe_end),
    .rec_copy          (rec_copy),
    .busy              (pairing_busy)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      feeder_idle <= 1'b1;
    else
      feeder_idle <= loader_empty && pair_full == 2'b00 && !scanner_busy && !edge_busy && !pairing_busy;
  end

endmodule
