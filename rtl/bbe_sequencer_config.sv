// Core-side configuration: commit acknowledge, waiting copy and the two working copies.
module bbe_sequencer_config (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         commit_request,   // from clk_cfg
  output logic         commit_ack,
  input  logic [103:0] held_program,     // stable while the request is up
  input  logic [3:0]   held_steps,
  input  logic [2:0]   held_layers,
  input  logic [2:0]   held_bias,

  input  logic         tile_enter,       // a tile's first item of row 0 enters the edge generator
  input  logic         copy,             // working copy index, switched with tile_enter
  output logic         waiting_valid,
  output logic [2:0]   waiting_layers,

  output logic [103:0] program_0,
  output logic [2:0]   last_step_0,      // step count - 1
  output logic [2:0]   bias_mode_0,
  output logic [103:0] program_1,
  output logic [2:0]   last_step_1,
  output logic [2:0]   bias_mode_1,

  output logic         configured
);

  // COMMIT ACKNOWLEDGE
  logic request_sync;
  logic apply;

  bbe_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (commit_request),
    .sync_out (request_sync)
  );

  assign apply = request_sync & ~commit_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      configured <= 1'b0;
    end else begin
      commit_ack <= request_sync;
      if (apply)
        configured <= 1'b1;
    end
  end

  // WAITING COPY
  logic [103:0] waiting_program;
  logic [2:0]   waiting_last_step;
  logic [2:0]   waiting_bias;
  logic         switch_copy;

  assign switch_copy = waiting_valid & tile_enter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_program <= '0;
      waiting_last_step <= 3'd0;
      waiting_layers <= 3'd1;
      waiting_bias <= 3'd0;
      waiting_valid <= 1'b0;
    end else begin
      if (apply) begin
        waiting_program <= held_program;
        waiting_last_step <= held_steps[2:0] - 3'd1;
        waiting_layers <= held_layers;
        waiting_bias <= held_bias;
      end
      waiting_valid <= apply | (waiting_valid & ~switch_copy);
    end
  end

  // WORKING COPIES
  // The copy not in use takes the waiting one. Rows of the tile before last, its only
  // users, have all had their bias strobes by the time the next tile enters the edge
  // generator, because only the last few rows of the running tile are still upstream.
  // The edge generator switches the copy index and the layer count itself. The copy
  // is written one cycle later from the waiting set of the switch cycle, so that the
  // switch reaches only two flops here, far from the feeder. The new tile's first
  // record arrives several cycles after that.
  logic         switch_late;
  logic [103:0] switch_program;
  logic [2:0]   switch_last_step;
  logic [2:0]   switch_bias;

  always_ff @(posedge clk) begin
    switch_program <= waiting_program;
    switch_last_step <= waiting_last_step;
    switch_bias <= waiting_bias;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      switch_late <= 1'b0;
    else
      switch_late <= switch_copy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_0 <= '0;
      last_step_0 <= 3'd0;
      bias_mode_0 <= 3'd0;
      program_1 <= '0;
      last_step_1 <= 3'd0;
      bias_mode_1 <= 3'd0;
    end else if (switch_late) begin
      if (copy) begin
        program_1 <= switch_program;
        last_step_1 <= switch_last_step;
        bias_mode_1 <= switch_bias;
      end else begin
        program_0 <= switch_program;
        last_step_0 <= switch_last_step;
        bias_mode_0 <= switch_bias;
      end
    end
  end

endmodule
