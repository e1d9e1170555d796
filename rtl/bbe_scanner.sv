// Raster pair sequencing, bank reads and the read data registers.
module bbe_scanner (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   advance,
  output logic                   table_pair,
  output logic [5:0]             table_row,
  input  logic [9:0]             table_entry,
  input  logic [9:0]             table_count,
  input  logic [1:0]             pair_full,
  input  logic [1:0]             pair_stripe_first,
  input  logic [1:0]             pair_stripe_end,
  input  logic [1:0][3:0]        pair_empty_layers,
  output logic                   release_valid,
  output logic                   release_pair,
  output logic [1:0]             read_valid,       // per bank
  output logic [1:0]             read_pair,
  output logic [1:0][7:0]        read_address,
  input  logic [1:0][1:0][127:0] read_data,        // [pair][bank]
  output logic                   item_valid,
  output logic [5:0]             item_row,
  output logic                   item_row_last,
  output logic                   item_stripe_first,
  output logic                   item_stripe_end,
  output logic [3:0]             tile_empty_layers, // of the raster pair, for the layer check
  output logic [1:0]             item_read,
  output logic [1:0][100:0]      item_trapezoid,   // beat bits 103:5 and 3:2
  output logic                   busy
);

  localparam int ListSlots = 16;

  // Read item tag, one per scan cycle
  typedef struct packed {
    logic            valid;
    logic [1:0]      read;
    logic [1:0]      listed;           // read from the register list
    logic [1:0]      allocated;        // given a list slot when read from its bank
    logic [1:0][ListSlots-1:0] slot;
    logic            drop;             // a list entry read in its last row
    logic [ListSlots-1:0] dropped;
    logic [1:0][7:0] address;
    logic            pair;
    logic [5:0]      row;
    logic            row_last;
    logic            tile_last;
    logic            stripe_first;
    logic            stripe_end;
    logic            same_tile;        // no tile has started since the read
    logic            same_row;         // no row has started since the read
  } tag_t;

  logic            active;
  logic            pair;
  logic [5:0]      row;
  logic            stripe_first;
  logic            stripe_end;
  logic [9:0]      next_row_limit;   // next row's tail
  logic [9:0]      next_tile_limit;  // next tile's count
  logic            next_final;       // the next tile is loaded and its table read
  logic            final_next;
  logic [6:0]      table_next;       // {pair, row} of the next table read
  logic            table_first;      // the table read is of a row 0

  logic            row_last;
  logic            tile_last;
  logic            tile_start;
  logic            row_load;
  logic            table_read;
  logic [1:0]      pop_valid;
  logic [1:0][7:0] pop_address;
  logic [1:0]      none;
  logic [1:0]      few;
  logic [1:0]      clear_valid;
  logic            list_done;
  logic [1:0]      list_valid;
  logic [1:0][ListSlots-1:0] list_slot;
  logic [1:0]      list_ending;
  logic [1:0]      allocate_request;
  logic [1:0]      allocate_grant;
  logic [1:0][ListSlots-1:0] allocate_slot;
  logic [1:0]      late_request;
  logic [1:0]      late_grant;
  logic [1:0]      fill_valid;
  logic [1:0]      item_ended;
  logic [1:0][100:0] list_trapezoid;

  tag_t            scan_tag;
  tag_t            address_tag;
  tag_t            memory_tag;
  tag_t            data_tag;
  tag_t            skid_tag;
  tag_t            item_tag;
  logic            data_new;
  logic [1:0][1:0][100:0] data_trapezoid;
  logic [1:0][1:0][5:0]   data_last;
  logic [1:0][1:0]        data_ended;        // ends in the read's row
  logic [1:0][100:0]      skid_trapezoid;
  logic [1:0][5:0]        skid_last;
  logic [1:0]             skid_ended;
  logic [1:0][5:0]        item_last;
  logic [1:0][100:0]      data_item;
  logic [1:0][5:0]        data_item_last;
  logic [1:0]             data_item_ended;
  logic            skid_valid;
  logic            table_clk;
  logic            tag_clk;
  logic            skid_clk;

  // ROW SEQUENCE
  assign row_last = active && few[0] && few[1] && list_done;
  assign tile_last = row_last && row == 6'd63;
  assign tile_start = advance && next_final && (!active || tile_last);
  assign row_load = tile_start || (advance && row_last && row != 6'd63);

  // Table read for the row after the next one. While idle the next tile's
  // row 0 is read until that tile is loaded, then held. The index is
  // registered, worked out from each next state, so that the row end selects
  // it only at the last step and the table multiplexer starts from flops.
  function automatic logic [6:0] table_index(input logic active_in, input logic [5:0] row_in, input logic pair_in,
                                             input logic final_in);
    logic [6:0] index;
    index = {!pair_in, 6'd0};
    if (active_in && row_in < 6'd62)
      index = {pair_in, row_in + 6'd2};
    else if (active_in ? row_in == 6'd63 : final_in)
      index = {!pair_in, 6'd1};
    return index;
  endfunction

  // A row 0 is always read from the pair after the raster pair. The check
  // uses its own flag and pair, because the table index drives the wide table
  // multiplexer.
  assign table_read = row_load || (!active && !next_final);
  assign final_next = table_read ? pair_full[!pair] && table_first : next_final;

  always_comb begin
    if (tile_start)
      table_next = table_index(1'b1, 6'd0, !pair, 1'b0);
    else if (advance && tile_last)
      table_next = table_index(1'b0, row, pair, next_final);
    else if (advance && row_last)
      table_next = table_index(1'b1, row + 6'd1, pair, 1'b0);
    else
      table_next = table_index(active, row, pair, final_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {table_pair, table_row} <= 7'd0;
      table_first <= 1'b1;
    end else begin
      {table_pair, table_row} <= table_next;
      table_first <= table_next[5:0] == 6'd0;
    end
  end

  bbe_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_read),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    next_row_limit <= table_entry;
    next_tile_limit <= table_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair <= 1'b1;
      row <= 6'd0;
      next_final <= 1'b0;
    end else begin
      if (tile_start) begin
        active <= 1'b1;
        pair <= !pair;
        row <= 6'd0;
      end else if (advance && tile_last) begin
        active <= 1'b0;
      end else if (advance && row_last) begin
        row <= row + 6'd1;
      end
      next_final <= final_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      stripe_first <= pair_stripe_first[!pair];
      stripe_end <= pair_stripe_end[!pair];
      tile_empty_layers <= pair_empty_layers[!pair];
    end
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    bbe_scan_bank #(
      .Bank (1'(b))
    ) u_bank (
      .clk           (clk),
      .test_enable   (test_enable),
      .advance       (advance),
      .row_load      (row_load),
      .tile_load     (tile_start),
      .row_limit     (next_row_limit),
      .tile_limit    (next_tile_limit),
      .clear_valid   (clear_valid[b]),
      .clear_address (item_tag.address[b]),
      .take          (allocate_grant[b]),
      .pop_valid     (pop_valid[b]),
      .pop_address   (pop_address[b]),
      .none          (none[b]),
      .few           (few[b])
    );
  end

  // REGISTER LIST
  // A lane whose bank has no candidate left reads the list. Every entry read
  // from a bank asks for a slot at once, so that it leaves its bitmap before
  // the next row is loaded, and the list holds it back until its last row
  // has come from the SRAM. Nothing continues past row 63.
  assign allocate_request = active && row != 6'd63 ? ~none : 2'b00;

  bbe_scan_list #(
    .Slots (ListSlots)
  ) u_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .advance          (advance),
    .row              (row),
    .row_load         (row_load),
    .tile_load        (tile_start),
    .want             (active ? none : 2'b00),
    .pick_valid       (list_valid),
    .pick_slot        (list_slot),
    .pick_ending      (list_ending),
    .done             (list_done),
    .allocate_request (allocate_request),
    .allocate_grant   (allocate_grant),
    .allocate_slot    (allocate_slot),
    .allocate_taken   (pop_valid),
    .late_request     (late_request),
    .late_grant       (late_grant),
    .drop_valid       (advance && address_tag.valid && address_tag.drop && address_tag.pair == pair),
    .drop_slot        (address_tag.dropped),
    .fill_valid       (fill_valid),
    .fill_slot        (item_tag.slot),
    .fill_ended       (item_ended),
    .fill_trapezoid   (item_trapezoid),
    .fill_last        (item_last),
    .read_slot        (memory_tag.slot),
    .read_trapezoid   (list_trapezoid)
  );

  // ADDRESS AND MEMORY STAGES
  always_comb begin
    scan_tag.valid = active;
    scan_tag.read = pop_valid | list_valid;
    scan_tag.listed = list_valid;
    scan_tag.allocated = allocate_grant & pop_valid;
    scan_tag.drop = |(list_valid & list_ending);
    scan_tag.dropped = '0;
    for (int b = 0; b < 2; b++) begin
      scan_tag.slot[b] = list_valid[b] ? list_slot[b] : allocate_slot[b];
      if (list_valid[b] && list_ending[b])
        scan_tag.dropped = scan_tag.dropped | list_slot[b];
    end
    scan_tag.address = pop_address;
    scan_tag.pair = pair;
    scan_tag.row = row;
    scan_tag.row_last = row_last;
    scan_tag.tile_last = tile_last;
    scan_tag.stripe_first = stripe_first;
    scan_tag.stripe_end = stripe_end;
    scan_tag.same_tile = 1'b1;
    scan_tag.same_row = 1'b1;
  end

  function automatic tag_t tag_step(input tag_t tag, input logic tile_starts, input logic row_starts);
    tag_t stepped;
    stepped = tag;
    stepped.same_tile = tag.same_tile && !tile_starts;
    stepped.same_row = tag.same_row && !row_starts;
    return stepped;
  endfunction

  // Only the valid bits are reset. The gate opens in reset too, because
  // advance can be 0 in its first cycle.
  bbe_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    address_tag <= tag_step(scan_tag, tile_start, row_load);
    memory_tag <= tag_step(address_tag, tile_start, row_load);
    if (!rst_n) begin
      address_tag.valid <= 1'b0;
      memory_tag.valid <= 1'b0;
    end
  end

  // A stalled cycle reads the memory stage's entries again, so the data
  // registers can take the SRAM outputs in every cycle without an enable.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (advance) begin
        read_valid[b] = address_tag.valid && address_tag.read[b] && !address_tag.listed[b];
        read_pair[b] = address_tag.pair;
        read_address[b] = address_tag.address[b];
      end else begin
        read_valid[b] = memory_tag.valid && memory_tag.read[b] && !memory_tag.listed[b];
        read_pair[b] = memory_tag.pair;
        read_address[b] = memory_tag.address[b];
      end
    end
  end

  // DATA STAGE
  // The last-row compare sits at the SRAM output so that the slot requests
  // of the next cycle start from flops.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 2; b++) begin
        data_trapezoid[p][b] <= {read_data[p][b][103:5], read_data[p][b][3:2]};
        data_last[p][b] <= read_data[p][b][109:104];
        data_ended[p][b] <= read_data[p][b][109:104] == memory_tag.row;
      end
    end
  end

  always_ff @(posedge clk) begin
    data_tag <= tag_step(memory_tag, tile_start, row_load);
    if (!rst_n)
      data_tag.valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_new <= 1'b0;
    else
      data_new <= advance;
  end

  // Skid register for a read that lands while the pipeline is held
  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (advance)
      skid_valid <= 1'b0;
    else if (data_new && data_tag.valid)
      skid_valid <= 1'b1;
  end

  bbe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!advance && data_new),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      data_item[b] = data_tag.listed[b] ? list_trapezoid[b] : data_trapezoid[data_tag.pair][b];
      data_item_last[b] = data_last[data_tag.pair][b];
      data_item_ended[b] = data_ended[data_tag.pair][b];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_tag <= data_tag;
    skid_trapezoid <= data_item;
    skid_last <= data_item_last;
    skid_ended <= data_item_ended;
  end

  always_comb begin
    if (skid_valid) begin
      item_tag = skid_tag;
      item_trapezoid = skid_trapezoid;
      item_last = skid_last;
      item_ended = skid_ended;
    end else begin
      item_tag = data_tag;
      item_tag.valid = data_new && data_tag.valid;
      item_trapezoid = data_item;
      item_last = data_item_last;
      item_ended = data_item_ended;
    end
  end

  assign item_valid = item_tag.valid;
  assign item_row = item_tag.row;
  assign item_row_last = item_tag.row_last;
  assign item_stripe_first = item_tag.stripe_first;
  assign item_stripe_end = item_tag.stripe_end;
  assign item_read = item_tag.read;

  // LAST ROWS
  // Every bank read learns its last row as it leaves for the edge generator.
  // A read that holds a slot fills it, or frees it when the entry ends here.
  // A read refused a slot leaves its bitmap when it ends, and takes a slot
  // if one is free by then and its row is still being scanned, which can
  // only happen before its row ends. Reads of a tile that has just ended
  // still fill and clear, but the new tile's load overrides both.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_valid[b] = advance && item_tag.valid && item_tag.read[b] && !item_tag.listed[b] && item_tag.allocated[b]
                      && item_tag.same_tile;
      late_request[b] = advance && item_tag.valid && item_tag.read[b] && !item_tag.listed[b] && !item_tag.allocated[b]
                        && item_tag.same_row && !item_ended[b];
      clear_valid[b] = advance && item_tag.valid && item_tag.read[b] && !item_tag.listed[b] && !item_tag.allocated[b]
                       && item_tag.same_tile && (item_ended[b] || late_grant[b]);
    end
  end

  assign release_valid = advance && item_tag.valid && item_tag.tile_last;
  assign release_pair = item_tag.pair;

  assign busy = active || address_tag.valid || memory_tag.valid || data_tag.valid || skid_valid;

endmodule
