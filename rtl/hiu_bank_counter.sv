// Counter stage of a bank. Every region keeps its arrival count, expected count,
// expected-valid bit and done flag, and a record from the map register is read,
// checked, counted and written back in one cycle. A clear, then a count, then
// the arrival are applied to a region in that order within the cycle, so the
// arrival is judged against a count that lands beside it. The slot is the base
// plus the arrival count before the increment.
module hiu_bank_counter #(
  parameter int REGIONS = 76,
  localparam int RB = $clog2(REGIONS)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Counts and clears from the top
  input  logic               cnt_valid,
  input  logic [RB-1:0]      cnt_region,
  input  logic [10:0]        cnt_share,
  input  logic               clr_valid,
  input  logic [RB-1:0]      clr_region,

  // Record in the map register
  input  logic               arrival_valid,
  input  logic               arrival_hit,
  input  logic [REGIONS-1:0] arrival_select,
  input  logic [RB-1:0]      arrival_region,
  input  logic [10:0]        arrival_capacity,
  input  logic [9:0]         arrival_base,

  // Write buffers
  input  logic [3:0]         buffer_blocked,
  output logic               stall,
  output logic               write_request,
  output logic               write_valid,
  output logic [9:0]         write_slot,

  output logic [REGIONS-1:0] done,
  input  logic               error_clear,
  output logic [2:0]         errors
);

  // Count and clear registers
  logic               count_valid;
  logic [RB-1:0]      count_region;
  logic [10:0]        count_share;
  logic               clear_valid;
  logic [RB-1:0]      clear_region;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      count_valid <= cnt_valid;
      clear_valid <= clr_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_region <= cnt_region;
    count_share <= cnt_share;
    clear_region <= clr_region;
  end

  // Region decode
  logic [REGIONS-1:0] count_select;
  logic [REGIONS-1:0] clear_select;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      count_select[r] = count_region == RB'(r);
      clear_select[r] = clear_region == RB'(r);
    end
  end

  // Counter state, one row per region
  logic [REGIONS-1:0][10:0] arrivals;
  logic [REGIONS-1:0][10:0] expected;
  logic [REGIONS-1:0]       expected_valid;

  // Arrival read port
  logic [10:0] arrivals_read;
  logic [10:0] expected_read;
  logic        expected_valid_read;

  always_comb begin
    arrivals_read = '0;
    expected_read = '0;
    expected_valid_read = 1'b0;
    for (int r = 0; r < REGIONS; r++) begin
      arrivals_read |= arrivals[r] & {11{arrival_select[r]}};
      expected_read |= expected[r] & {11{arrival_select[r]}};
      expected_valid_read |= expected_valid[r] & arrival_select[r];
    end
  end

  // Clear and count ahead of the arrival
  logic        arrival_cleared;
  logic        arrival_counted;
  logic [10:0] arrivals_now;
  logic [10:0] expected_now;
  logic        expected_valid_now;

  assign arrival_cleared = clear_valid && clear_region == arrival_region;
  assign arrival_counted = count_valid && count_region == arrival_region;
  assign arrivals_now = arrival_cleared ? 11'd0 : arrivals_read;
  assign expected_now = arrival_counted ? count_share : arrival_cleared ? 11'd0 : expected_read;
  assign expected_valid_now = arrival_counted || (expected_valid_read && !arrival_cleared);

  // Checks on the arrival
  logic limit_error;
  logic over_error;
  logic dropped;

  assign limit_error = arrivals_now >= arrival_capacity;
  assign over_error = expected_valid_now && arrivals_now >= expected_now;
  assign dropped = limit_error || over_error;

  // Slot and write buffer
  assign write_slot = arrival_base + arrivals_now[9:0];
  assign write_request = arrival_valid && arrival_hit;
  assign stall = write_request && !dropped && buffer_blocked[write_slot[1:0]];
  assign write_valid = write_request && !dropped && !buffer_blocked[write_slot[1:0]];

  // Arrival write-back values
  logic [10:0] arrivals_next;
  logic [10:0] expected_minus_one;
  logic        arrival_done;

  // We compare against expected - 1 rather than after the increment, which
  // keeps the adder out of the done path. A counted record always had a < e.
  assign arrivals_next = write_valid ? arrivals_now + 11'd1 : arrivals_now;
  assign expected_minus_one = expected_now - 11'd1;
  assign arrival_done = expected_valid_now && (write_valid ? arrivals_now == expected_minus_one : arrivals_now == expected_now);

  // Count read port
  logic [10:0] count_arrivals_read;
  logic        count_cleared;
  logic [10:0] count_arrivals;
  logic        count_done;
  logic        count_over;

  always_comb begin
    count_arrivals_read = '0;
    for (int r = 0; r < REGIONS; r++) begin
      count_arrivals_read |= arrivals[r] & {11{count_select[r]}};
    end
  end

  assign count_cleared = clear_valid && clear_region == count_region;
  assign count_arrivals = count_cleared ? 11'd0 : count_arrivals_read;
  assign count_done = count_arrivals == count_share;
  assign count_over = count_valid && count_arrivals > count_share;

  // Region rows
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic        region_arrival;
    logic        region_count;
    logic        region_clear;
    logic        region_clock;
    logic [10:0] region_arrivals;
    logic [10:0] region_expected;
    logic        region_expected_valid;
    logic        region_done;

    assign region_arrival = arrival_valid && arrival_select[r];
    assign region_count = count_valid && count_select[r];
    assign region_clear = clear_valid && clear_select[r];

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || region_arrival || region_count || region_clear),
      .scan_en   (scan_en),
      .gated_clk (region_clock)
    );

    // The gate opens only for these four cases, so the last branch is the clear
    always_ff @(posedge region_clock) begin
      if (reset) begin
        region_arrivals <= '0;
        region_expected <= '0;
        region_expected_valid <= 1'b0;
        region_done <= 1'b0;
      end else if (region_arrival) begin
        region_arrivals <= arrivals_next;
        region_expected <= expected_now;
        region_expected_valid <= expected_valid_now;
        region_done <= arrival_done;
      end else if (region_count) begin
        region_arrivals <= region_clear ? 11'd0 : region_arrivals;
        region_expected <= count_share;
        region_expected_valid <= 1'b1;
        region_done <= count_done;
      end else begin
        region_arrivals <= '0;
        region_expected <= '0;
        region_expected_valid <= 1'b0;
        region_done <= 1'b0;
      end
    end

    assign arrivals[r] = region_arrivals;
    assign expected[r] = region_expected;
    assign expected_valid[r] = region_expected_valid;
    assign done[r] = region_done;
  end

  // Sticky errors: bit 0 key_miss, 1 over_count, 2 slot_limit
  logic [2:0] error_events;

  assign error_events[0] = arrival_valid && !arrival_hit;
  assign error_events[1] = (write_request && !limit_error && over_error) || count_over;
  assign error_events[2] = write_request && limit_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= '0;
    end else begin
      errors <= (error_clear ? 3'b000 : errors) | error_events;
    end
  end

endmodule
