// No control output of hiu_top is unknown once a reset has acted
`timescale 1ns/1ps
module hiu_reset_tb;

  localparam real CORE_HALF_NS = 0.5208;
  localparam real RING_HALF_NS = 2.0;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // The ring clock starts 0.3 ns late, so its edges never meet the core's.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // Core clock ports
  logic [5:0]          link_valid;
  logic [5:0][143:0]   link_data;
  logic [5:0]          link_ready;
  logic [7:0]          rd_req_valid;
  logic [7:0][9:0]     rd_req_slot;
  logic [7:0]          rd_req_ready;
  logic [7:0]          rd_data_valid;
  logic [7:0][127:0]   rd_data;
  logic                rel_valid;
  logic [6:0]          rel_region;
  logic [12:0]         rel_count;
  logic                rel_ready;
  logic                rel_free_valid;
  logic [6:0]          rel_free_region;
  logic                rel_free_ready;

  // Ring clock ports
  logic                ring_in_valid;
  logic [45:0]         ring_in_data;
  logic                ring_in_ready;
  logic                ring_out_valid;
  logic [45:0]         ring_out_data;
  logic                ring_out_ready;

  logic [59:0]         scan_out;

  hiu_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .link0_valid     (link_valid[0]),
    .link0_data      (link_data[0]),
    .link0_ready     (link_ready[0]),
    .link1_valid     (link_valid[1]),
    .link1_data      (link_data[1]),
    .link1_ready     (link_ready[1]),
    .link2_valid     (link_valid[2]),
    .link2_data      (link_data[2]),
    .link2_ready     (link_ready[2]),
    .link3_valid     (link_valid[3]),
    .link3_data      (link_data[3]),
    .link3_ready     (link_ready[3]),
    .link4_valid     (link_valid[4]),
    .link4_data      (link_data[4]),
    .link4_ready     (link_ready[4]),
    .link5_valid     (link_valid[5]),
    .link5_data      (link_data[5]),
    .link5_ready     (link_ready[5]),
    .rd0_req_valid   (rd_req_valid[0]),
    .rd0_req_slot    (rd_req_slot[0]),
    .rd0_req_ready   (rd_req_ready[0]),
    .rd0_data_valid  (rd_data_valid[0]),
    .rd0_data        (rd_data[0]),
    .rd1_req_valid   (rd_req_valid[1]),
    .rd1_req_slot    (rd_req_slot[1]),
    .rd1_req_ready   (rd_req_ready[1]),
    .rd1_data_valid  (rd_data_valid[1]),
    .rd1_data        (rd_data[1]),
    .rd2_req_valid   (rd_req_valid[2]),
    .rd2_req_slot    (rd_req_slot[2]),
    .rd2_req_ready   (rd_req_ready[2]),
    .rd2_data_valid  (rd_data_valid[2]),
    .rd2_data        (rd_data[2]),
    .rd3_req_valid   (rd_req_valid[3]),
    .rd3_req_slot    (rd_req_slot[3]),
    .rd3_req_ready   (rd_req_ready[3]),
    .rd3_data_valid  (rd_data_valid[3]),
    .rd3_data        (rd_data[3]),
    .rd4_req_valid   (rd_req_valid[4]),
    .rd4_req_slot    (rd_req_slot[4]),
    .rd4_req_ready   (rd_req_ready[4]),
    .rd4_data_valid  (rd_data_valid[4]),
    .rd4_data        (rd_data[4]),
    .rd5_req_valid   (rd_req_valid[5]),
    .rd5_req_slot    (rd_req_slot[5]),
    .rd5_req_ready   (rd_req_ready[5]),
    .rd5_data_valid  (rd_data_valid[5]),
    .rd5_data        (rd_data[5]),
    .rd6_req_valid   (rd_req_valid[6]),
    .rd6_req_slot    (rd_req_slot[6]),
    .rd6_req_ready   (rd_req_ready[6]),
    .rd6_data_valid  (rd_data_valid[6]),
    .rd6_data        (rd_data[6]),
    .rd7_req_valid   (rd_req_valid[7]),
    .rd7_req_slot    (rd_req_slot[7]),
    .rd7_req_ready   (rd_req_ready[7]),
    .rd7_data_valid  (rd_data_valid[7]),
    .rd7_data        (rd_data[7]),
    .rel_valid       (rel_valid),
    .rel_region      (rel_region),
    .rel_count       (rel_count),
    .rel_ready       (rel_ready),
    .rel_free_valid  (rel_free_valid),
    .rel_free_region (rel_free_region),
    .rel_free_ready  (rel_free_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .scan_en         (1'b0),
    .scan_in         ('x),
    .scan_out        (scan_out)
  );

  // Port drive
  // While a domain is in reset its handshake inputs are unknown, since no
  // port may take a transfer then. Idle means no valid and every ready high.
  // Data inputs stay unknown throughout.
  task automatic core_inputs(input logic known);
    link_valid = known ? '0 : 'x;
    rd_req_valid = known ? '0 : 'x;
    rel_free_valid = known ? 1'b0 : 1'bx;
    rel_ready = known ? 1'b1 : 1'bx;
  endtask

  task automatic ring_inputs(input logic known);
    ring_in_valid = known ? 1'b0 : 1'bx;
    ring_out_ready = known ? 1'b1 : 1'bx;
  endtask

  initial begin
    link_data = 'x;
    rd_req_slot = 'x;
    rel_free_region = 'x;
    ring_in_data = 'x;
  end

  // Checks
  // Every control output at every falling edge of its clock, once checking
  // has begun; the region and count only while rel_valid is high.
  logic        checking;
  int unsigned core_checks;
  int unsigned ring_checks;
  int unsigned qualified_checks;
  int unsigned unknowns;

  task automatic check_known(input string name, input string value);
    for (int i = 0; i < value.len(); i++) begin
      if (value[i] inside {"x", "z"}) begin
        if (unknowns < 10) begin
          $display("%0.3f ns: %s is %s", $realtime, name, value);
        end
        unknowns++;
        break;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      for (int p = 0; p < 6; p++) begin
        check_known($sformatf("link%0d_ready", p), $sformatf("%b", link_ready[p]));
      end
      for (int b = 0; b < 8; b++) begin
        check_known($sformatf("rd%0d_req_ready", b), $sformatf("%b", rd_req_ready[b]));
        check_known($sformatf("rd%0d_data_valid", b), $sformatf("%b", rd_data_valid[b]));
      end
      check_known("rel_valid", $sformatf("%b", rel_valid));
      check_known("rel_free_ready", $sformatf("%b", rel_free_ready));
      if (rel_valid === 1'b1) begin
        check_known("rel_region", $sformatf("%b", rel_region));
        check_known("rel_count", $sformatf("%b", rel_count));
        qualified_checks++;
      end
      core_checks++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_known("ring_in_ready", $sformatf("%b", ring_in_ready));
      check_known("ring_out_valid", $sformatf("%b", ring_out_valid));
      ring_checks++;
    end
  end

  string test;

  // Ring writes
  // A write is offered at a falling edge and taken at the next rising edge
  // that finds ring_in_ready high. Answers leave on ring_out unread.
  task automatic ring_write(input int node, input int address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 4'(node), 8'(address), data};
    while (ring_in_ready !== 1'b1) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // Map entries have no reset, so they are written invalid before map_valid
  // is set at each node, as software must. Node 8 is the top.
  task automatic clear_maps();
    for (int node = 0; node <= 8; node++) begin
      for (int r = 0; r < 76; r++) begin
        ring_write(node, r, 32'h0);
      end
    end
  endtask

  // The link ports stay closed until every map_valid is set, so they are
  // opened to check link ready in its open state too.
  task automatic open_links();
    int unsigned waited;

    for (int node = 0; node <= 8; node++) begin
      ring_write(node, 8'h90, 32'h1);
    end
    waited = 0;
    while (link_ready !== '1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (link_ready !== '1) begin
      $error("RESET FAIL (%s): the link ports did not open after map_valid was set, link ready %b", test, link_ready);
    end
  endtask

  // One released region
  // Region 5 of every table takes key 177 (source 22, sub-box 1). A count
  // record of N = 0 gives every bank a share of 0, which sets its done flag at
  // once, so the region is offered and rel_region and rel_count are checked.
  localparam int REGION = 5;
  localparam logic [4:0] SOURCE = 5'd22;
  localparam logic [2:0] SUBBOX = 3'd1;

  task automatic map_region();
    logic [7:0] key;

    key = {SOURCE, SUBBOX};
    for (int node = 0; node < 8; node++) begin
      ring_write(node, REGION, {1'b1, 2'b00, key, 11'd16, 10'd0});
    end
    ring_write(8, REGION, {1'b1, 2'b00, key, 21'd0});
  endtask

  task automatic release_region();
    int unsigned waited;

    @(negedge core_clk);
    link_valid[0] = 1'b1;
    link_data[0] = {1'b1, SOURCE, SUBBOX, 7'd0, 115'd0, 13'd0};
    while (link_ready[0] !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    link_valid[0] = 1'b0;
    link_data[0] = 'x;
    waited = 0;
    while (rel_valid !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (rel_valid !== 1'b1) begin
      $error("RESET FAIL (%s): region %0d was not offered after its count", test, REGION);
    end else begin
      $display("region %0d offered with count %0d, %0d cycles after its count record", rel_region, rel_count, waited);
    end
  endtask

  // Sequence
  // Both resets from time 0 for 16 ring cycles, with checking from the eighth,
  // then the maps are set up, the ports idle and one region is released.
  // +test=core or +test=ring then asserts that reset alone, at a time that
  // falls between the core's edges, and idles again.
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "both";
    end
    if (test != "both" && test != "core" && test != "ring") begin
      $fatal(1, "unknown +test=%s", test);
    end
    checking = 1'b0;
    core_checks = 0;
    ring_checks = 0;
    qualified_checks = 0;
    unknowns = 0;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_inputs(1'b0);
    ring_inputs(1'b0);
    repeat (8) @(posedge ring_clk);
    checking = 1'b1;
    repeat (8) @(posedge ring_clk);
    #0.1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_inputs(1'b1);
    ring_inputs(1'b1);
    idle(100);
    clear_maps();
    map_region();
    open_links();
    idle(300);
    release_region();
    idle(100);

    if (test == "core") begin
      #0.2;
      core_rst_n = 1'b0;
      core_inputs(1'b0);
      idle(16);
      #0.1;
      core_rst_n = 1'b1;
      core_inputs(1'b1);
      idle(300);
    end
    if (test == "ring") begin
      #0.2;
      ring_rst_n = 1'b0;
      ring_inputs(1'b0);
      repeat (16) @(posedge ring_clk);
      #0.1;
      ring_rst_n = 1'b1;
      ring_inputs(1'b1);
      idle(100);
      open_links();
      idle(300);
    end

    $display("at the end: link ready %b, read request ready %b, read data valid %b, rel_valid %b, rel_free_ready %b, ring_in_ready %b, ring_out_valid %b",
             link_ready, rd_req_ready, rd_data_valid, rel_valid, rel_free_ready, ring_in_ready, ring_out_valid);
    if (unknowns != 0 || core_checks == 0 || ring_checks == 0) begin
      $error("RESET FAIL (%s): %0d unknown control outputs in %0d core and %0d ring cycles",
             test, unknowns, core_checks, ring_checks);
    end else begin
      $display("RESET PASS (%s): no unknown control output in %0d core and %0d ring cycles, %0d with rel_valid high",
               test, core_checks, ring_checks, qualified_checks);
    end
    $finish;
  end

endmodule
