// Scan shift through every chain of the top netlist, banks included
`timescale 1ns/1ps
module hiu_top_scan_tb;

  // Both clocks run at the shift frequency of 100 MHz. +ring_delay=NS sets
  // the ring clock a quarter or three quarters of a period behind, so that a
  // link from one clock's flip-flop to the other's gains or loses a stage.
  logic clock;
  logic ring_clock;
  real  ring_delay;

  initial begin
    clock = 1'b0;
    forever #5 clock = !clock;
  end

  initial begin
    if (!$value$plusargs("ring_delay=%f", ring_delay)) begin
      ring_delay = 0.0;
    end
    $display("ring clock %0.1f ns behind the core clock", ring_delay);
    ring_clock = 1'b0;
    #(ring_delay);
    forever #5 ring_clock = !ring_clock;
  end

  logic [59:0] scan_in;
  logic [59:0] scan_out;

  // Outputs other than scan_out are left open.
  hiu_top dut (
    .core_clk        (clock),
    .ring_clk        (ring_clock),
    .core_rst_n      (1'b1),
    .ring_rst_n      (1'b1),
    .link0_valid     (1'b0),
    .link0_data      ('0),
    .link1_valid     (1'b0),
    .link1_data      ('0),
    .link2_valid     (1'b0),
    .link2_data      ('0),
    .link3_valid     (1'b0),
    .link3_data      ('0),
    .link4_valid     (1'b0),
    .link4_data      ('0),
    .link5_valid     (1'b0),
    .link5_data      ('0),
    .rd0_req_valid   (1'b0),
    .rd0_req_slot    ('0),
    .rd1_req_valid   (1'b0),
    .rd1_req_slot    ('0),
    .rd2_req_valid   (1'b0),
    .rd2_req_slot    ('0),
    .rd3_req_valid   (1'b0),
    .rd3_req_slot    ('0),
    .rd4_req_valid   (1'b0),
    .rd4_req_slot    ('0),
    .rd5_req_valid   (1'b0),
    .rd5_req_slot    ('0),
    .rd6_req_valid   (1'b0),
    .rd6_req_slot    ('0),
    .rd7_req_valid   (1'b0),
    .rd7_req_slot    ('0),
    .rel_ready       (1'b0),
    .rel_free_valid  (1'b0),
    .rel_free_region ('0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_ready  (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check #(
    .PORTS (60)
  ) u_check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
