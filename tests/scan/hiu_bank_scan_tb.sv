// Scan shift through the six chains of a bank netlist
`timescale 1ns/1ps
module hiu_bank_scan_tb;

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

  logic [5:0] scan_in;
  logic [5:0] scan_out;

  hiu_bank dut (
    .core_clk       (clock),
    .ring_clk       (ring_clock),
    .core_reset     (1'b0),
    .ring_reset     (1'b0),
    .node_id        (3'd0),
    .wr_valid       (1'b0),
    .wr_data        ('0),
    .wr_credit      (),
    .cnt_valid      (1'b0),
    .cnt_region     ('0),
    .cnt_share      ('0),
    .clr_valid      (1'b0),
    .clr_region     ('0),
    .done           (),
    .map_ready      (),
    .rd_req_valid   (1'b0),
    .rd_req_slot    ('0),
    .rd_req_ready   (),
    .rd_data_valid  (),
    .rd_data        (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_in_ready  (),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_out_ready (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(
    .PORTS (6)
  ) u_check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
