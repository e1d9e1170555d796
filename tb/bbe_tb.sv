`timescale 1ns / 1ps

module bbe_tb;

  // COMMAND CODES
  localparam logic [7:0] OP_TRAP         = 8'h01;  // queue one trapezoid beat
  localparam logic [7:0] OP_GAP          = 8'h02;  // queue a gap of arg idle cycles
  localparam logic [7:0] OP_CFG_WRITE    = 8'h03;
  localparam logic [7:0] OP_CFG_READ     = 8'h04;  // data: {mask, expected}
  localparam logic [7:0] OP_COMMIT       = 8'h05;  // after every queued beat has been taken
  localparam logic [7:0] OP_WAIT_PENDING = 8'h06;  // poll STATUS until COMMIT_PENDING is 0
  localparam logic [7:0] OP_WAIT_IDLE    = 8'h07;  // poll STATUS until BUSY is 0
  localparam logic [7:0] OP_WAIT_OUT     = 8'h08;  // wait for arg beats in this segment
  localparam logic [7:0] OP_WAIT_TRAP    = 8'h09;  // wait until every queued beat has been taken
  localparam logic [7:0] OP_WAIT_CORE    = 8'h0a;
  localparam logic [7:0] OP_WAIT_CFG     = 8'h0b;
  localparam logic [7:0] OP_CORE_RESET   = 8'h0c;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h0d;
  localparam logic [7:0] OP_CFG_RESET    = 8'h0e;
  localparam logic [7:0] OP_CFG_RELEASE  = 8'h0f;
  localparam logic [7:0] OP_TRAP_GAPS    = 8'h10;  // percent of cycles without a new beat
  localparam logic [7:0] OP_COV_READY    = 8'h11;  // percent of cycles with cov_ready at 1
  localparam logic [7:0] OP_COV_STALL    = 8'h12;  // cov_ready at 0 for arg cycles
  localparam logic [7:0] OP_FIGURE       = 8'h14;  // cycles a row from beat arg to beat data[31:0], named by data[127:32]
  localparam logic [7:0] OP_WATCHDOG     = 8'h15;  // bound of the run in clk_core cycles
  localparam logic [7:0] OP_FIGURE_LIMIT = 8'h16;  // next figure: mean at most arg / 100, each row at most data
  localparam logic [7:0] OP_END          = 8'h7f;

  // EXPECTED ENTRY KINDS
  localparam logic [3:0] KIND_BEAT    = 4'h1;
  localparam logic [3:0] KIND_SEGMENT = 4'h2;  // a core reset cuts the stream here
  localparam logic [3:0] KIND_END     = 4'h3;

  localparam int COMMAND_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int ERROR_LIMIT = 8;
  localparam int POLL_LIMIT = 2000;
  localparam logic [3:0] ADDRESS_COMMIT = 4'h9;
  localparam logic [3:0] ADDRESS_STATUS = 4'ha;

  // Offered while the core reset pin is low. Its top sorts after any trapezoid, so a copy
  // taken before the reset takes effect sets no error.
  localparam logic [127:0] RESET_BEAT = {24'd0, 24'd0, 24'd0, 17'd16384, 17'd0, 9'd256, 8'd255, 3'd0, 2'b00};

  // DUT PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [3:0]   cfg_addr = 4'h0;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         trap_valid = 1'b0;
  logic         trap_ready;
  logic [127:0] trap_data = 128'h0;
  logic         cov_valid;
  logic         cov_ready = 1'b0;
  logic [159:0] cov_data;
  logic         cov_last;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 12'h0;
  logic [11:0]  scan_out;

  bbe dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .trap_valid (trap_valid),
    .trap_ready (trap_ready),
    .trap_data  (trap_data),
    .cov_valid  (cov_valid),
    .cov_ready  (cov_ready),
    .cov_data   (cov_data),
    .cov_last   (cov_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string        test_name = "";
  int           seed = 1;
  real          period_ns = 0.941;
  logic [167:0] commands [COMMAND_DEPTH];
  logic [167:0] expected [EXPECT_DEPTH];
  int           errors = 0;
  bit           checking = 1'b0;       // port checks start once the first resets are over
  longint       core_cycle = 0;
  longint       watchdog_cycles = 400000;
  int           figure_mean_limit = 0;   // hundredths of a cycle, 0 for none
  int           figure_row_limit = 0;

  // CLOCKS
  initial begin
    real low_ns;
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // The offset keeps the two clock edges from lining up.
  initial begin
    #3.217;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  // CORE RESET PIN HISTORY
  // Bit k holds rst_core_n as sampled k edges before the last one.
  logic [3:0] core_pins = 4'hf;
  logic [3:0] cfg_pins = 4'hf;

  always @(posedge clk_core) begin
    core_pins = {core_pins[2:0], rst_core_n};
    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d clk_core cycles", test_name, core_cycle);
      $finish;
    end
  end

  bit cfg_req_sampled = 1'b0;

  always @(posedge clk_cfg) begin
    cfg_pins = {cfg_pins[2:0], rst_cfg_n};
    cfg_req_sampled = cfg_req;
  end

  // TRAPEZOID DRIVER
  // Inputs change and outputs are read at the falling edge, half a cycle away from the
  // rising edge that transfers, so the bench never races the design.
  logic [128:0] trap_queue [$];        // bit 128 marks a gap, with its length below
  int           trap_gap = 0;
  int           trap_gap_percent = 0;
  bit           trap_taking = 1'b0;    // valid and ready at the last falling edge
  bit           trap_dummy = 1'b0;     // the beat on the port is RESET_BEAT
  bit           reset_beats = 1'b0;    // offer RESET_BEAT while the queue is empty
  longint       trap_taken = 0;
  int           core_first_checks = 0; // beats on the port in the first cycle after a core reset

  function automatic bit trap_idle();
    return trap_queue.size() == 0 && trap_gap == 0 && (!trap_valid || trap_dummy);
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      if (trap_taking) begin
        trap_valid = 1'b0;
        if (!trap_dummy)
          trap_taken++;
        trap_dummy = 1'b0;
      end

      if (trap_valid && trap_dummy && (trap_queue.size() != 0 || !reset_beats)) begin
        trap_valid = 1'b0;
        trap_dummy = 1'b0;
      end

      if (!trap_valid) begin
        if (trap_gap > 0) begin
          trap_gap--;
        end else if (trap_queue.size() != 0) begin
          if (trap_gap_percent == 0 || $urandom_range(99) >= trap_gap_percent) begin
            logic [128:0] item;
            item = trap_queue.pop_front();
            if (item[128]) begin
              trap_gap = int'(item[31:0]) - 1;
            end else begin
              trap_valid = 1'b1;
              trap_data = item[127:0];
            end
          end
        end else if (reset_beats) begin
          trap_valid = 1'b1;
          trap_dummy = 1'b1;
          trap_data = RESET_BEAT;
        end
      end

      // Junk on an idle port must be ignored.
      if (!trap_valid)
        trap_data = {$urandom, $urandom, $urandom, $urandom};

      if (checking && trap_ready !== 1'b0 && trap_ready !== 1'b1)
        fail($sformatf("trap_ready is %b", trap_ready));

      // First cycle after a core reset: the synchronized reset ended at the last edge, the
      // second one that sampled the pin high, and both pairs are free. A beat on the port,
      // held from before that edge or offered now, is taken at the next edge.
      if (checking && core_pins[2:0] == 3'b011 && trap_valid && !trap_dummy) begin
        core_first_checks++;
        if (trap_ready !== 1'b1)
          fail("trap_ready is not 1 in the first cycle after a core reset, so the beat waiting on the port is not taken at the edge that ends it");
      end
      trap_taking = trap_valid && trap_ready === 1'b1;
    end
  end

  // COVERAGE MONITOR
  int           cov_ready_percent = 100;
  int           cov_stall = 0;
  int           expect_index = 0;
  int           segment_beats = 0;
  int           segment_number = 0;
  int           segment_request = 0;
  int           beats_checked = 0;
  bit           cov_holding = 1'b0;
  logic [160:0] cov_held = '0;
  longint       beat_cycles [EXPECT_DEPTH];  // clk_core cycle of each beat of this segment

  function automatic string beat_place(input int index);
    return $sformatf("segment %0d beat %0d (tile %0d row %0d half %0d)", segment_number, index,
                     index / 128, (index / 2) % 64, index % 2);
  endfunction

  task automatic check_beat();
    logic [167:0] entry;
    entry = expected[expect_index];
    if (entry[167:164] != KIND_BEAT) begin
      fail($sformatf("%s: unexpected beat %h last %b, the segment holds %0d beats",
                     beat_place(segment_beats), cov_data, cov_last, segment_beats));
      return;
    end
    if (entry[159:0] !== cov_data || entry[160] !== cov_last) begin
      int pixel;
      pixel = 0;
      while (pixel < 31 && entry[5 * pixel +: 5] === cov_data[5 * pixel +: 5])
        pixel++;
      fail($sformatf("%s: expected %h last %b, got %h last %b; first differing pixel %0d expected %0d got %0d",
                     beat_place(segment_beats), entry[159:0], entry[160], cov_data, cov_last,
                     pixel, entry[5 * pixel +: 5], cov_data[5 * pixel +: 5]));
    end
    beat_cycles[segment_beats] = core_cycle;
    expect_index++;
    segment_beats++;
    beats_checked++;
  endtask

  initial begin
    forever begin
      @(negedge clk_core);

      // A core reset hands the rest of the segment over: the design may have sent any prefix.
      if (segment_request != segment_number) begin
        while (expected[expect_index][167:164] == KIND_BEAT)
          expect_index++;
        if (expected[expect_index][167:164] == KIND_SEGMENT)
          expect_index++;
        else
          fail("a core reset with no segment left in the expected beats");
        segment_number++;
        segment_beats = 0;
      end

      if (!checking) begin
        cov_ready = 1'b0;
      end else if (cov_stall > 0) begin
        cov_stall--;
        cov_ready = 1'b0;
      end else if (cov_ready_percent >= 100) begin
        cov_ready = 1'b1;
      end else begin
        cov_ready = $urandom_range(99) < cov_ready_percent;
      end

      // Reset rules
      if (checking && !core_pins[1] && !core_pins[2]) begin
        if (trap_ready !== 1'b0)
          fail("trap_ready is not 0 while the core is in reset");
        if (cov_valid !== 1'b0)
          fail("cov_valid is not 0 while the core is in reset");
      end

      // A beat refused by cov_ready must hold.
      if (checking && cov_holding && core_pins == 4'hf) begin
        if (cov_valid !== 1'b1 || cov_held !== {cov_last, cov_data})
          fail($sformatf("%s: cov_ valid, data or last changed while cov_ready was 0",
                         beat_place(segment_beats)));
      end

      if (checking && cov_valid === 1'b1 && cov_ready)
        check_beat();
      else if (checking && cov_valid !== 1'b0 && cov_valid !== 1'b1)
        fail($sformatf("cov_valid is %b", cov_valid));

      cov_holding = cov_valid === 1'b1 && !cov_ready;
      cov_held = {cov_last, cov_data};
    end
  end

  // CONFIGURATION PORT MONITOR
  bit          cfg_ack_before = 1'b0;
  logic [31:0] cfg_rdata_before = 32'h0;
  int          cfg_first_checks = 0;     // requests sampled in the first cycle after a configuration reset

  initial begin
    forever begin
      @(negedge clk_cfg);
      if (checking) begin
        if (cfg_ack !== 1'b1 && cfg_ack !== 1'b0)
          fail($sformatf("cfg_ack is %b", cfg_ack));
        if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
          fail($sformatf("cfg_rdata is %h while cfg_ack is %b", cfg_rdata, cfg_ack));
        if ((!cfg_pins[1] || !cfg_pins[2]) && cfg_ack !== 1'b0)
          fail("cfg_ack is not 0 while the configuration block is in reset");

        // Handshake edges, out of reset
        if (cfg_pins[1] && cfg_pins[2]) begin
          if (!cfg_ack_before && cfg_req_sampled && cfg_ack !== 1'b1)
            fail("cfg_ack did not rise at the end of the cycle that sampled cfg_req");
          if (!cfg_ack_before && !cfg_req_sampled && cfg_ack !== 1'b0)
            fail("cfg_ack rose without a request");
          if (cfg_ack_before && cfg_req_sampled && cfg_ack !== 1'b1)
            fail("cfg_ack fell while cfg_req was 1");
          if (cfg_ack_before && !cfg_req_sampled && cfg_ack !== 1'b0)
            fail("cfg_ack did not fall at the end of the cycle that sampled cfg_req at 0");
          if (cfg_ack_before && cfg_ack === 1'b1 && cfg_rdata !== cfg_rdata_before)
            fail("cfg_rdata changed while cfg_ack was 1");
        end

        // The edge that ended the first cycle after a configuration reset sampled a request,
        // so the access starts there.
        if (cfg_pins == 4'b0111 && cfg_req_sampled) begin
          cfg_first_checks++;
          if (cfg_ack !== 1'b1)
            fail("cfg_ack did not rise at the edge that ends the first cycle after a configuration reset");
        end
      end
      cfg_ack_before = cfg_ack === 1'b1;
      cfg_rdata_before = cfg_rdata;
    end
  end

  // CONFIGURATION ACCESSES
  realtime cfg_edge_time = -1.0;       // falling edge of clk_cfg that the host stands on

  task automatic cfg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    if ($realtime != cfg_edge_time)
      @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
      if (cycles == POLL_LIMIT)
        fail($sformatf("no cfg_ack for the access to address %h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'($urandom_range(1));
    cfg_addr = 4'($urandom_range(15));
    cfg_wdata = $urandom;
    do
      @(negedge clk_cfg);
    while (cfg_ack !== 1'b0);
    cfg_edge_time = $realtime;
  endtask

  task automatic cfg_poll(input int bit_index, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      cfg_access(1'b0, ADDRESS_STATUS, 32'h0, status);
      reads++;
      if (reads == POLL_LIMIT) begin
        fail($sformatf("STATUS.%s stays 1", what));
        return;
      end
    end while (status[bit_index] !== 1'b0);
  endtask

  task automatic wait_trap();
    while (!trap_idle())
      @(negedge clk_core);
  endtask

  // COMMANDS
  task automatic run_command(input logic [167:0] command);
    logic [7:0]   op;
    logic [31:0]  arg;
    logic [127:0] data;
    logic [31:0]  read_data;
    op = command[167:160];
    arg = command[159:128];
    data = command[127:0];
    case (op)
      OP_TRAP:
        trap_queue.push_back({1'b0, data});
      OP_GAP:
        trap_queue.push_back({1'b1, 96'h0, arg});
      OP_CFG_WRITE:
        cfg_access(1'b1, arg[3:0], data[31:0], read_data);
      OP_CFG_READ: begin
        cfg_access(1'b0, arg[3:0], 32'h0, read_data);
        if ((read_data & data[63:32]) !== data[31:0])
          fail($sformatf("register %h reads %h, expected %h under mask %h",
                         arg[3:0], read_data, data[31:0], data[63:32]));
      end
      OP_COMMIT: begin
        wait_trap();
        cfg_access(1'b1, ADDRESS_COMMIT, data[31:0], read_data);
      end
      OP_WAIT_PENDING:
        cfg_poll(1, "COMMIT_PENDING");
      OP_WAIT_IDLE:
        cfg_poll(0, "BUSY");
      OP_WAIT_OUT:
        while (segment_beats < int'(arg))
          @(negedge clk_core);
      OP_WAIT_TRAP:
        wait_trap();
      OP_WAIT_CORE:
        repeat (arg) @(negedge clk_core);
      OP_WAIT_CFG: begin
        repeat (arg) @(negedge clk_cfg);
        cfg_edge_time = $realtime;
      end
      OP_CORE_RESET: begin
        wait_trap();
        @(negedge clk_core);
        rst_core_n = 1'b0;
        reset_beats = 1'b1;
      end
      OP_CORE_RELEASE: begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        reset_beats = 1'b0;
        segment_request++;
        while (segment_number != segment_request)
          @(negedge clk_core);
      end
      OP_CFG_RESET: begin
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
        cfg_edge_time = $realtime;
      end
      OP_CFG_RELEASE: begin
        // The next access starts on this same edge, in the first cycle after the pin rises.
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        cfg_edge_time = $realtime;
      end
      OP_TRAP_GAPS:
        trap_gap_percent = int'(arg);
      OP_COV_READY:
        cov_ready_percent = int'(arg);
      OP_COV_STALL:
        cov_stall = int'(arg);
      OP_FIGURE: begin
        string name;
        int first;
        int last;
        real mean;
        name = "";
        for (int i = 11; i >= 0; i--)
          if (data[32 + 8 * i +: 8] != 8'h0)
            name = $sformatf("%s%c", name, data[32 + 8 * i +: 8]);
        first = int'(arg);
        last = int'(data[31:0]);
        while (segment_beats <= last)
          @(negedge clk_core);
        mean = (beat_cycles[last] - beat_cycles[first]) / ((last - first) / 2.0);
        $display("FIGURE %s %0.2f", name, mean);

        // Throughput bounds, from the first beat of each row to the next
        if (figure_mean_limit > 0 && $rtoi(mean * 100.0 + 0.5) > figure_mean_limit)
          fail($sformatf("%s is %0.2f cycles a row, above %0.2f", name, mean, figure_mean_limit / 100.0));

        // Slow rows make one error per figure, so that the figures after it still run.
        if (figure_row_limit > 0) begin
          int slow_rows;
          longint gap;
          longint worst_gap;
          int worst_beat;
          slow_rows = 0;
          worst_gap = 0;
          worst_beat = first;
          for (int beat = first + 2; beat <= last; beat += 2) begin
            gap = beat_cycles[beat] - beat_cycles[beat - 2];
            if (gap > figure_row_limit)
              slow_rows++;
            if (gap > worst_gap) begin
              worst_gap = gap;
              worst_beat = beat;
            end
          end
          if (slow_rows > 0)
            fail($sformatf("%s: %0d of %0d rows follow the row before after more than %0d cycles, at most %0d at %s",
                           name, slow_rows, (last - first) / 2, figure_row_limit, worst_gap, beat_place(worst_beat)));
        end
        figure_mean_limit = 0;
        figure_row_limit = 0;
      end
      OP_FIGURE_LIMIT: begin
        figure_mean_limit = int'(arg);
        figure_row_limit = int'(data[31:0]);
      end
      OP_WATCHDOG:
        watchdog_cycles = longint'(arg);
      default:
        fail($sformatf("unknown command %h", op));
    endcase
  endtask

  // MAIN
  initial begin
    string path;
    int index;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = {OP_END, 160'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = {KIND_END, 164'h0};
    path = {"tests/cases/", test_name, ".cmd.hex"};
    $readmemh(path, commands);
    path = {"tests/cases/", test_name, ".exp.hex"};
    $readmemh(path, expected);
    if (commands[0][167:160] != OP_WATCHDOG) begin
      $display("BENCH FAIL no commands read for test %s", test_name);
      $finish;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Both resets, released apart
    repeat (6) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_cfg);
    checking = 1'b1;

    index = 0;
    while (commands[index][167:160] != OP_END) begin
      run_command(commands[index]);
      index++;
    end

    // Every expected beat, then silence
    while (expected[expect_index][167:164] == KIND_BEAT)
      @(negedge clk_core);
    if (expected[expect_index][167:164] != KIND_END)
      fail("the expected beats hold a segment that no core reset ended");
    repeat (300) @(negedge clk_core);
    $display("test %s: %0d beats taken, %0d beats checked, %0d first-cycle checks after core resets and %0d after configuration resets, %0d errors",
             test_name, trap_taken, beats_checked, core_first_checks, cfg_first_checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s", test_name);
    $finish;
  end

endmodule
