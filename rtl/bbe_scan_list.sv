// Register list of trapezoids that stay live past the row in which the scanner read them.
module bbe_scan_list #(
  parameter int Slots = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   advance,
  input  logic [5:0]             row,
  input  logic                   row_load,
  input  logic                   tile_load,
  input  logic [1:0]             want,              // lane reads the list this cycle
  output logic [1:0]             pick_valid,
  output logic [1:0][Slots-1:0]  pick_slot,
  output logic [1:0]             pick_ending,       // the picked entry ends in this row
  output logic                   done,              // the list has nothing for this row after this cycle
  input  logic [1:0]             allocate_request,  // a bank reads an entry that may continue
  output logic [1:0]             allocate_grant,
  output logic [1:0][Slots-1:0]  allocate_slot,
  input  logic [1:0]             allocate_taken,    // the granted read really took place
  input  logic [1:0]             late_request,      // a refused entry continues
  output logic [1:0]             late_grant,
  input  logic                   drop_valid,
  input  logic [Slots-1:0]       drop_slot,
  input  logic [1:0]             fill_valid,
  input  logic [1:0][Slots-1:0]  fill_slot,
  input  logic [1:0]             fill_ended,
  input  logic [1:0][100:0]      fill_trapezoid,
  input  logic [1:0][5:0]        fill_last,
  input  logic [1:0][Slots-1:0]  read_slot,
  output logic [1:0][100:0]      read_trapezoid
);

  logic [Slots-1:0]        occupied;
  logic [Slots-1:0]        live;
  logic [Slots-1:0]        pending;          // last row not yet back from the SRAM
  logic [Slots-1:0]        candidate;
  localparam int Groups = Slots / 4;

  logic [Groups-1:0][2:0]  group_count;      // at most zero, one and two available in four slots
  logic                    none_pending;     // no candidate waits for its last row
  logic [Groups-1:0][2:0]  group_flags;
  logic [2:0]              available_count;  // at most zero, one and two available
  logic [5:0]              last [Slots];
  logic [100:0]            trapezoid [Slots];

  logic [Slots-1:0]        available;
  logic [Slots-1:0]        ends_now;
  logic [Slots-1:0]        lowest_available;
  logic [Slots-1:0]        second_available;

  logic [Slots-1:0]        free;
  logic [Slots-1:0]        free_low [2];     // first and second free slot from the bottom
  logic [Slots-1:0]        free_high [2];    // and from the top
  logic [4:0]              free_count;
  logic [4:1]              free_enough;      // at least k slots free
  logic [2:0]              late_count;
  logic [1:0][Slots-1:0]   late_slot;
  logic [1:0][Slots-1:0]   write_slot;
  logic [1:0][Slots-1:0]   lane_write;
  logic [Slots-1:0]        write_valid;
  logic [1:0][Slots-1:0]   lane_slot;        // slots written in the cycle before
  logic [1:0][100:0]       lane_trapezoid;
  logic                    lane_clk;

  logic [Slots-1:0]        picked;
  logic [Slots-1:0]        taken;
  logic [Slots-1:0]        late_taken;
  logic [Slots-1:0]        filled;
  logic [Slots-1:0]        fill_dropped;
  logic [Slots-1:0]        occupied_next;
  logic [Slots-1:0]        live_next;
  logic [Slots-1:0]        pending_next;
  logic [Slots-1:0]        candidate_next;
  logic [Slots-1:0]        available_next;
  logic                    state_clk;
  logic [1:0][100:0]       read_next;

  function automatic logic [Slots-1:0] lowest(input logic [Slots-1:0] bits);
    logic [Slots-1:0] seen;
    seen = '0;
    for (int s = 1; s < Slots; s++)
      seen[s] = seen[s - 1] | bits[s - 1];
    return bits & ~seen;
  endfunction

  // Flags for at most zero, one and two set bits of two parts together
  function automatic logic [2:0] merged(input logic [2:0] low, input logic [2:0] high);
    return {(low[0] && high[2]) || (low[1] && high[1]) || (low[2] && high[0]),
            (low[0] && high[1]) || (low[1] && high[0]),
            low[0] && high[0]};
  endfunction

  // Flags for at most zero, one and two set bits
  function automatic logic [2:0] at_most(input logic [Slots-1:0] bits);
    logic [Slots-1:0][2:0] flags;
    for (int s = 0; s < Slots; s++)
      flags[s] = {2'b11, !bits[s]};
    for (int width = Slots / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++)
        flags[i] = merged(flags[2 * i], flags[2 * i + 1]);
    end
    return flags[0];
  endfunction

  function automatic logic [Slots-1:0] highest(input logic [Slots-1:0] bits);
    logic [Slots-1:0] seen;
    seen = '0;
    for (int s = Slots - 2; s >= 0; s--)
      seen[s] = seen[s + 1] | bits[s + 1];
    return bits & ~seen;
  endfunction

  // PICKS
  // The list is read in slot order, two neighbours a cycle. Slots fill in
  // read order, so the layers keep the order of the loaded entries and the
  // pairing sees the same layer pattern as from the banks.
  always_comb begin
    group_flags = group_count;
    for (int width = Groups / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++)
        group_flags[i] = merged(group_flags[2 * i], group_flags[2 * i + 1]);
    end
    available_count = group_flags[0];
  end

  always_comb begin
    available = candidate & ~pending;
    for (int s = 0; s < Slots; s++)
      ends_now[s] = last[s] == row;
    lowest_available = lowest(available);
    second_available = lowest(available & ~lowest_available);
  end

  assign pick_valid[0] = want[0] && !available_count[0];
  assign pick_valid[1] = want[1] && (want[0] ? !available_count[1] : !available_count[0]);
  assign pick_slot[0] = lowest_available;
  assign pick_slot[1] = want[0] ? second_available : lowest_available;

  always_comb begin
    for (int b = 0; b < 2; b++)
      pick_ending[b] = (pick_slot[b] & ends_now) != '0;
  end

  // The row can end only when every entry of the row in the list is picked
  // by this cycle's free lanes and none waits for its last row.
  always_comb begin
    done = none_pending;
    case (want)
      2'b00:   done = done && available_count[0];
      2'b11:   done = done && available_count[2];
      default: done = done && available_count[1];
    endcase
  end

  // ALLOCATION
  // Late requests take slots from the top and reads from the bottom, so the
  // two sides never meet while the free count covers every grant.
  always_comb begin
    free = ~occupied;
    free_low[0] = lowest(free);
    free_low[1] = lowest(free & ~free_low[0]);
    free_high[0] = highest(free);
    free_high[1] = highest(free & ~free_high[0]);
    free_count = '0;
    for (int s = 0; s < Slots; s++)
      free_count = free_count + 5'(free[s]);
    for (int k = 1; k <= 4; k++)
      free_enough[k] = free_count >= 5'(k);
  end

  // The grants select among flags of the registered free count, so that the
  // late requests, which come last, pass only a few gates.
  assign late_count = 3'(late_request[0]) + 3'(late_request[1]);

  always_comb begin
    late_grant[0] = late_request[0] && free_enough[1];
    late_grant[1] = late_request[1] && (late_request[0] ? free_enough[2] : free_enough[1]);
    late_slot[0] = free_high[0];
    late_slot[1] = late_request[0] ? free_high[1] : free_high[0];
    allocate_grant[0] = allocate_request[0] && free_enough[3'd1 + late_count];
    allocate_grant[1] = allocate_request[1] && free_enough[3'd1 + late_count + 3'(allocate_request[0])];
    allocate_slot[0] = free_low[0];
    allocate_slot[1] = allocate_request[0] ? free_low[1] : free_low[0];
  end

  // STATE
  always_comb begin
    picked = '0;
    taken = '0;
    late_taken = '0;
    filled = '0;
    fill_dropped = '0;
    for (int b = 0; b < 2; b++) begin
      if (pick_valid[b])
        picked = picked | pick_slot[b];
      if (allocate_grant[b] && allocate_taken[b])
        taken = taken | allocate_slot[b];
      if (late_grant[b])
        late_taken = late_taken | late_slot[b];
      if (fill_valid[b]) begin
        filled = filled | fill_slot[b];
        if (fill_ended[b])
          fill_dropped = fill_dropped | fill_slot[b];
      end
    end
    occupied_next = (occupied & ~fill_dropped & ~(drop_valid ? drop_slot : '0)) | taken | late_taken;
    live_next = (live & ~fill_dropped & ~(picked & ends_now)) | taken | late_taken;
    pending_next = (pending & ~filled) | taken;
    candidate_next = row_load ? live_next : candidate & ~picked & ~fill_dropped;
    available_next = candidate_next & ~pending_next;
  end

  bbe_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  // The count flags of each group of four slots are kept as registers,
  // worked out from the next state. That keeps most of the list's count off
  // the row-load broadcast, and the rest off the next-state logic.
  always_ff @(posedge state_clk) begin
    if (!rst_n || tile_load) begin
      occupied <= '0;
      live <= '0;
      pending <= '0;
      candidate <= '0;
      group_count <= {Groups{at_most('0)}};
      none_pending <= 1'b1;
    end else begin
      occupied <= occupied_next;
      live <= live_next;
      pending <= pending_next;
      candidate <= candidate_next;
      for (int g = 0; g < Groups; g++)
        group_count[g] <= at_most(Slots'(available_next[4 * g +: 4]));
      none_pending <= (candidate_next & pending_next) == '0;
    end
  end

  // SLOT DATA
  // A late grant writes its slot at once, so a slot picked in its last row
  // is freed only after its read, in the drop from the address stage. The
  // trapezoid is written one cycle after the last row, from a register per
  // lane, to keep the grants off the wide slot inputs. That is in time,
  // because a slot is read three cycles after its fill or grant at the earliest.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_slot[b] = fill_valid[b] ? fill_slot[b] : late_slot[b];
      lane_write[b] = fill_valid[b] || late_grant[b] ? write_slot[b] : '0;
    end
    write_valid = lane_write[0] | lane_write[1];
  end

  bbe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk)
    lane_trapezoid <= fill_trapezoid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_slot <= '0;
    else
      lane_slot <= lane_write;
  end

  for (genvar s = 0; s < Slots; s++) begin : g_slot
    logic         last_clk;
    logic         trapezoid_clk;
    logic [5:0]   slot_last;
    logic [100:0] slot_trapezoid;

    bbe_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (write_valid[s]),
      .test_enable (test_enable),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk)
      slot_last <= fill_last[lane_write[1][s]];

    bbe_clock_gate u_trapezoid_gate (
      .clk         (clk),
      .enable      (lane_slot[0][s] || lane_slot[1][s]),
      .test_enable (test_enable),
      .gated_clk   (trapezoid_clk)
    );

    always_ff @(posedge trapezoid_clk)
      slot_trapezoid <= lane_trapezoid[lane_slot[1][s]];

    assign trapezoid[s] = slot_trapezoid;
    assign last[s] = slot_last;
  end

  // READ PORTS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_next[b] = '0;
      for (int s = 0; s < Slots; s++)
        read_next[b] = read_next[b] | ({101{read_slot[b][s]}} & trapezoid[s]);
    end
  end

  always_ff @(posedge clk)
    read_trapezoid <= read_next;

endmodule
