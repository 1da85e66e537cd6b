// Release unit. Every region is idle, released or clearing. An idle region is
// complete when all eight banks' done flags are set; we offer one complete
// region at a time, round robin from the last one offered, with its count N,
// and hold the offer until rel_ready. A free of a released region sends a clear
// to every bank, and the region stays clearing until each bank's done flag has
// been seen low since the free, so no stale flag can release it twice.
module hiu_release_unit #(
  parameter int REGIONS = 76,
  localparam int RB = $clog2(REGIONS)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      port_enable,

  // Done flags, counts and region state
  input  logic [7:0][REGIONS-1:0]   done,
  input  logic                      count_valid,
  input  logic [RB-1:0]             count_region,
  input  logic [12:0]               count_total,
  output logic [REGIONS-1:0]        region_idle,

  // Scheduler
  output logic                      rel_valid,
  output logic [RB-1:0]             rel_region,
  output logic [12:0]               rel_count,
  input  logic                      rel_ready,
  input  logic                      rel_free_valid,
  input  logic [RB-1:0]             rel_free_region,
  output logic                      rel_free_ready,

  // Clear bus to the banks
  output logic                      clr_valid,
  output logic [RB-1:0]             clr_region,

  output logic                      free_unexpected
);

  // Input registers
  logic [7:0][REGIONS-1:0] done_held;
  logic                    free_valid;
  logic [RB-1:0]           free_region;
  logic                    free_ready_state;
  logic                    offer_valid;

  assign rel_valid = offer_valid && port_enable;
  assign rel_free_ready = free_ready_state && port_enable;

  always_ff @(posedge clk) begin
    done_held <= done;
    free_region <= rel_free_region;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      free_ready_state <= 1'b0;
    end else begin
      free_valid <= rel_free_valid && rel_free_ready;
      free_ready_state <= 1'b1;
    end
  end

  // Stored counts
  logic [REGIONS-1:0][12:0] totals;

  for (genvar r = 0; r < REGIONS; r++) begin : g_total
    logic        total_clock;
    logic [12:0] total;

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_valid && count_region == RB'(r)),
      .scan_en   (scan_en),
      .gated_clk (total_clock)
    );

    always_ff @(posedge total_clock) begin
      total <= count_total;
    end

    assign totals[r] = total;
  end

  // Region state
  logic [REGIONS-1:0]      released;
  logic [REGIONS-1:0]      clearing;
  logic [REGIONS-1:0][7:0] seen_low;
  logic [REGIONS-1:0][7:0] done_by_region;
  logic [REGIONS-1:0]      all_done;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      for (int b = 0; b < 8; b++) begin
        done_by_region[r][b] = done_held[b][r];
      end
      all_done[r] = &done_by_region[r];
    end
  end

  // Offer and the region taken at the last edge, both kept out of the search.
  // They and the search start are decoded from region numbers, so that
  // rel_ready only loads the offer registers.
  logic               taken_valid;
  logic [RB-1:0]      taken_region;
  logic [REGIONS-1:0] offered;
  logic [REGIONS-1:0] taken;
  logic [REGIONS-1:0] after_last;
  logic [REGIONS-1:0] complete;
  logic               take;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      offered[r] = rel_region == RB'(r);
      taken[r] = taken_region == RB'(r);
      after_last[r] = RB'(r) > rel_region;
    end
  end

  assign take = rel_valid && rel_ready;
  assign complete = ~released & ~clearing & all_done & ~(offered & {REGIONS{offer_valid}}) & ~(taken & {REGIONS{taken_valid}});

  // Round-robin search from the region after the last one offered
  logic [REGIONS-1:0] upper;
  logic [REGIONS-1:0] pick;
  logic [RB-1:0]      pick_region;
  logic [12:0]        pick_total;
  logic               pick_valid;

  always_comb begin
    upper = complete & after_last;
    pick = '0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (complete[r]) begin
        pick = '0;
        pick[r] = 1'b1;
      end
    end
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (upper[r]) begin
        pick = '0;
        pick[r] = 1'b1;
      end
    end
    pick_valid = |complete;
    pick_region = '0;
    pick_total = '0;
    for (int r = 0; r < REGIONS; r++) begin
      pick_region |= RB'(r) & {RB{pick[r]}};
      pick_total |= totals[r] & {13{pick[r]}};
    end
  end

  // Offer registers
  logic load;

  assign load = !offer_valid || take;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      taken_valid <= 1'b0;
      rel_region <= '0;
      rel_count <= '0;
    end else begin
      taken_valid <= take;
      if (load) begin
        offer_valid <= pick_valid;
      end
      if (load && pick_valid) begin
        rel_region <= pick_region;
        rel_count <= pick_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    taken_region <= rel_region;
  end

  // Free. A free taken at the same edge as the rel_ready that took its region
  // finds the region still marked as taken, and counts as a free of a released one.
  logic [REGIONS-1:0] free_select;
  logic [REGIONS-1:0] freeing;
  logic               free_expected;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      free_select[r] = free_valid && free_region == RB'(r);
    end
  end

  assign freeing = free_select & (released | (taken & {REGIONS{taken_valid}}));
  assign free_expected = |freeing;
  assign free_unexpected = free_valid && !free_expected;

  // State update. A clearing region goes idle in the cycle its last bank is
  // seen low, counting the flags seen in this cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      released <= '0;
      clearing <= '0;
      region_idle <= '1;
      clr_valid <= 1'b0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        if (freeing[r]) begin
          released[r] <= 1'b0;
        end else if (taken_valid && taken[r]) begin
          released[r] <= 1'b1;
        end
        if (freeing[r]) begin
          clearing[r] <= 1'b1;
        end else if (&(seen_low[r] | ~done_by_region[r])) begin
          clearing[r] <= 1'b0;
        end
      end
      region_idle <= ~(released | clearing);
      clr_valid <= free_expected;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (freeing[r]) begin
        seen_low[r] <= '0;
      end else if (clearing[r]) begin
        seen_low[r] <= seen_low[r] | ~done_by_region[r];
      end
    end
    clr_region <= free_region;
  end

endmodule
