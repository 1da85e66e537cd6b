// Crossbar allocator. Every bank that holds a credit offers itself to one of
// the ports that ask for it, searching from port (phase + b) mod 6, and the
// phase steps every cycle so that no port keeps the lead. The ports then
// accept up to two offers each, so a bank whose offer is refused stays idle
// for the cycle.
module hiu_crossbar_allocator (
  input  logic           clk,
  input  logic           reset,
  input  logic [5:0][7:0] request,
  input  logic [7:0]     credit_ok,
  output logic [5:0][7:0] grant
);

  // Search start, one-hot over the ports
  logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 6'b000001;
    end else begin
      phase <= {phase[4:0], phase[5]};
    end
  end

  // One round-robin search per bank
  always_comb begin
    grant = '0;
    for (int b = 0; b < 8; b++) begin
      logic [5:0] asking;
      logic [5:0] start;
      for (int p = 0; p < 6; p++) begin
        asking[p] = request[p][b] && credit_ok[b];
        start[(p + b) % 6] = phase[p];
      end
      for (int s = 0; s < 6; s++) begin
        logic passed;
        passed = 1'b0;
        for (int d = 0; d < 6; d++) begin
          grant[(s + d) % 6][b] |= start[s] && asking[(s + d) % 6] && !passed;
          passed |= asking[(s + d) % 6];
        end
      end
    end
  end

endmodule
