// Crossbar from the six link inputs to the eight banks. The allocator offers
// each bank with a credit to one asking port, and the port accepts up to two
// offers. In the next cycle the port drives the accepted records on its two
// lanes, and every bank picks the one lane that names it into its output
// register. A bank's credit is spent at the grant and comes back with each
// wr_credit pulse.
module hiu_crossbar (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Link inputs
  input  logic [5:0][7:0]      request,
  output logic [5:0][7:0]      grant,
  input  logic [5:0][1:0][7:0] lane_bank,
  input  logic [5:0][1:0][135:0] lane_data,

  // Banks
  output logic [7:0]           wr_valid,
  output logic [7:0][135:0]    wr_data,
  input  logic [7:0]           credit_return
);

  // Allocation
  logic [7:0] credit_ok;

  hiu_crossbar_allocator u_allocator (
    .clk       (clk),
    .reset     (reset),
    .request   (request),
    .credit_ok (credit_ok),
    .grant     (grant)
  );

  // Lane select
  logic [7:0][5:0][1:0] select;
  logic [7:0]           taken;
  logic [7:0][135:0]    selected;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      selected[b] = '0;
      for (int p = 0; p < 6; p++) begin
        for (int l = 0; l < 2; l++) begin
          select[b][p][l] = lane_bank[p][l][b];
          selected[b] |= lane_data[p][l] & {136{select[b][p][l]}};
        end
      end
      taken[b] = |select[b];
    end
  end

  // Bank output registers
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         bank_clock;
    logic [135:0] bank_data;

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (taken[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      bank_data <= selected[b];
    end

    assign wr_data[b] = bank_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= taken;
    end
  end

  // Credits, eight per bank. A record on the lanes in this cycle was granted
  // in the cycle before, so its credit is spent, but the counter takes it only
  // at the next edge. The allocator therefore sees one credit fewer for a bank
  // that is taking a record, and the acceptance never reaches the counter.
  logic [7:0][3:0] credits;
  logic [7:0][3:0] credits_next;
  logic [7:0]      credits_one;
  logic [7:0]      credits_two;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      credits_next[b] = credits[b] - 4'(taken[b]) + 4'(credit_return[b]);
      credit_ok[b] = taken[b] ? credits_two[b] : credits_one[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 8; b++) begin
        credits[b] <= 4'd8;
      end
      credits_one <= '1;
      credits_two <= '1;
    end else begin
      credits <= credits_next;
      for (int b = 0; b < 8; b++) begin
        credits_one[b] <= credits_next[b] >= 4'd1;
        credits_two[b] <= credits_next[b] >= 4'd2;
      end
    end
  end

endmodule
