// Input buffer of one link port. A record is written into any free entry of
// eight, and an age matrix keeps the order, so records for different banks can
// leave out of order. For each bank we offer the crossbar the oldest entry that
// names it, accept up to two of the banks that the allocator grants us and free
// their entries at once. The two accepted records go out on two lanes in the
// next cycle, oldest on lane 0. Count records wait here for the count unit,
// which takes the oldest one.
module hiu_link_input (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Link port
  input  logic                 link_valid,
  // Sequence bits above the bank number are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0]         link_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 link_ready,
  input  logic                 port_enable,

  // Crossbar
  output logic [7:0]           request,
  input  logic [7:0]           grant,
  output logic [1:0][7:0]      lane_bank,
  output logic [1:0][135:0]    lane_data,

  // Count unit
  output logic                 count_request,
  output logic [20:0]          count_data,
  input  logic                 count_take
);

  localparam int DEPTH = 8;

  // Entry state
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0]            is_count;
  logic [DEPTH-1:0][7:0]       bank;
  logic [DEPTH-1:0][135:0]     records;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic                        ready_state;

  assign link_ready = ready_state && port_enable;

  // Free entry for the next record
  logic             push;
  logic [DEPTH-1:0] free_entry;
  logic [DEPTH-1:0] write_entry;

  always_comb begin
    free_entry = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!occupied[e]) begin
        free_entry = '0;
        free_entry[e] = 1'b1;
      end
    end
  end

  assign push = link_valid && link_ready;
  assign write_entry = free_entry & {DEPTH{push}};

  // The free entry's clock gate opens whenever the port is ready, whether a
  // record arrives or not, so that its enable comes from registers alone.
  // Without a record the entry takes whatever the port carries, and stays
  // free: nothing reads a free entry but the lane in the cycle after it was
  // freed, before the edge that writes it. With link_valid in the enable, the
  // port's 45% budget and the gate's early clock left too little time for the
  // enable (flat timing, run 17: -9.7 ps from link2_valid).
  logic [DEPTH-1:0] load_entry;
  assign load_entry = free_entry & {DEPTH{link_ready}};

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic         entry_count;
    logic [7:0]   entry_bank;
    logic [135:0] entry_record;

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_entry[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_count <= link_data[143];
      entry_bank <= 8'(1) << link_data[130:128];
      entry_record <= {link_data[142:135], link_data[127:0]};
    end

    assign is_count[e] = entry_count;
    assign bank[e] = entry_bank;
    assign records[e] = entry_record;
  end

  // Oldest entry for each bank. behind_bank[b][e] says that an older entry
  // than e names bank b.
  logic [7:0][DEPTH-1:0] names_bank;
  logic [7:0][DEPTH-1:0] behind_bank;
  logic [7:0][DEPTH-1:0] oldest_for_bank;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        names_bank[b][e] = occupied[e] && !is_count[e] && bank[e][b];
      end
    end
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        behind_bank[b][e] = 1'b0;
        for (int j = 0; j < DEPTH; j++) begin
          if (j != e && names_bank[b][j] && older[j][e]) begin
            behind_bank[b][e] = 1'b1;
          end
        end
        oldest_for_bank[b][e] = names_bank[b][e] && !behind_bank[b][e];
      end
      request[b] = |names_bank[b];
    end
  end

  // Age order of the banks' oldest entries, worked out while the allocator
  // runs, so that only the count below follows the grant. bank_older[c][b]
  // says that bank c's oldest entry is older than bank b's.
  logic [7:0][7:0] bank_older;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < 8; c++) begin
        bank_older[c][b] = 1'b0;
        if (c != b) begin
          for (int e = 0; e < DEPTH; e++) begin
            bank_older[c][b] |= oldest_for_bank[c][e] && !behind_bank[b][e];
          end
        end
      end
    end
  end

  // Accept the two granted banks with the oldest entries
  logic [7:0]       granted_ahead;
  logic [7:0]       two_ahead;
  logic [1:0][7:0]  accepted_bank;
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] second;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] older_granted;
      for (int c = 0; c < 8; c++) begin
        older_granted[c] = grant[c] && bank_older[c][b];
      end
      granted_ahead[b] = |older_granted;
      two_ahead[b] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        for (int d = c + 1; d < 8; d++) begin
          two_ahead[b] |= older_granted[c] && older_granted[d];
        end
      end
      accepted_bank[0][b] = grant[b] && !granted_ahead[b];
      accepted_bank[1][b] = grant[b] && granted_ahead[b] && !two_ahead[b];
    end
    for (int e = 0; e < DEPTH; e++) begin
      first[e] = 1'b0;
      second[e] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        first[e] |= accepted_bank[0][b] && oldest_for_bank[b][e];
        second[e] |= accepted_bank[1][b] && oldest_for_bank[b][e];
      end
    end
  end

  // Lane registers. We read a record from its entry in the cycle after the
  // entry is freed. A freed entry is written again at the end of that cycle at
  // the earliest, so the record is still there.
  logic [1:0][DEPTH-1:0] lane_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_entry <= '0;
      lane_bank <= '0;
    end else begin
      lane_entry <= {second, first};
      lane_bank <= accepted_bank;
    end
  end

  // Lanes
  always_comb begin
    lane_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      lane_data[0] |= records[e] & {136{lane_entry[0][e]}};
      lane_data[1] |= records[e] & {136{lane_entry[1][e]}};
    end
  end

  // Oldest count record
  logic [DEPTH-1:0] counts;
  logic [DEPTH-1:0] oldest_count;

  always_comb begin
    counts = occupied & is_count;
    count_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      oldest_count[e] = counts[e];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != e && counts[j] && older[j][e]) begin
          oldest_count[e] = 1'b0;
        end
      end
      count_data |= {records[e][135:128], records[e][12:0]} & {21{oldest_count[e]}};
    end
    count_request = |counts;
  end

  // Occupancy, age and ready. Ready is set for the next cycle when an entry is
  // free after this cycle's departures and arrival, so a record leaving now
  // makes room for one arriving next cycle. Every grant has its oldest bank
  // accepted, so we take any grant as a departure and keep the acceptance and
  // the link input off most of this path.
  logic [DEPTH-1:0] leaving;
  logic [DEPTH-1:0] occupied_next;
  logic             departure;
  logic             free_one;
  logic             free_two;

  assign leaving = first | second | (oldest_count & {DEPTH{count_take}});
  assign occupied_next = (occupied & ~leaving) | write_entry;
  assign departure = |grant || (count_take && count_request);

  always_comb begin
    free_one = 1'b0;
    free_two = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      free_two |= free_one && !occupied[e];
      free_one |= !occupied[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      ready_state <= 1'b0;
    end else begin
      occupied <= occupied_next;
      ready_state <= free_two || (free_one && !push) || departure;
    end
  end

  // A new entry is younger than every entry already held
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (write_entry[e]) begin
          older[j][e] <= occupied[j];
        end else if (write_entry[j]) begin
          older[j][e] <= 1'b0;
        end
      end
    end
  end

endmodule
