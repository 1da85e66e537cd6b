// Count unit. It takes one count record per cycle from the link inputs, round
// robin over the ports, and in the next cycle looks its key up in the top's
// key table. A count for an idle region that has had no count this step is
// stored and sent to every bank as that bank's share, N/8 + (b < N%8); any
// other count is dropped with count_key_miss or count_duplicate.
module hiu_count_unit #(
  parameter int REGIONS = 76,
  localparam int RB = $clog2(REGIONS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    lookup_enable,

  // Link inputs
  input  logic [5:0]              count_request,
  input  logic [5:0][20:0]        count_data,
  output logic [5:0]              count_take,

  // Key table (ring registers) and region state
  input  logic [REGIONS-1:0][8:0] key_entries,
  input  logic [REGIONS-1:0]      region_idle,

  // Count bus to the banks and N to the release unit
  output logic                    cnt_valid,
  output logic [RB-1:0]           cnt_region,
  output logic [7:0][10:0]        cnt_share,
  output logic [12:0]             cnt_total,

  output logic                    key_miss,
  output logic                    duplicate
);

  // Intake, round robin from the port after the last one taken
  logic [5:0] last_port;
  logic [5:0] pick;
  logic       intake;
  logic       held_valid;
  logic       lookup_now;

  always_comb begin
    pick = '0;
    for (int s = 0; s < 6; s++) begin
      logic passed;
      passed = 1'b0;
      for (int d = 1; d <= 6; d++) begin
        pick[(s + d) % 6] |= last_port[s] && count_request[(s + d) % 6] && !passed;
        passed |= count_request[(s + d) % 6];
      end
    end
  end

  assign lookup_now = held_valid && lookup_enable;
  assign intake = lookup_enable && (!held_valid || lookup_now) && |count_request;
  assign count_take = pick & {6{intake}};

  // Held count
  logic [7:0]  held_key;
  logic [12:0] held_total;
  logic [20:0] picked_data;

  always_comb begin
    picked_data = '0;
    for (int p = 0; p < 6; p++) begin
      picked_data |= count_data[p] & {21{pick[p]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      last_port <= 6'b100000;
    end else begin
      if (intake) begin
        held_valid <= 1'b1;
        last_port <= pick;
      end else if (lookup_now) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake) begin
      held_key <= picked_data[20:13];
      held_total <= picked_data[12:0];
    end
  end

  // Key lookup
  logic [REGIONS-1:0] match;
  logic [RB-1:0]      region;
  logic               hit;

  always_comb begin
    region = '0;
    for (int r = 0; r < REGIONS; r++) begin
      match[r] = key_entries[r][8] && key_entries[r][7:0] == held_key;
      region |= RB'(r) & {RB{match[r]}};
    end
    hit = |match;
  end

  // Duplicate check. We drop the count-seen bit while a region is released or
  // clearing, so it is clear again once the region returns to idle.
  logic [REGIONS-1:0] count_seen;
  logic               seen_or_busy;
  logic               accept;

  assign seen_or_busy = |(match & (count_seen | ~region_idle));
  assign accept = lookup_now && hit && !seen_or_busy;
  assign key_miss = lookup_now && !hit;
  assign duplicate = lookup_now && hit && seen_or_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_seen <= '0;
    end else begin
      count_seen <= (count_seen & region_idle) | (match & {REGIONS{accept}});
    end
  end

  // Share registers
  logic share_clock;

  hiu_clock_gate u_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (share_clock)
  );

  always_ff @(posedge share_clock) begin
    cnt_region <= region;
    cnt_total <= held_total;
    for (int b = 0; b < 8; b++) begin
      cnt_share[b] <= 11'(held_total[12:3]) + 11'(3'(b) < held_total[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cnt_valid <= 1'b0;
    end else begin
      cnt_valid <= accept;
    end
  end

endmodule
