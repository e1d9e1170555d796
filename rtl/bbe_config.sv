// Configuration registers in clk_cfg: access port, commit check and request side of the commit handshake.
module bbe_config (
  input  logic         clk,
  input  logic         rst_n,            // synchronized configuration reset

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         commit_request,
  input  logic         commit_ack,       // from clk_core
  output logic [103:0] held_program,
  output logic [3:0]   held_steps,
  output logic [2:0]   held_layers,
  output logic [2:0]   held_bias,

  input  logic [4:0]   core_status       // from clk_core: {errors[2:0], configured, busy}
);

  // ACCESS HANDSHAKE
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        access_start;
  logic        write_strobe;
  logic [31:0] read_value;

  // No access starts in reset, so the held set never changes under a request that
  // clk_core may still see.
  assign access_start = cfg_req & ~ack_q & rst_n;
  assign write_strobe = access_start & cfg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else if (access_start) begin
      ack_q <= 1'b1;
      rdata_q <= cfg_write ? 32'd0 : read_value;
    end else if (~cfg_req) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end
  end

  // The synchronized reset masks the port in the cycle before its registers clear.
  assign cfg_ack = ack_q & rst_n;
  assign cfg_rdata = rdata_q & {32{rst_n}};

  // STAGING SET
  logic [103:0] stage_program;       // step s in bits 13s + 12 to 13s: {dst, b, a, op}
  logic [3:0]   stage_steps;
  logic [2:0]   stage_layers;
  logic [2:0]   stage_bias;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_program <= '0;
      stage_steps <= 4'd1;
      stage_layers <= 3'd1;
      stage_bias <= 3'd0;
    end else if (write_strobe) begin
      for (int s = 0; s < 8; s++) begin
        if (cfg_addr == 4'(s))
          stage_program[13 * s +: 13] <= {cfg_wdata[14:12], cfg_wdata[11:8], cfg_wdata[7:4], cfg_wdata[1:0]};
      end
      if (cfg_addr == 4'h8) begin
        stage_steps <= cfg_wdata[3:0];
        stage_layers <= cfg_wdata[6:4];
        stage_bias <= cfg_wdata[10:8];
      end
    end
  end

  // COMMIT CHECK
  logic       commit_write;
  logic       program_legal;
  logic       commit_legal;
  logic       commit_accept;
  logic       err_commit;

  always_comb begin
    program_legal = 1'b1;
    for (int s = 0; s < 8; s++) begin
      if (4'(s) < stage_steps) begin
        if (stage_program[13 * s + 2 +: 4] > 4'd8)
          program_legal = 1'b0;
        if (stage_program[13 * s + 6 +: 4] > 4'd8)
          program_legal = 1'b0;
        if (stage_program[13 * s + 10 +: 3] > 3'd4)
          program_legal = 1'b0;
      end
    end
  end

  assign commit_write = write_strobe & (cfg_addr == 4'h9);
  assign commit_legal = (stage_steps != 4'd0) & (stage_steps <= 4'd8) & (stage_layers != 3'd0) & (stage_layers <= 3'd4) & program_legal;
  assign commit_accept = commit_write & commit_legal;

  always_ff @(posedge clk) begin
    if (!rst_n)
      err_commit <= 1'b0;
    else if (commit_write & ~commit_legal)
      err_commit <= 1'b1;
  end

  // COMMIT HANDSHAKE
  // A commit goes to the pending set while one is outstanding, or while an older
  // pending set has not left yet. After a configuration reset the acknowledge of a
  // request from before the reset may still be up, and it counts as outstanding.
  logic [103:0] pending_program;
  logic [3:0]   pending_steps;
  logic [2:0]   pending_layers;
  logic [2:0]   pending_bias;
  logic         pending_valid;
  logic         ack_sync;
  logic         outstanding;
  logic         send_pending;
  logic         send_staging;

  bbe_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .async_in (commit_ack),
    .sync_out (ack_sync)
  );

  assign outstanding = commit_request | ack_sync;
  assign send_pending = ~outstanding & pending_valid;
  assign send_staging = commit_accept & ~outstanding & ~pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (send_pending | send_staging)
        commit_request <= 1'b1;
      else if (ack_sync)
        commit_request <= 1'b0;
      if (commit_accept & ~send_staging)
        pending_valid <= 1'b1;
      else if (send_pending)
        pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_accept & ~send_staging) begin
      pending_program <= stage_program;
      pending_steps <= stage_steps;
      pending_layers <= stage_layers;
      pending_bias <= stage_bias;
    end
  end

  // The held set has no reset, so a configuration reset never changes data that
  // clk_core may be copying.
  always_ff @(posedge clk) begin
    if (send_pending) begin
      held_program <= pending_program;
      held_steps <= pending_steps;
      held_layers <= pending_layers;
      held_bias <= pending_bias;
    end else if (send_staging) begin
      held_program <= stage_program;
      held_steps <= stage_steps;
      held_layers <= stage_layers;
      held_bias <= stage_bias;
    end
  end

  // STATUS AND READ DATA
  logic [4:0] status_sync;
  logic       commit_pending;

  bbe_sync #(.WIDTH(5)) u_status_sync (
    .clk      (clk),
    .async_in (core_status),
    .sync_out (status_sync)
  );

  assign commit_pending = outstanding | pending_valid;

  always_comb begin
    read_value = 32'd0;
    case (cfg_addr)
      4'h8: read_value = {21'd0, stage_bias, 1'b0, stage_layers, stage_steps};
      4'ha: read_value = {20'd0, err_commit, status_sync[4:2], 5'd0, status_sync[1], commit_pending, status_sync[0]};
      default: begin
        if (~cfg_addr[3])
          read_value = {17'd0, stage_program[13 * cfg_addr[2:0] + 10 +: 3], stage_program[13 * cfg_addr[2:0] + 2 +: 8], 2'd0, stage_program[13 * cfg_addr[2:0] +: 2]};
      end
    endcase
  end

endmodule
