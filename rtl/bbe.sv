// Kirtle-BBE top level: feeder, sequencer, repeater, eight slices, output buffer and configuration block.
module bbe (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         trap_valid,
  output logic         trap_ready,
  input  logic [127:0] trap_data,

  output logic         cov_valid,
  input  logic         cov_ready,
  output logic [159:0] cov_data,
  output logic         cov_last,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic cfg_rst_n;

  bbe_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk_core),
    .async_in (rst_core_n),
    .sync_out (core_rst_n)
  );

  bbe_sync #(.WIDTH(1)) u_cfg_reset_sync (
    .clk      (clk_cfg),
    .async_in (rst_cfg_n),
    .sync_out (cfg_rst_n)
  );

  // FEEDER
  logic         waiting_valid;
  logic [2:0]   waiting_layers;
  logic         working_copy;
  logic         tile_enter;
  logic         rec_valid;
  logic         rec_ready;
  logic         rec_pair_valid;
  logic [1:0]   rec_layer;
  logic [239:0] rec_edges;
  logic         rec_row_last;
  logic [5:0]   rec_row;
  logic         rec_stripe_first;
  logic         rec_stripe_end;
  logic         rec_copy;
  logic         feeder_idle;
  logic [2:0]   error_sticky;

  bbe_feeder u_feeder (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .trap_valid       (trap_valid),
    .trap_ready       (trap_ready),
    .trap_data        (trap_data),
    .waiting_valid    (waiting_valid),
    .waiting_layers   (waiting_layers),
    .tile_enter       (tile_enter),
    .copy             (working_copy),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_pair_valid   (rec_pair_valid),
    .rec_layer        (rec_layer),
    .rec_edges        (rec_edges),
    .rec_row_last     (rec_row_last),
    .rec_row          (rec_row),
    .rec_stripe_first (rec_stripe_first),
    .rec_stripe_end   (rec_stripe_end),
    .rec_copy         (rec_copy),
    .feeder_idle      (feeder_idle),
    .error_sticky     (error_sticky)
  );

  // SEQUENCER
  logic         commit_request;
  logic         commit_ack;
  logic [103:0] held_program;
  logic [3:0]   held_steps;
  logic [2:0]   held_layers;
  logic [2:0]   held_bias;
  logic         configured;
  logic         busy;
  logic         row_capture;
  logic         row_released;
  logic         output_sending;

  logic         launch_pair_valid;
  logic         launch_pair_first;
  logic [2:0]   launch_pair_entry;
  logic [239:0] launch_pair_edges;
  logic         launch_step_valid;
  logic [1:0]   launch_step_op;
  logic [3:0]   launch_step_a;
  logic [3:0]   launch_step_b;
  logic [3:0]   launch_step_dst;
  logic         launch_step_last;
  logic         launch_bias_valid;
  logic [1:0]   launch_bias_above;
  logic [1:0]   launch_bias_centre;
  logic [1:0]   launch_bias_below;
  logic [2:0]   launch_bias_mode;

  bbe_sequencer u_sequencer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_pair_valid     (rec_pair_valid),
    .rec_layer          (rec_layer),
    .rec_edges          (rec_edges),
    .rec_row_last       (rec_row_last),
    .rec_row            (rec_row),
    .rec_stripe_first   (rec_stripe_first),
    .rec_stripe_end     (rec_stripe_end),
    .rec_copy           (rec_copy),
    .feeder_idle        (feeder_idle),
    .tile_enter         (tile_enter),
    .copy               (working_copy),
    .waiting_valid      (waiting_valid),
    .waiting_layers     (waiting_layers),
    .commit_request     (commit_request),
    .commit_ack         (commit_ack),
    .held_program       (held_program),
    .held_steps         (held_steps),
    .held_layers        (held_layers),
    .held_bias          (held_bias),
    .configured         (configured),
    .busy               (busy),
    .row_capture        (row_capture),
    .row_released       (row_released),
    .output_sending     (output_sending),
    .launch_pair_valid  (launch_pair_valid),
    .launch_pair_first  (launch_pair_first),
    .launch_pair_entry  (launch_pair_entry),
    .launch_pair_edges  (launch_pair_edges),
    .launch_step_valid  (launch_step_valid),
    .launch_step_op     (launch_step_op),
    .launch_step_a      (launch_step_a),
    .launch_step_b      (launch_step_b),
    .launch_step_dst    (launch_step_dst),
    .launch_step_last   (launch_step_last),
    .launch_bias_valid  (launch_bias_valid),
    .launch_bias_above  (launch_bias_above),
    .launch_bias_centre (launch_bias_centre),
    .launch_bias_below  (launch_bias_below),
    .launch_bias_mode   (launch_bias_mode)
  );

  // REPEATER
  logic         slice_rst_n;
  logic         bc_pair_valid;
  logic         bc_pair_first;
  logic [2:0]   bc_pair_entry;
  logic [239:0] bc_pair_edges;
  logic         bc_step_valid;
  logic [1:0]   bc_step_op;
  logic [3:0]   bc_step_a;
  logic [3:0]   bc_step_b;
  logic [3:0]   bc_step_dst;
  logic         bc_step_last;
  logic         bc_bias_valid;
  logic [1:0]   bc_bias_above;
  logic [1:0]   bc_bias_centre;
  logic [1:0]   bc_bias_below;
  logic [2:0]   bc_bias_mode;

  bbe_repeater u_repeater (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .slice_rst_n        (slice_rst_n),
    .launch_pair_valid  (launch_pair_valid),
    .launch_pair_first  (launch_pair_first),
    .launch_pair_entry  (launch_pair_entry),
    .launch_pair_edges  (launch_pair_edges),
    .launch_step_valid  (launch_step_valid),
    .launch_step_op     (launch_step_op),
    .launch_step_a      (launch_step_a),
    .launch_step_b      (launch_step_b),
    .launch_step_dst    (launch_step_dst),
    .launch_step_last   (launch_step_last),
    .launch_bias_valid  (launch_bias_valid),
    .launch_bias_above  (launch_bias_above),
    .launch_bias_centre (launch_bias_centre),
    .launch_bias_below  (launch_bias_below),
    .launch_bias_mode   (launch_bias_mode),
    .bc_pair_valid      (bc_pair_valid),
    .bc_pair_first      (bc_pair_first),
    .bc_pair_entry      (bc_pair_entry),
    .bc_pair_edges      (bc_pair_edges),
    .bc_step_valid      (bc_step_valid),
    .bc_step_op         (bc_step_op),
    .bc_step_a          (bc_step_a),
    .bc_step_b          (bc_step_b),
    .bc_step_dst        (bc_step_dst),
    .bc_step_last       (bc_step_last),
    .bc_bias_valid      (bc_bias_valid),
    .bc_bias_above      (bc_bias_above),
    .bc_bias_centre     (bc_bias_centre),
    .bc_bias_below      (bc_bias_below),
    .bc_bias_mode       (bc_bias_mode)
  );

  // SLICES
  logic [319:0] row_bits;             // slice i drives pixels 8i to 8i + 7
  logic [39:0]  west_out;             // column 0 of each slice
  logic [39:0]  east_out;             // column 7 of each slice
  logic [39:0]  west_in;
  logic [39:0]  east_in;

  // The end slices loop their own edge column back, which pads the stripe edge.
  assign west_in[4:0] = west_out[4:0];
  assign west_in[39:5] = east_out[34:0];
  assign east_in[34:0] = west_out[39:5];
  assign east_in[39:35] = east_out[39:35];

  genvar i;
  for (i = 0; i < 8; i++) begin : g_slice
    bbe_slice u_slice (
      .clk_core       (clk_core),
      .rst_core_n     (slice_rst_n),
      .slice_index    (3'(i)),
      .bc_pair_valid  (bc_pair_valid),
      .bc_pair_first  (bc_pair_first),
      .bc_pair_entry  (bc_pair_entry),
      .bc_pair_edges  (bc_pair_edges),
      .bc_step_valid  (bc_step_valid),
      .bc_step_op     (bc_step_op),
      .bc_step_a      (bc_step_a),
      .bc_step_b      (bc_step_b),
      .bc_step_dst    (bc_step_dst),
      .bc_step_last   (bc_step_last),
      .bc_bias_valid  (bc_bias_valid),
      .bc_bias_above  (bc_bias_above),
      .bc_bias_centre (bc_bias_centre),
      .bc_bias_below  (bc_bias_below),
      .bc_bias_mode   (bc_bias_mode),
      .row_out        (row_bits[40 * i +: 40]),
      .west_in        (west_in[5 * i +: 5]),
      .west_out       (west_out[5 * i +: 5]),
      .east_in        (east_in[5 * i +: 5]),
      .east_out       (east_out[5 * i +: 5]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[i]),
      .scan_out       (scan_out[i])
    );
  end

  // Chains 8 to 11 are stitched through the top's registers after placement.
  assign scan_out[11:8] = 4'd0;

  // OUTPUT BUFFER
  bbe_out_buffer u_out_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .row_capture  (row_capture),
    .row_bits     (row_bits),
    .row_released (row_released),
    .sending      (output_sending),
    .cov_valid    (cov_valid),
    .cov_ready    (cov_ready),
    .cov_data     (cov_data),
    .cov_last     (cov_last)
  );

  // CONFIGURATION BLOCK
  bbe_config u_config (
    .clk            (clk_cfg),
    .rst_n          (cfg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .commit_request (commit_request),
    .commit_ack     (commit_ack),
    .held_program   (held_program),
    .held_steps     (held_steps),
    .held_layers    (held_layers),
    .held_bias      (held_bias),
    .core_status    ({error_sticky, configured, busy})
  );

endmodule
