// Ingress queue of a bank: eight records, one credit back per pop
module hiu_bank_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [135:0] wr_data,
  output logic         wr_credit,
  input  logic         pop,
  output logic         head_valid,
  output logic [135:0] head_record
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]        occupied;
  logic [DEPTH-1:0]        head;
  logic [DEPTH-1:0]        tail;
  logic [DEPTH-1:0][135:0] records;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [135:0] entry_record;

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (wr_valid && tail[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_record <= wr_data;
    end

    assign records[i] = entry_record;
  end

  // Head select
  always_comb begin
    head_record = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_record |= records[i] & {136{head[i]}};
    end
  end

  assign head_valid = |(occupied & head);

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      wr_credit <= 1'b0;
    end else begin
      occupied <= (occupied & ~(head & {DEPTH{pop}})) | (tail & {DEPTH{wr_valid}});
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (wr_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      wr_credit <= pop;
    end
  end

endmodule
