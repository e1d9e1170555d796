// Row scheduler: span pairs, boolean steps and bias strobes for all slices.
module bbe_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // feeder records
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic         rec_pair_valid,
  input  logic [1:0]   rec_layer,
  input  logic [239:0] rec_edges,
  input  logic         rec_row_last,
  input  logic [5:0]   rec_row,
  input  logic         rec_stripe_first,
  input  logic         rec_stripe_end,
  input  logic         rec_copy,
  input  logic         feeder_idle,
  input  logic         tile_enter,
  input  logic         copy,             // working copy index
  output logic         waiting_valid,
  output logic [2:0]   waiting_layers,

  // commit handshake and status
  input  logic         commit_request,
  output logic         commit_ack,
  input  logic [103:0] held_program,
  input  logic [3:0]   held_steps,
  input  logic [2:0]   held_layers,
  input  logic [2:0]   held_bias,
  output logic         configured,
  output logic         busy,

  // output buffer
  output logic         row_capture,      // row_out holds a biased row
  input  logic         row_released,     // a row left the output SRAMs
  input  logic         output_sending,

  // launch register
  output logic         launch_pair_valid,
  output logic         launch_pair_first,
  output logic [2:0]   launch_pair_entry,
  output logic [239:0] launch_pair_edges,
  output logic         launch_step_valid,
  output logic [1:0]   launch_step_op,
  output logic [3:0]   launch_step_a,
  output logic [3:0]   launch_step_b,
  output logic [3:0]   launch_step_dst,
  output logic         launch_step_last,
  output logic         launch_bias_valid,
  output logic [1:0]   launch_bias_above,
  output logic [1:0]   launch_bias_centre,
  output logic [1:0]   launch_bias_below,
  output logic [2:0]   launch_bias_mode
);

  // WORKING COPIES
  logic [103:0] program_0;
  logic [103:0] program_1;
  logic [2:0]   last_step_0;
  logic [2:0]   last_step_1;
  logic [2:0]   bias_mode_0;
  logic [2:0]   bias_mode_1;

  bbe_sequencer_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit_request (commit_request),
    .commit_ack     (commit_ack),
    .held_program   (held_program),
    .held_steps     (held_steps),
    .held_layers    (held_layers),
    .held_bias      (held_bias),
    .tile_enter     (tile_enter),
    .copy           (copy),
    .waiting_valid  (waiting_valid),
    .waiting_layers (waiting_layers),
    .program_0      (program_0),
    .last_step_0    (last_step_0),
    .bias_mode_0    (bias_mode_0),
    .program_1      (program_1),
    .last_step_1    (last_step_1),
    .bias_mode_1    (bias_mode_1),
    .configured     (configured)
  );

  // ROW START AND PAIR ISSUE
  logic       row_open;           // a row has records still to come
  logic       pair_set;           // layer set of the row taking records
  logic [8:0] credits;            // free rows in the output buffer
  logic [1:0] steps_owed;         // started rows whose final step is not issued
  logic       start_allowed;
  logic       record_taken;
  logic       row_start;
  logic       pair_last;
  logic       step_active;
  logic [2:0] step_remaining;
  logic       step_start;
  logic       step_final;
  logic       bias_issue;

  // Rule 2: with two rows owed, the older is being stepped and at most four steps
  // from its end, so the new row's first accumulate write follows its last operand read.
  assign start_allowed = (credits != 9'd0) & (~steps_owed[1] | ((steps_owed == 2'd2) & step_active & ~step_remaining[2]));
  assign rec_ready = row_open | start_allowed;
  assign record_taken = rec_valid & rec_ready;
  assign row_start = record_taken & ~row_open;
  assign pair_last = record_taken & rec_row_last;

  // Row table, indexed by layer set: at most two started rows wait for their steps.
  logic [1:0] table_tag;
  logic [1:0] table_first;        // first row of a stripe
  logic [1:0] table_last;         // last row of a stripe

  always_ff @(posedge clk) begin
    if (row_start) begin
      table_tag[pair_set] <= rec_copy;
      table_first[pair_set] <= rec_stripe_first & (rec_row == 6'd0);
      table_last[pair_set] <= rec_stripe_end & (rec_row == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      pair_set <= 1'b0;
      credits <= 9'd256;
      steps_owed <= 2'd0;
    end else begin
      if (record_taken)
        row_open <= ~rec_row_last;
      if (pair_last)
        pair_set <= ~pair_set;
      credits <= credits - {8'd0, row_start} + {8'd0, row_released};
      steps_owed <= steps_owed + {1'b0, row_start} - {1'b0, step_final};
    end
  end

  // RULE 1 DELAY
  // A row may start its steps four cycles after its last pair.
  logic [2:0] pairs_done;
  logic [1:0] rows_ready;         // rows past rule 1 waiting for the step engine

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_done <= 3'd0;
      rows_ready <= 2'd0;
    end else begin
      pairs_done <= {pairs_done[1:0], pair_last};
      rows_ready <= rows_ready + {1'b0, pairs_done[2]} - {1'b0, step_start};
    end
  end

  // STEP ISSUE
  logic       step_set;           // layer set of the next row to step
  logic [1:0] step_ring;          // ring index of the next row to step
  logic [2:0] step_index;
  logic [1:0] final_gap;          // cycles since the last final step, up to 3
  logic       next_tag;
  logic [2:0] next_last_step;
  logic       gap_allowed;
  logic       step_issue;
  logic       issue_tag;
  logic       issue_set;
  logic [1:0] issue_ring;
  logic [2:0] issue_index;
  logic [103:0] issue_program;
  logic [12:0] issue_fields;
  logic [3:0] operand_a;
  logic [3:0] operand_b;
  logic [2:0] destination;

  // rows being stepped and biased
  logic       row_tag_now;
  logic       row_first_now;
  logic       row_last_now;
  logic [1:0] row_ring_now;
  logic       row_tag_before;
  logic       row_first_before;

  assign next_tag = table_tag[step_set];
  assign next_last_step = next_tag ? last_step_1 : last_step_0;

  // Rule 3 as built: final steps at least three cycles apart, which keeps every
  // final step at or after the bias strobe two rows back.
  assign gap_allowed = ({2'b0, final_gap} + {1'b0, next_last_step}) >= 4'd3;

  assign step_start = ~step_active & (rows_ready != 2'd0) & gap_allowed;
  assign step_issue = step_active | step_start;
  assign issue_tag = step_active ? row_tag_now : next_tag;
  assign issue_set = step_active ? ~step_set : step_set;
  assign issue_ring = step_active ? row_ring_now : step_ring;
  assign issue_index = step_active ? step_index : 3'd0;
  assign step_final = step_active ? (step_remaining == 3'd0) : (step_start & (next_last_step == 3'd0));
  assign issue_program = issue_tag ? program_1 : program_0;
  assign issue_fields = issue_program[13 * issue_index +: 13];

  // operand codes 0 to 3 name layers of the row's set, 4 to 8 the temporaries
  assign operand_a = issue_fields[5:2];
  assign operand_b = issue_fields[9:6];
  assign destination = issue_fields[12:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_index <= 3'd0;
      step_remaining <= 3'd0;
      step_set <= 1'b0;
      step_ring <= 2'd0;
      final_gap <= 2'd3;
    end else begin
      if (step_start) begin
        step_active <= next_last_step != 3'd0;
        step_index <= 3'd1;
        step_remaining <= next_last_step - 3'd1;
        step_set <= ~step_set;
        step_ring <= (step_ring == 2'd2) ? 2'd0 : step_ring + 2'd1;
      end else if (step_active) begin
        step_active <= step_remaining != 3'd0;
        step_index <= step_index + 3'd1;
        step_remaining <= step_remaining - 3'd1;
      end
      if (step_final)
        final_gap <= 2'd1;
      else if (final_gap != 2'd3)
        final_gap <= final_gap + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      row_tag_now <= next_tag;
      row_first_now <= table_first[step_set];
      row_last_now <= table_last[step_set];
      row_ring_now <= step_ring;
      row_tag_before <= row_tag_now;
      row_first_before <= row_first_now;
    end
  end

  // BIAS STROBES
  // A final step at cycle T strobes the row before at T + 3, once the halo of the new
  // row is in place, and at a stripe's end the row itself at T + 4.
  logic       final_seen;
  logic [1:0] ring_before;
  logic [1:0] ring_two_before;
  logic [2:0] mode_before;
  logic [2:0] mode_now;

  logic       above_valid_2;
  logic [8:0] above_fields_2;     // {mode, above, centre, below}
  logic       above_valid_3;
  logic [8:0] above_fields_3;
  logic       own_valid_2;
  logic [8:0] own_fields_2;
  logic       own_valid_3;
  logic [8:0] own_fields_3;
  logic       own_valid_4;
  logic [8:0] own_fields_4;
  logic [8:0] bias_fields;

  always_comb begin
    case (row_ring_now)
      2'd0: ring_before = 2'd2;
      2'd1: ring_before = 2'd0;
      default: ring_before = 2'd1;
    endcase
    case (row_ring_now)
      2'd0: ring_two_before = 2'd1;
      2'd1: ring_two_before = 2'd2;
      default: ring_two_before = 2'd0;
    endcase
  end

  assign mode_before = row_tag_before ? bias_mode_1 : bias_mode_0;
  assign mode_now = row_tag_now ? bias_mode_1 : bias_mode_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_seen <= 1'b0;
      above_valid_2 <= 1'b0;
      above_valid_3 <= 1'b0;
      own_valid_2 <= 1'b0;
      own_valid_3 <= 1'b0;
      own_valid_4 <= 1'b0;
    end else begin
      final_seen <= step_final;
      above_valid_2 <= final_seen & ~row_first_now;
      above_valid_3 <= above_valid_2;
      own_valid_2 <= final_seen & row_last_now;
      own_valid_3 <= own_valid_2;
      own_valid_4 <= own_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    above_fields_2[8:6] <= mode_before;
    above_fields_2[5:4] <= row_first_before ? ring_before : ring_two_before;
    above_fields_2[3:2] <= ring_before;
    above_fields_2[1:0] <= row_ring_now;
    above_fields_3 <= above_fields_2;
    own_fields_2[8:6] <= mode_now;
    own_fields_2[5:4] <= ring_before;
    own_fields_2[3:2] <= row_ring_now;
    own_fields_2[1:0] <= row_ring_now;
    own_fields_3 <= own_fields_2;
    own_fields_4 <= own_fields_3;
  end

  assign bias_issue = above_valid_3 | own_valid_4;
  assign bias_fields = above_valid_3 ? above_fields_3 : own_fields_4;

  // LAUNCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_pair_valid <= 1'b0;
      launch_pair_first <= 1'b0;
      launch_step_valid <= 1'b0;
      launch_bias_valid <= 1'b0;
    end else begin
      launch_pair_valid <= record_taken & rec_pair_valid;
      launch_pair_first <= row_start;
      launch_step_valid <= step_issue;
      launch_bias_valid <= bias_issue;
    end
  end

  always_ff @(posedge clk) begin
    launch_pair_entry <= {pair_set, rec_layer};
    launch_pair_edges <= rec_edges;
    launch_step_op <= issue_fields[1:0];
    launch_step_a <= (operand_a > 4'd3) ? operand_a + 4'd4 : {1'b0, issue_set, operand_a[1:0]};
    launch_step_b <= (operand_b > 4'd3) ? operand_b + 4'd4 : {1'b0, issue_set, operand_b[1:0]};
    launch_step_dst <= step_final ? 4'd13 + {2'b0, issue_ring} : {1'b1, destination};
    launch_step_last <= step_final;
    launch_bias_mode <= bias_fields[8:6];
    launch_bias_above <= bias_fields[5:4];
    launch_bias_centre <= bias_fields[3:2];
    launch_bias_below <= bias_fields[1:0];
  end

  // ROW CAPTURE
  // row_out shows a strobe's row four cycles after the launch register: repeater,
  // slice input register and two slice stages.
  logic [3:0] capture_delay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_delay <= 4'd0;
    else
      capture_delay <= {capture_delay[2:0], launch_bias_valid};
  end

  assign row_capture = capture_delay[3];

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= ~feeder_idle | (credits != 9'd256) | output_sending;
  end

endmodule
