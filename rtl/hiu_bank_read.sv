// Read port of a bank. A request is registered at the pin, moves to the access
// register next to the SRAMs, reads its SRAM in the following cycle and is
// selected into the output register, three cycles in all. When a waiting write
// takes the SRAM the access register holds for one cycle; we see that coming
// one cycle early and drop rd_req_ready, so the request behind it waits.
module hiu_bank_read (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              rd_req_valid,
  input  logic [9:0]        rd_req_slot,
  output logic              rd_req_ready,
  output logic              rd_data_valid,
  output logic [127:0]      rd_data,

  // SRAM access
  output logic [3:0]        read_select,
  output logic [7:0]        read_word,
  input  logic [3:0]        force_now,
  input  logic [3:0]        force_next,
  input  logic [3:0]        buffer_full,
  input  logic [3:0][7:0]   buffer_word,
  input  logic [3:0][127:0] buffer_data,
  input  logic [3:0][127:0] sram_data
);

  logic       request_valid;
  logic [9:0] request_slot;
  logic       access_valid;
  logic [9:0] access_slot;
  logic       result_valid;
  logic [1:0] result_sram;
  logic       result_forward;

  // Access cycle
  logic [1:0] access_sram;
  logic       displaced;
  logic       forward;
  logic       accept;
  logic       displace_ahead;

  assign access_sram = access_slot[1:0];
  assign displaced = access_valid && force_now[access_sram];
  assign read_word = access_slot[9:2];
  assign forward = buffer_full[access_sram] && buffer_word[access_sram] == access_slot[9:2];
  assign accept = rd_req_valid && rd_req_ready;
  assign displace_ahead = !displaced && request_valid && force_next[request_slot[1:0]];

  always_comb begin
    read_select = '0;
    read_select[access_sram] = access_valid && !displaced;
  end

  // Request and access registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      result_valid <= 1'b0;
      rd_req_ready <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      if (accept) begin
        request_valid <= 1'b1;
      end else if (!displaced) begin
        request_valid <= 1'b0;
      end
      if (!displaced) begin
        access_valid <= request_valid;
      end
      result_valid <= access_valid && !displaced;
      rd_req_ready <= !displace_ahead;
      rd_data_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_slot <= rd_req_slot;
    end
    if (!displaced) begin
      access_slot <= request_slot;
    end
    result_sram <= access_sram;
    result_forward <= forward;
  end

  // Output select. A buffer that matched in the access cycle is still unchanged
  // here, because its SRAM was busy with this read and could not drain.
  logic         output_clock;
  logic [127:0] selected;

  assign selected = result_forward ? buffer_data[result_sram] : sram_data[result_sram];

  hiu_clock_gate u_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rd_data <= selected;
  end

endmodule
