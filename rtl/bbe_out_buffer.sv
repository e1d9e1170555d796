// Output buffer: finished rows in five bit-plane SRAMs, sent as two beats a row.
module bbe_out_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_capture,
  input  logic [319:0] row_bits,         // pixel p in bits 5p + 4 to 5p
  output logic         row_released,     // a row was read, so its SRAM row is free
  output logic         sending,          // read, row register or beat not yet sent

  output logic         cov_valid,
  input  logic         cov_ready,
  output logic [159:0] cov_data,
  output logic         cov_last
);

  // ROW REGISTER
  logic         row_clk;
  logic [319:0] row_register;
  logic         write_pending;
  logic [8:0]   write_pointer;         // MSB tells a full buffer from an empty one
  logic [8:0]   read_pointer;

  bbe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_capture),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_register <= row_bits;
  end

  // SRAMS
  // SRAM b holds bit b of all 64 pixels, at address {tile slot, row}.
  logic         read_issue;
  logic         read_in_flight;
  logic         read_row_last;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [63:0]  plane_write [5];
  logic [63:0]  plane_read [5];
  logic [319:0] sram_row;

  assign sram_enable = write_pending | read_issue;
  assign sram_address = write_pending ? write_pointer[7:0] : read_pointer[7:0];

  for (genvar b = 0; b < 5; b++) begin : g_plane
    for (genvar p = 0; p < 64; p++) begin : g_pixel
      assign plane_write[b][p] = row_register[5 * p + b];
      assign sram_row[5 * p + b] = plane_read[b][p];
    end

    bbe_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (write_pending),
      .address    (sram_address),
      .write_data (plane_write[b]),
      .read_data  (plane_read[b])
    );
  end

  // READ SIDE
  // A write in the same cycle wins, and the read goes out in the next free cycle.
  logic         read_clk;
  logic [319:0] read_register;
  logic         read_register_last;
  logic         low_waiting;           // beat 0 of the read register not yet sent
  logic         high_waiting;          // beat 1 not yet sent
  logic         beat_load;
  logic         cov_valid_q;

  // A read waits for an empty read register and never looks at cov_ready, which
  // keeps the port's late input off the SRAM address and the credit return.
  assign beat_load = (~cov_valid_q | cov_ready) & high_waiting;
  assign read_issue = (write_pointer != read_pointer) & ~write_pending & ~read_in_flight & ~high_waiting;
  assign row_released = read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_in_flight <= 1'b0;
      read_row_last <= 1'b0;
      low_waiting <= 1'b0;
      high_waiting <= 1'b0;
    end else begin
      write_pending <= row_capture;
      if (write_pending)
        write_pointer <= write_pointer + 9'd1;
      if (read_issue)
        read_pointer <= read_pointer + 9'd1;
      read_in_flight <= read_issue;
      read_row_last <= read_pointer[5:0] == 6'd63;
      if (read_in_flight) begin
        low_waiting <= 1'b1;
        high_waiting <= 1'b1;
      end else if (beat_load) begin
        if (low_waiting)
          low_waiting <= 1'b0;
        else
          high_waiting <= 1'b0;
      end
    end
  end

  // SRAM read data is valid for one cycle only, so it is registered at once.
  bbe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_in_flight),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_register <= sram_row;
    read_register_last <= read_row_last;
  end

  // COVERAGE BEATS
  logic beat_clk;

  bbe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    cov_data <= low_waiting ? read_register[159:0] : read_register[319:160];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_valid_q <= 1'b0;
      cov_last <= 1'b0;
    end else begin
      if (beat_load) begin
        cov_valid_q <= 1'b1;
        cov_last <= ~low_waiting & read_register_last;
      end else if (cov_ready) begin
        cov_valid_q <= 1'b0;
      end
    end
  end

  // The synchronized reset masks cov_valid in the cycle before the register clears,
  // so no beat is offered once the reset has taken effect.
  assign cov_valid = cov_valid_q & rst_n;
  assign sending = read_in_flight | high_waiting | cov_valid_q;

endmodule
