// Layer pairing, the pair queue and the feeder's stall.
module bbe_pairing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  output logic               advance,
  input  logic               span_valid,
  input  logic [5:0]         span_row,
  input  logic               span_row_last,
  input  logic               span_stripe_first,
  input  logic               span_stripe_end,
  input  logic [1:0]         span_active,
  input  logic [1:0][1:0]    span_layer,
  input  logic [1:0][119:0]  span_edges,
  input  logic               span_copy,
  input  logic               ahead_valid,
  input  logic               ahead_row_last,
  input  logic [1:0]         ahead_active,
  input  logic [1:0][1:0]    ahead_layer,
  output logic               rec_valid,
  input  logic               rec_ready,
  output logic               rec_pair_valid,
  output logic [1:0]         rec_layer,
  output logic [239:0]       rec_edges,
  output logic               rec_row_last,
  output logic [5:0]         rec_row,
  output logic               rec_stripe_first,
  output logic               rec_stripe_end,
  output logic               rec_copy,
  output logic               busy
);

  localparam int Depth = 4;

  typedef struct packed {
    logic         copy;
    logic         stripe_end;
    logic         stripe_first;
    logic [5:0]   row;
    logic         row_last;
    logic [1:0]   layer;
    logic         pair_valid;
  } label_t;

  logic [3:0]         hold_valid;
  logic [3:0][119:0]  hold_edges;
  logic               draining;
  logic               row_has_record;
  logic [5:0]         drain_row;
  logic               drain_stripe_first;
  logic               drain_stripe_end;
  logic               drain_copy;
  label_t [Depth-1:0] queue_label;
  logic [Depth-1:0][239:0] queue_edges;   // entries 0 and 2 form bank 0
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;
  logic               drain_clk;

  logic               consume;
  logic               pair_a;
  logic               pair_b;
  logic [3:0]         hold_after;
  logic               row_end;
  logic               filler;
  logic               paired;
  logic [1:0]         single_layer;
  logic               take_single;      // the row's last cycle also sends one single
  logic [3:0]         taken;
  logic               single_from_a;
  logic               single_from_b;
  logic               take_span_a;      // span a is the first span of b's pair
  logic [1:0]         drain_first;
  logic [1:0]         drain_second;
  logic               drain_two;
  logic               drain_go;
  logic [3:0]         drained;
  logic [1:0]         push_count;
  label_t             push [2];
  label_t             bank_label [2];
  logic [1:0]         upper_a;
  logic [1:0]         upper_b;
  logic [1:0]         lower_a;
  logic [1:0][3:0]    lower_hold;
  logic [1:0][239:0]  bank_edges;
  logic               pop;
  logic [3:0]         next_hold;
  logic               next_draining;
  logic [2:0]         next_count;

  logic               look_valid;
  logic               look_row_last;
  logic [1:0]         look_active;
  logic [1:0][1:0]    look_layer;
  logic               look_pair_a;
  logic               look_pair_b;
  logic [3:0]         look_hold_after;
  logic               look_extra;
  logic [2:0]         look_pushes;

  // Pairs completed by spans a then b against the holding registers
  function automatic logic [5:0] match(input logic [3:0] hold, input logic [1:0] active, input logic [1:0][1:0] layer);
    logic       a_pairs;
    logic       b_pairs;
    logic [3:0] after;
    after = hold;
    a_pairs = active[0] && after[layer[0]];
    if (active[0])
      after[layer[0]] = !a_pairs;
    b_pairs = active[1] && after[layer[1]];
    if (active[1])
      after[layer[1]] = !b_pairs;
    return {a_pairs, b_pairs, after};
  endfunction

  // PAIRING
  assign consume = span_valid && advance;
  assign {pair_a, pair_b, hold_after} = match(hold_valid, span_active, span_layer);
  assign row_end = consume && span_row_last;
  assign paired = pair_a || pair_b;
  assign filler = row_end && hold_after == 4'd0 && !paired;

  assign take_span_a = span_active[0] && !pair_a && span_layer[0] == span_layer[1];

  // ROW END SINGLE
  // A row's last cycle that completes fewer than two pairs sends its lowest
  // single in the free queue place. With an odd span count this leaves no
  // drain cycle, which would otherwise hold the next row's spans.
  always_comb begin
    single_layer = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (hold_after[l])
        single_layer = 2'(l);
    end
  end

  assign take_single = row_end && !(pair_a && pair_b) && hold_after != 4'd0;
  assign taken = take_single ? 4'(1) << single_layer : 4'd0;
  assign single_from_a = span_active[0] && !pair_a && span_layer[0] == single_layer;

  // Span b is matched last, so a single left in its layer is its own.
  assign single_from_b = span_active[1] && span_layer[1] == single_layer;

  // DRAIN
  // Singles still left at a row end leave as pairs with an empty second span,
  // two a cycle in layer order, while the spans of the next row wait. They keep
  // their own row's labels, because the waiting span stage may already hold
  // the next tile.
  always_comb begin
    drain_first = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (hold_valid[l])
        drain_first = 2'(l);
    end
    drain_second = 2'd0;
    drain_two = 1'b0;
    for (int l = 3; l >= 0; l--) begin
      if (hold_valid[l] && 2'(l) != drain_first) begin
        drain_second = 2'(l);
        drain_two = 1'b1;
      end
    end
    drain_go = draining && 3'(Depth) - count >= (drain_two ? 3'd2 : 3'd1);
    drained = 4'd0;
    if (drain_go) begin
      drained[drain_first] = 1'b1;
      if (drain_two)
        drained[drain_second] = 1'b1;
    end
  end

  // RECORD LABELS
  always_comb begin
    push[0] = '0;
    push[1] = '0;
    push_count = 2'd0;
    if (drain_go) begin
      push[0].pair_valid = 1'b1;
      push[0].layer = drain_first;
      push[1].pair_valid = 1'b1;
      push[1].layer = drain_second;
      push_count = drain_two ? 2'd2 : 2'd1;
      for (int k = 0; k < 2; k++) begin
        push[k].row = drain_row;
        push[k].stripe_first = drain_stripe_first;
        push[k].stripe_end = drain_stripe_end;
        push[k].copy = drain_copy;
      end
      if ((hold_valid & ~drained) == 4'd0) begin
        if (drain_two)
          push[1].row_last = 1'b1;
        else
          push[0].row_last = 1'b1;
      end
    end else if (consume) begin
      if (pair_a) begin
        push[0].pair_valid = 1'b1;
        push[0].layer = span_layer[0];
        push[1].pair_valid = 1'b1;
        push[1].layer = span_layer[1];
      end else begin
        push[0].pair_valid = 1'b1;
        push[0].layer = span_layer[1];
      end
      push_count = 2'(pair_a) + 2'(pair_b) + 2'(take_single);
      if (take_single) begin
        push[paired].pair_valid = 1'b1;
        push[paired].layer = single_layer;
      end
      // A row whose last cycle makes no record still needs its marker: an
      // empty record if the row had none, else a zero pair on layer 0.
      if (filler) begin
        push[0] = '0;
        push[0].pair_valid = row_has_record;
        push_count = 2'd1;
      end
      for (int k = 0; k < 2; k++) begin
        push[k].row = span_row;
        push[k].stripe_first = span_stripe_first;
        push[k].stripe_end = span_stripe_end;
        push[k].copy = span_copy;
      end
      if (row_end && (hold_after & ~taken) == 4'd0) begin
        if (push_count == 2'd2)
          push[1].row_last = 1'b1;
        else
          push[0].row_last = 1'b1;
      end
    end
  end

  // HOLDING REGISTERS
  always_comb begin
    next_hold = hold_valid;
    if (drain_go)
      next_hold = hold_valid & ~drained;
    else if (consume)
      next_hold = hold_after & ~taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 4'd0;
    else
      hold_valid <= next_hold;
  end

  for (genvar l = 0; l < 4; l++) begin : g_hold
    logic         keep_a;
    logic         keep_b;
    logic         hold_clk;
    logic [119:0] edges;

    assign keep_a = consume && span_active[0] && !pair_a && span_layer[0] == 2'(l);
    assign keep_b = consume && span_active[1] && !pair_b && span_layer[1] == 2'(l);

    bbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (keep_a || keep_b),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      edges <= keep_b ? span_edges[1] : span_edges[0];
    end

    assign hold_edges[l] = edges;
  end

  assign next_draining = draining ? (!drain_go || next_hold != 4'd0) : (row_end && next_hold != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      row_has_record <= 1'b0;
    end else begin
      draining <= next_draining;
      if (row_end)
        row_has_record <= 1'b0;
      else if (consume && (pair_a || pair_b))
        row_has_record <= 1'b1;
    end
  end

  bbe_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (row_end),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_row <= span_row;
    drain_stripe_first <= span_stripe_first;
    drain_stripe_end <= span_stripe_end;
    drain_copy <= span_copy;
  end

  // QUEUE
  assign rec_valid = count != 3'd0;
  assign pop = rec_valid && rec_ready;
  assign next_count = count + 3'(push_count) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= next_count;
      write_pointer <= write_pointer + push_count;
      read_pointer <= read_pointer + 2'(pop);
    end
  end

  // BANK INPUTS
  // Entries alternate between two banks, so the first record of a cycle goes
  // to the bank of the write pointer and the second one to the other bank.
  // Each bank selects its edges one-hot from the spans and holding registers.
  // A single taken at a row end from this cycle's spans uses the upper half,
  // which only the spans feed, and leaves the lower half empty.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic second;
      logic record_a;
      logic record_b;
      logic record_single;
      second = write_pointer[0] != 1'(k);
      record_a = !second && pair_a;
      record_single = take_single && second == paired;
      record_b = !drain_go && !filler && !record_a && !record_single;
      bank_label[k] = second ? push[1] : push[0];
      upper_a[k] = !drain_go && record_a || record_single && single_from_a;
      upper_b[k] = record_b || record_single && single_from_b;
      lower_a[k] = record_b && take_span_a;
      lower_hold[k] = 4'd0;
      if (drain_go)
        lower_hold[k][second ? drain_second : drain_first] = 1'b1;
      else if (record_a)
        lower_hold[k][span_layer[0]] = 1'b1;
      else if (record_b && !take_span_a)
        lower_hold[k][span_layer[1]] = 1'b1;
      else if (record_single && !single_from_a && !single_from_b)
        lower_hold[k][single_layer] = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_edges[k][239:120] = ({120{upper_a[k]}} & span_edges[0]) | ({120{upper_b[k]}} & span_edges[1]);
      bank_edges[k][119:0] = {120{lower_a[k]}} & span_edges[0];
      for (int l = 0; l < 4; l++)
        bank_edges[k][119:0] = bank_edges[k][119:0] | ({120{lower_hold[k][l]}} & hold_edges[l]);
    end
  end

  for (genvar e = 0; e < Depth; e++) begin : g_entry
    logic         first;
    logic         second;
    logic         entry_clk;
    label_t       label;
    logic [239:0] edges;

    assign first = push_count != 2'd0 && write_pointer == 2'(e);
    assign second = push_count == 2'd2 && write_pointer + 2'd1 == 2'(e);

    bbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (first || second),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      label <= bank_label[e % 2];
      edges <= bank_edges[e % 2];
    end

    assign queue_label[e] = label;
    assign queue_edges[e] = edges;
  end

  assign rec_pair_valid = queue_label[read_pointer].pair_valid;
  assign rec_layer = queue_label[read_pointer].layer;
  assign rec_edges = queue_edges[read_pointer];
  assign rec_row_last = queue_label[read_pointer].row_last;
  assign rec_row = queue_label[read_pointer].row;
  assign rec_stripe_first = queue_label[read_pointer].stripe_first;
  assign rec_stripe_end = queue_label[read_pointer].stripe_end;
  assign rec_copy = queue_label[read_pointer].copy;

  // STALL LOOK-AHEAD
  // advance is registered: it holds the pipeline in the next cycle when the
  // span stage will then hold a cycle whose records do not fit the queue,
  // or when singles are draining.
  always_comb begin
    look_valid = advance ? ahead_valid : span_valid;
    look_row_last = advance ? ahead_row_last : span_row_last;
    look_active = advance ? ahead_active : span_active;
    look_layer = advance ? ahead_layer : span_layer;
    {look_pair_a, look_pair_b, look_hold_after} = match(next_hold, look_active, look_layer);
    look_extra = look_row_last && !(look_pair_a && look_pair_b) && (look_hold_after != 4'd0 || !look_pair_a && !look_pair_b);
    look_pushes = 3'(look_pair_a) + 3'(look_pair_b) + 3'(look_extra);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      advance <= 1'b1;
    else
      advance <= !(look_valid && (next_draining || look_pushes > 3'(Depth) - next_count));
  end

  assign busy = span_valid || hold_valid != 4'd0 || draining || count != 3'd0;

endmodule
