// Top-level testbench of hiu_top, checked against the reference model
module hiu_tb;

  import hiu_tb_pkg::*;
  import hiu_ref_model::*;

  typedef struct {
    record_t rec;
    int earliest;
    int tag;
    bit manual;
    int step_region;
  } link_item_t;

  typedef struct {
    int slot;
    int region;
    int accepted;
  } read_item_t;

  typedef struct {
    int region;
    int earliest;
    bit manual;
  } free_item_t;

  typedef struct {
    ring_msg_t message;
    int id;
    bit check;
  } ring_item_t;

  typedef struct {
    int region;
    int count;
  } release_t;

  // Clocks and resets
  bit core_clk = 1'b0;
  bit ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period_ns = 1.0416;

  // Ports of the design
  logic link_valid[PORTS] = '{default: 1'b0};
  record_t link_data[PORTS] = '{default: '0};
  logic link_ready[PORTS];
  logic rd_req_valid[BANKS] = '{default: 1'b0};
  logic [9:0] rd_req_slot[BANKS] = '{default: '0};
  logic rd_req_ready[BANKS];
  logic rd_data_valid[BANKS];
  payload_t rd_data[BANKS];
  logic rel_valid;
  logic [RB-1:0] rel_region;
  logic [12:0] rel_count;
  logic rel_ready = 1'b0;
  logic rel_free_valid = 1'b0;
  logic [RB-1:0] rel_free_region = '0;
  logic rel_free_ready;
  logic ring_in_valid = 1'b0;
  ring_msg_t ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  ring_msg_t ring_out_data;
  logic ring_out_ready = 1'b0;
  logic [SCAN_W-1:0] scan_out;

  hiu_top dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .link0_valid      (link_valid[0]),
    .link0_data       (link_data[0]),
    .link0_ready      (link_ready[0]),
    .link1_valid      (link_valid[1]),
    .link1_data       (link_data[1]),
    .link1_ready      (link_ready[1]),
    .link2_valid      (link_valid[2]),
    .link2_data       (link_data[2]),
    .link2_ready      (link_ready[2]),
    .link3_valid      (link_valid[3]),
    .link3_data       (link_data[3]),
    .link3_ready      (link_ready[3]),
    .link4_valid      (link_valid[4]),
    .link4_data       (link_data[4]),
    .link4_ready      (link_ready[4]),
    .link5_valid      (link_valid[5]),
    .link5_data       (link_data[5]),
    .link5_ready      (link_ready[5]),
    .rd0_req_valid    (rd_req_valid[0]),
    .rd0_req_slot     (rd_req_slot[0]),
    .rd0_req_ready    (rd_req_ready[0]),
    .rd0_data_valid   (rd_data_valid[0]),
    .rd0_data         (rd_data[0]),
    .rd1_req_valid    (rd_req_valid[1]),
    .rd1_req_slot     (rd_req_slot[1]),
    .rd1_req_ready    (rd_req_ready[1]),
    .rd1_data_valid   (rd_data_valid[1]),
    .rd1_data         (rd_data[1]),
    .rd2_req_valid    (rd_req_valid[2]),
    .rd2_req_slot     (rd_req_slot[2]),
    .rd2_req_ready    (rd_req_ready[2]),
    .rd2_data_valid   (rd_data_valid[2]),
    .rd2_data         (rd_data[2]),
    .rd3_req_valid    (rd_req_valid[3]),
    .rd3_req_slot     (rd_req_slot[3]),
    .rd3_req_ready    (rd_req_ready[3]),
    .rd3_data_valid   (rd_data_valid[3]),
    .rd3_data         (rd_data[3]),
    .rd4_req_valid    (rd_req_valid[4]),
    .rd4_req_slot     (rd_req_slot[4]),
    .rd4_req_ready    (rd_req_ready[4]),
    .rd4_data_valid   (rd_data_valid[4]),
    .rd4_data         (rd_data[4]),
    .rd5_req_valid    (rd_req_valid[5]),
    .rd5_req_slot     (rd_req_slot[5]),
    .rd5_req_ready    (rd_req_ready[5]),
    .rd5_data_valid   (rd_data_valid[5]),
    .rd5_data         (rd_data[5]),
    .rd6_req_valid    (rd_req_valid[6]),
    .rd6_req_slot     (rd_req_slot[6]),
    .rd6_req_ready    (rd_req_ready[6]),
    .rd6_data_valid   (rd_data_valid[6]),
    .rd6_data         (rd_data[6]),
    .rd7_req_valid    (rd_req_valid[7]),
    .rd7_req_slot     (rd_req_slot[7]),
    .rd7_req_ready    (rd_req_ready[7]),
    .rd7_data_valid   (rd_data_valid[7]),
    .rd7_data         (rd_data[7]),
    .rel_valid        (rel_valid),
    .rel_region       (rel_region),
    .rel_count        (rel_count),
    .rel_ready        (rel_ready),
    .rel_free_valid   (rel_free_valid),
    .rel_free_region  (rel_free_region),
    .rel_free_ready   (rel_free_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (ring_out_ready),
    .scan_en          (1'b0),
    .scan_in          ({SCAN_W{1'b0}}),
    .scan_out         (scan_out)
  );

  reference_model model = new();

  string test_name = "";
  bit trace = 1'b0;
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 200000;

  // Map layout that the bench programs
  logic [31:0] layout_map[BANKS][REGIONS];
  logic [31:0] layout_key[REGIONS];
  logic [31:0] layout_box[3] = '{default: '0};
  logic [31:0] garbage_map[BANKS][REGIONS];
  logic [31:0] garbage_key[REGIONS];
  int region_source[REGIONS];
  int region_subbox[REGIONS];
  int atom_counter = 1;

  // Bank whose ingress queue the region run fills, and the burst of one port alone
  localparam int FILL_BANK = 6;
  localparam int LONE_RECORDS = 72;

  // Edges that the interface and the latency table give
  localparam int CLEAR_EDGES = 6;
  localparam int COUNT_IDLE_EDGES = 8;
  localparam int LINK_CLOSE_EDGES = 4;
  localparam int LINK_OPEN_EDGES = 5;

  // Step-start throughput floors and the goal
  localparam int STEP_START_STEPS = 16;
  localparam int STEP_START_SUBBOXES = 4;
  localparam int STEP_START_RECORDS = 64;
  localparam real STEP_START_FLOOR_ROUND_ROBIN = 5.65;
  localparam real STEP_START_FLOOR_RANDOM = 5.97;
  localparam real THROUGHPUT_GOAL = 5.99;

  // Link drivers
  fifo #(link_item_t) link_q[PORTS];
  bit link_pause[PORTS] = '{default: 1'b0};
  bit link_accept_forbidden = 1'b0;
  int link_next_tag = 1;
  int link_accept_edge[int];
  int accepted_total = 0;
  int accepted_counts = 0;
  int bank_positions[BANKS] = '{default: 0};
  int port_first_accept[PORTS] = '{default: 0};

  // Link ready rule
  bit ready_before[PORTS] = '{default: 1'b0};
  bit taken_before[PORTS] = '{default: 1'b0};
  int taken_since_reset[PORTS] = '{default: 0};
  int ready_falls[PORTS] = '{default: 0};

  // Read ports
  fifo #(read_item_t) read_q[BANKS];
  fifo #(read_item_t) read_outstanding[BANKS];
  bit read_ready_seen[BANKS] = '{default: 1'b0};
  bit read_displaced[int];
  int read_latency_max = 0;
  int reads_done = 0;
  int region_reads_pending[REGIONS] = '{default: 0};
  fifo #(payload_t) region_read_data[BANKS][REGIONS];
  int region_read_size[BANKS][REGIONS];

  // Release and free
  free_item_t free_q[$];
  int free_edge[REGIONS] = '{default: -1000};
  int frees_taken = 0;
  bit rel_ready_on = 1'b1;
  bit rel_ready_random = 1'b0;
  bit rel_offer_open = 1'b0;
  int rel_offer_edge = 0;
  int rel_offer_region = 0;
  int rel_offer_count = 0;
  int release_set_edge[REGIONS] = '{default: 0};
  int release_take_edge[REGIONS] = '{default: 0};
  int release_total[REGIONS] = '{default: 0};
  int releases_taken = 0;
  bit release_deferred[REGIONS] = '{default: 1'b0};
  release_t deferred_q[$];
  bit auto_read = 1'b1;
  bit auto_free = 1'b1;

  // Reset checks
  bit core_checks_armed = 1'b0;
  bit ring_checks_armed = 1'b0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  // Link ports in a ring reset, as core cycle numbers
  bit ring_close_armed = 1'b0;
  bit ring_close_failed = 1'b0;
  int ring_third_edge = 0;
  int core_release_cycle = -1;
  int ring_first_open = -1;
  int ring_last_open = -1;

  // Register ring
  ring_item_t ring_tx_q[$];
  ring_item_t ring_sent_q[$];
  ring_msg_t ring_reply[int];
  int ring_next_id = 1;
  bit ring_out_random = 1'b0;
  int ring_done_errors = 0;

  // Sustained workload
  bit workload_on = 1'b0;
  bit workload_stop = 1'b0;
  int workload_port[REGIONS] = '{default: -1};
  int workload_state[REGIONS] = '{default: 0};
  int workload_eligible[REGIONS] = '{default: 0};
  fifo #(link_item_t) workload_items[REGIONS];
  fifo #(int) workload_active[PORTS];
  int workload_steps = 0;
  int workload_gap_min = 1000000;
  int workload_gap_exact = 0;
  int window_start = 0;
  int window_end = 0;
  int window_accepted = 0;
  int window_starved = 0;

  // Step-start throughput
  bit step_start_on = 1'b0;
  bit step_start_random = 1'b0;
  int step_start_next = 0;
  int step_start_first_tag[STEP_START_STEPS];
  int step_start_last_tag[STEP_START_STEPS];
  int step_start_port_tag[STEP_START_STEPS][PORTS];
  int step_start_pushed[REGIONS] = '{default: -1};
  int unsigned interleave_seed = 1;

  // Errors and end of run
  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
    $finish;
  endfunction

  // Clocks; the core period comes from the last plusarg
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core clock period %0.4f ns", core_period_ns);
    forever begin
      #(core_period_ns / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.37ns);
    forever begin
      #(2.0ns);
      ring_clk = ~ring_clk;
    end
  end

  // Core side: samples at the edge, then drives the next cycle
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end

    if (!core_rst_n) begin
      core_reset_checks();
      core_reset_edges++;
    end
    else begin
      core_reset_edges = 0;
      ring_close_monitor();
      ready_monitor();
      link_monitor();
      release_monitor();
      free_monitor();
      read_monitor();
    end

    if (workload_on)
      workload_fill();
    if (step_start_on)
      step_start_fill();
    core_drive();
  end

  function automatic void core_reset_checks();
    for (int p = 0; p < PORTS; p++) begin
      ready_before[p] = 1'b0;
      taken_before[p] = 1'b0;
      taken_since_reset[p] = 0;
    end
    if (!core_checks_armed)
      return;
    for (int p = 0; p < PORTS; p++)
      if (link_ready[p] !== 1'b0)
        fail($sformatf("link%0d_ready high in core reset", p));
    for (int b = 0; b < BANKS; b++)
      if (rd_req_ready[b] !== 1'b0)
        fail($sformatf("rd%0d_req_ready high in core reset", b));
    if (rel_free_ready !== 1'b0)
      fail("rel_free_ready high in core reset");
    if (core_reset_edges > 0) begin
      if (rel_valid !== 1'b0)
        fail("rel_valid high in core reset");
      for (int b = 0; b < BANKS; b++)
        if (rd_data_valid[b] !== 1'b0)
          fail($sformatf("rd%0d_data_valid high in core reset", b));
    end
    for (int b = 0; b < BANKS; b++) begin
      read_outstanding[b].clear();
      read_ready_seen[b] = 1'b0;
    end
    read_displaced.delete();
    rel_offer_open = 1'b0;
  endfunction

  // Link ready against its buffer. The six ports open and close together, so any ready port shows
  // them open. Ready may then fall only at an edge where the port took a record, and a port that
  // has taken fewer than eight records since the core reset still has room.
  function automatic void ready_monitor();
    bit open;
    open = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (link_ready[p] === 1'b1)
        open = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (open && link_ready[p] !== 1'b1) begin
        if (ready_before[p] && !taken_before[p])
          fail($sformatf("link%0d_ready fell at an edge where the port took no record", p));
        else if (taken_since_reset[p] < 8)
          fail($sformatf("link%0d_ready low with %0d records taken since the core reset", p, taken_since_reset[p]));
        if (ready_before[p])
          ready_falls[p]++;
      end
      ready_before[p] = link_ready[p] === 1'b1;
      taken_before[p] = link_valid[p] && link_ready[p] === 1'b1;
      if (taken_before[p])
        taken_since_reset[p]++;
    end
  endfunction

  // Every link ready is low after the fourth core edge that follows the third ring_clk edge seeing
  // ring_rst_n low, until the test sets map_valid again. A core reset that ends inside the ring
  // reset opens the ports at its fifth core edge at the earliest.
  function automatic void ring_close_monitor();
    bit open;
    if (!ring_close_armed)
      return;
    open = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (link_ready[p] === 1'b1)
        open = 1'b1;
    if (!open)
      return;

    if (!ring_close_failed && core_release_cycle >= 0 && cycle <= core_release_cycle + LINK_OPEN_EDGES) begin
      ring_close_failed = 1'b1;
      fail($sformatf("link ports ready after core edge %0d from the release of core_rst_n; they open at edge %0d",
                     cycle - 1 - core_release_cycle, LINK_OPEN_EDGES));
    end
    if (!ring_close_failed && ring_third_edge > 0 && cycle > ring_third_edge + LINK_CLOSE_EDGES) begin
      ring_close_failed = 1'b1;
      fail($sformatf("link ports still ready after core edge %0d from the third ring_clk edge of the ring reset; they close within %0d",
                     cycle - 1 - ring_third_edge, LINK_CLOSE_EDGES));
    end
    if (ring_first_open < 0)
      ring_first_open = cycle;
    ring_last_open = cycle;
  endfunction

  function automatic void link_monitor();
    for (int p = 0; p < PORTS; p++) begin
      if (link_valid[p] && link_ready[p] === 1'b1) begin
        link_item_t item;
        item = link_q[p].pop();
        if (link_accept_forbidden)
          fail($sformatf("link%0d accepted a record while map_valid is low", p));
        if (item.tag > 0)
          link_accept_edge[item.tag] = cycle;
        if (port_first_accept[p] == 0)
          port_first_accept[p] = cycle;
        accepted_total++;
        if (cycle > window_start && cycle <= window_end)
          window_accepted++;
        if (trace)
          $display("cycle %0d: link%0d took %h", cycle, p, item.rec[143:128]);
        if (record_is_count(item.rec)) begin
          accepted_counts++;
          if (!item.manual)
            void'(model.count(item.rec));
        end
        else begin
          bank_positions[record_bank(item.rec)]++;
          if (!item.manual)
            void'(model.position(item.rec));
        end
        if (item.step_region > 0)
          workload_step_started(item.step_region - 1);
      end
    end
  endfunction

  function automatic void release_monitor();
    if (rel_valid !== 1'b1) begin
      if (rel_offer_open)
        fail("rel_valid fell before rel_ready took the region");
      rel_offer_open = 1'b0;
      return;
    end

    if (!rel_offer_open) begin
      rel_offer_open = 1'b1;
      rel_offer_edge = cycle - 1;
      rel_offer_region = int'(rel_region);
      rel_offer_count = int'(rel_count);
    end
    else if (int'(rel_region) != rel_offer_region || int'(rel_count) != rel_offer_count) begin
      fail($sformatf("rel_region or rel_count changed while offered (%0d/%0d to %0d/%0d)",
                     rel_offer_region, rel_offer_count, rel_region, rel_count));
    end

    if (rel_ready) begin
      int region;
      region = int'(rel_region);
      rel_offer_open = 1'b0;
      if (trace)
        $display("cycle %0d: release of region %0d with count %0d", cycle, region, rel_count);
      release_set_edge[region] = rel_offer_edge;
      release_take_edge[region] = cycle;
      release_total[region]++;
      releases_taken++;
      if (release_deferred[region]) begin
        deferred_q.push_back('{region: region, count: int'(rel_count)});
      end
      else begin
        string message;
        message = model.release_taken(region, int'(rel_count));
        if (message != "")
          fail(message);
        else
          schedule_region(region);
      end
    end
  endfunction

  // The scheduler reads every slot of a released region, then frees it
  function automatic void schedule_region(int region);
    int total;
    total = 0;
    if (auto_read) begin
      for (int b = 0; b < BANKS; b++) begin
        int base;
        base = model.region_base(b, region);
        region_read_data[b][region].clear();
        region_read_size[b][region] = model.arrivals[b][region];
        for (int i = 0; i < model.arrivals[b][region]; i++) begin
          read_q[b].push('{slot: base + i, region: region, accepted: 0});
          total++;
        end
      end
      region_reads_pending[region] = total;
    end
    if (total == 0 && auto_free)
      free_q.push_back('{region: region, earliest: 0, manual: 1'b0});
  endfunction

  function automatic void region_reads_finished(int region);
    for (int b = 0; b < BANKS; b++) begin
      string message;
      message = model.check_region(b, region, region_read_size[b][region], region_read_data[b][region]);
      if (message != "")
        fail(message);
      region_read_data[b][region].clear();
    end
    if (auto_free)
      free_q.push_back('{region: region, earliest: 0, manual: 1'b0});
  endfunction

  function automatic void free_monitor();
    if (rel_free_valid && rel_free_ready === 1'b1) begin
      free_item_t item;
      item = free_q.pop_front();
      free_edge[item.region] = cycle;
      frees_taken++;
      if (!item.manual)
        void'(model.free(item.region));
      if (workload_on && workload_port[item.region] >= 0) begin
        workload_state[item.region] = 0;
        workload_eligible[item.region] = cycle + 16;
      end
    end
  endfunction

  function automatic void read_monitor();
    for (int b = 0; b < BANKS; b++) begin
      if (rd_data_valid[b] === 1'b1) begin
        if (read_outstanding[b].size() == 0) begin
          fail($sformatf("rd%0d_data_valid with no request outstanding", b));
        end
        else begin
          read_item_t item;
          int latency;
          string message;
          item = read_outstanding[b].pop();
          latency = cycle - 1 - item.accepted;
          if (latency > read_latency_max)
            read_latency_max = latency;
          if (latency < 3 || latency > 4)
            fail($sformatf("bank %0d read of slot %0d took %0d cycles", b, item.slot, latency));
          if (read_displaced.exists(read_key(b, item.accepted))) begin
            read_displaced.delete(read_key(b, item.accepted));
            if (latency != 4)
              fail($sformatf("rd%0d_req_ready fell for a read of slot %0d that was not displaced", b, item.slot));
          end
          message = model.check_read(b, item.slot, rd_data[b]);
          if (message != "")
            fail(message);
          reads_done++;
          if (item.region >= 0) begin
            region_read_data[b][item.region].push(rd_data[b]);
            region_reads_pending[item.region]--;
            if (region_reads_pending[item.region] == 0)
              region_reads_finished(item.region);
          end
        end
      end

      // Out of reset, ready falls only in the cycle in which a displaced read holds the pipeline,
      // which is the read taken two edges earlier
      if (rd_req_ready[b] === 1'b1) begin
        read_ready_seen[b] = 1'b1;
      end
      else if (read_ready_seen[b]) begin
        bit found;
        found = 1'b0;
        for (int i = 0; i < read_outstanding[b].size(); i++)
          if (read_outstanding[b].at(i).accepted == cycle - 2)
            found = 1'b1;
        if (found)
          read_displaced[read_key(b, cycle - 2)] = 1'b1;
        else
          fail($sformatf("rd%0d_req_ready low with no read in the pipeline to displace", b));
      end

      if (rd_req_valid[b] && rd_req_ready[b] === 1'b1) begin
        read_item_t item;
        item = read_q[b].pop();
        item.accepted = cycle;
        read_outstanding[b].push(item);
      end
    end
  endfunction

  function automatic int read_key(int bank, int accepted);
    return accepted * BANKS + bank;
  endfunction

  function automatic void core_drive();
    for (int p = 0; p < PORTS; p++) begin
      if (link_q[p].size() > 0 && link_q[p].front().earliest <= cycle + 1 && !link_pause[p]) begin
        link_valid[p] <= 1'b1;
        link_data[p] <= link_q[p].front().rec;
      end
      else begin
        link_valid[p] <= 1'b0;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (read_q[b].size() > 0) begin
        rd_req_valid[b] <= 1'b1;
        rd_req_slot[b] <= 10'(read_q[b].front().slot);
      end
      else begin
        rd_req_valid[b] <= 1'b0;
      end
    end
    if (free_q.size() > 0 && free_q[0].earliest <= cycle + 1) begin
      rel_free_valid <= 1'b1;
      rel_free_region <= RB'(free_q[0].region);
    end
    else begin
      rel_free_valid <= 1'b0;
    end
    rel_ready <= rel_ready_on && (!rel_ready_random || $urandom_range(0, 3) != 0);
  endfunction

  // Ring side
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_checks_armed) begin
        if (ring_in_ready !== 1'b0)
          fail("ring_in_ready high in ring reset");
        if (ring_reset_edges > 0 && ring_out_valid !== 1'b0)
          fail("ring_out_valid high in ring reset");
      end
      ring_reset_edges++;
      if (ring_reset_edges == 3)
        ring_third_edge = cycle;
      ring_sent_q.delete();
    end
    else begin
      ring_reset_edges = 0;
      if (ring_in_valid && ring_in_ready === 1'b1)
        ring_sent_q.push_back(ring_tx_q.pop_front());
      if (ring_out_valid === 1'b1 && ring_out_ready)
        ring_returned(ring_out_data);
    end

    ring_in_valid <= ring_tx_q.size() > 0;
    if (ring_tx_q.size() > 0)
      ring_in_data <= ring_tx_q[0].message;
    ring_out_ready <= !ring_out_random || $urandom_range(0, 2) != 0;
  end

  function automatic void ring_returned(ring_msg_t message);
    ring_item_t item;
    ring_msg_t sent;
    int node;
    int address;
    bit owned;
    if (ring_sent_q.size() == 0) begin
      fail($sformatf("ring message %h came back with none outstanding", message));
      return;
    end
    item = ring_sent_q.pop_front();
    sent = item.message;
    node = int'(sent[43:40]);
    address = int'(sent[39:32]);
    owned = model.register_owned(node, address);
    ring_reply[item.id] = message;
    if (message[45] !== sent[45] || message[43:32] !== sent[43:32]) begin
      fail($sformatf("ring message %h came back as %h", sent, message));
      return;
    end
    if (message[44] !== owned) begin
      ring_done_errors++;
      if (ring_done_errors <= 3)
        fail($sformatf("ring %s node %0d address %02h came back with done %b", sent[45] ? "write" : "read",
                       node, address, message[44]));
      return;
    end
    if (sent[45] || !owned) begin
      if (message[31:0] !== sent[31:0])
        fail($sformatf("ring message %h came back with data %h", sent, message[31:0]));
      if (sent[45] && owned)
        model.register_write(node, address, sent[31:0]);
    end
    else if (item.check) begin
      logic [31:0] want;
      want = model.register_read(node, address);
      if (message[31:0] !== want)
        fail($sformatf("ring read node %0d address %02h gave %h, expected %h", node, address, message[31:0], want));
    end
  endfunction

  // Ring access
  function automatic int ring_post(bit write, int node, int address, logic [31:0] data, bit check = 1'b1);
    ring_item_t item;
    item.message = ring_message(write, node, address, data);
    item.id = ring_next_id;
    item.check = check;
    ring_next_id++;
    ring_tx_q.push_back(item);
    return item.id;
  endfunction

  // Stimulus
  function automatic int legal_source(int index);
    return index < 13 ? index : index + 1;
  endfunction

  function automatic int send(int port, record_t rec, int earliest = 0, bit manual = 1'b0);
    link_item_t item;
    item.rec = rec;
    item.earliest = earliest;
    item.tag = link_next_tag;
    item.manual = manual;
    item.step_region = 0;
    link_next_tag++;
    link_q[port].push(item);
    return item.tag;
  endfunction

  function automatic payload_t fresh_payload();
    payload_t payload;
    payload = make_payload($urandom, $urandom, $urandom, atom_counter, $urandom_range(0, 255));
    atom_counter++;
    return payload;
  endfunction

  function automatic record_t region_record(int region, int seq);
    return position_record(region_source[region], region_subbox[region], seq, fresh_payload());
  endfunction

  function automatic record_t region_count(int region, int n);
    return count_record(region_source[region], region_subbox[region], n);
  endfunction

  // One step of a region on one port, with its count record after count_at records
  function automatic void send_step(int region, int n, int port, int count_at = -1);
    for (int seq = 0; seq < n; seq++) begin
      if (seq == count_at)
        void'(send(port, region_count(region, n)));
      void'(send(port, region_record(region, seq)));
    end
    if (count_at < 0 || count_at >= n)
      void'(send(port, region_count(region, n)));
  endfunction

  // Several regions interleaved record by record on one port
  function automatic void send_interleaved(int port, int regions[$], int counts[$], bit counts_last = 1'b0);
    int next_seq[$];
    int count_at[$];
    bit left;
    foreach (regions[i]) begin
      next_seq.push_back(0);
      count_at.push_back(counts_last ? counts[i] : $urandom_range(0, counts[i]));
    end
    do begin
      left = 1'b0;
      foreach (regions[i]) begin
        if (next_seq[i] == count_at[i] && !counts_last)
          void'(send(port, region_count(regions[i], counts[i])));
        if (next_seq[i] < counts[i]) begin
          void'(send(port, region_record(regions[i], next_seq[i])));
          left = 1'b1;
        end
        if (next_seq[i] <= counts[i])
          next_seq[i]++;
        if (next_seq[i] <= counts[i])
          left = 1'b1;
      end
    end while (left);
    if (counts_last)
      foreach (regions[i])
        void'(send(port, region_count(regions[i], counts[i])));
  endfunction

  // Standard layout: region r takes REGION_SLOTS slots from REGION_SLOTS * r in every bank
  function automatic void layout_standard(int used);
    for (int r = 0; r < REGIONS; r++) begin
      region_source[r] = legal_source(r % 26);
      region_subbox[r] = (r / 26) % 8;
      for (int b = 0; b < BANKS; b++)
        if (r < used)
          layout_map[b][r] = map_entry(1'b1, key_of(region_source[r], region_subbox[r]), REGION_SLOTS * r,
                                       REGION_SLOTS * (r + 1));
        else
          layout_map[b][r] = map_entry(1'b0, $urandom_range(0, 255), $urandom_range(0, 1023), $urandom_range(0, 1024));
      layout_key[r] = (r < used) ? key_entry(1'b1, key_of(region_source[r], region_subbox[r]))
                                 : key_entry(1'b0, $urandom_range(0, 255));
    end
    layout_box[0] = $urandom | 32'h0100_0000;
    layout_box[1] = $urandom | 32'h0100_0000;
    layout_box[2] = $urandom | 32'h0100_0000;
  endfunction

  function automatic void clear_core_side();
    for (int p = 0; p < PORTS; p++)
      link_q[p].clear();
    for (int b = 0; b < BANKS; b++) begin
      read_q[b].clear();
      read_outstanding[b].clear();
    end
    for (int r = 0; r < REGIONS; r++) begin
      region_reads_pending[r] = 0;
      for (int b = 0; b < BANKS; b++)
        region_read_data[b][r].clear();
    end
    free_q.delete();
    deferred_q.delete();
  endfunction

  // A deferred release is judged once the test has settled the order of its inputs
  function automatic void settle_release(int region);
    foreach (deferred_q[i]) begin
      if (deferred_q[i].region == region) begin
        string message;
        message = model.release_taken(region, deferred_q[i].count);
        if (message != "")
          fail(message);
        else
          schedule_region(region);
        deferred_q.delete(i);
        return;
      end
    end
    fail($sformatf("region %0d has no deferred release", region));
  endfunction

  // The link buffers take the first records of a burst at up to six a cycle, so the bank's own
  // rate shows only once 64 records have been taken
  function automatic int burst_rate_percent(int tags[$]);
    int edges[$];
    foreach (tags[i]) begin
      if (!link_accept_edge.exists(tags[i])) begin
        fail($sformatf("burst record %0d never taken", tags[i]));
        return 0;
      end
      edges.push_back(link_accept_edge[tags[i]]);
    end
    edges.sort();
    if (edges.size() < 96) begin
      fail("burst too short to measure");
      return 0;
    end
    return (100 * (edges.size() - 64)) / (edges[edges.size() - 1] - edges[63]);
  endfunction

  // Sustained workload generator, one record per port per cycle
  function automatic void workload_new_step(int region);
    int n;
    int count_at;
    n = 8 * $urandom_range(4, 8);
    count_at = $urandom_range(0, n);
    workload_items[region].clear();
    for (int seq = 0; seq <= n; seq++) begin
      link_item_t item;
      item.earliest = 0;
      item.tag = 0;
      item.manual = 1'b0;
      item.step_region = (seq == 0) ? region + 1 : 0;
      if (seq == count_at)
        item.rec = region_count(region, n);
      else
        item.rec = region_record(region, seq < count_at ? seq : seq - 1);
      workload_items[region].push(item);
    end
    workload_steps++;
  endfunction

  function automatic void workload_step_started(int region);
    int gap;
    if (free_edge[region] < 0)
      return;
    gap = cycle - free_edge[region];
    if (gap < workload_gap_min)
      workload_gap_min = gap;
    if (gap == 16)
      workload_gap_exact++;
    if (gap < 16)
      fail($sformatf("region %0d started its next step %0d cycles after its free", region, gap));
  endfunction

  function automatic void workload_fill();
    for (int p = 0; p < PORTS; p++) begin
      int pick;
      if (link_q[p].size() > 0)
        continue;

      // Start a waiting region, the one that became eligible this cycle first. That one starts
      // even with three regions active, so some step follows its free by exactly 16 cycles
      // whatever the random step lengths were.
      if (!workload_stop) begin
        int start;
        start = -1;
        for (int r = 0; r < REGIONS; r++)
          if (workload_port[r] == p && workload_state[r] == 0 && workload_eligible[r] <= cycle + 1)
            if (start < 0 || workload_eligible[r] == cycle + 1)
              start = r;
        if (start >= 0 && workload_active[p].size() >= 3 && workload_eligible[start] != cycle + 1)
          start = -1;
        if (start >= 0) begin
          workload_new_step(start);
          workload_state[start] = 1;
          workload_active[p].push_front(start);
        end
      end

      if (workload_active[p].size() == 0) begin
        if (cycle > window_start && cycle <= window_end)
          window_starved++;
        continue;
      end
      pick = workload_active[p].pop();
      link_q[p].push(workload_items[pick].pop());
      if (workload_items[pick].size() > 0)
        workload_active[p].push(pick);
      else
        workload_state[pick] = 2;
    end
  endfunction

  // The random interleave draws from its own generator, so that its figure does not move with
  // the simulator's seed
  function automatic int interleave_draw(int range);
    interleave_seed ^= interleave_seed << 13;
    interleave_seed ^= interleave_seed >> 17;
    interleave_seed ^= interleave_seed << 5;
    return int'(interleave_seed % range);
  endfunction

  // One port's step. The count of sub-box j follows the port's data record 64j + 2p, so that the
  // six ports do not hand the count unit their counts in one cycle. Even and odd steps use two
  // sets of 24 regions to keep the input rule.
  function automatic void step_start_port(int step, int port);
    int regions[STEP_START_SUBBOXES];
    int next_seq[STEP_START_SUBBOXES];
    for (int j = 0; j < STEP_START_SUBBOXES; j++) begin
      int region;
      region = ((step % 2) * PORTS + port) * STEP_START_SUBBOXES + j;
      if (step_start_pushed[region] >= 0
          && (free_edge[region] < step_start_pushed[region] || cycle + 1 - free_edge[region] < 16))
        fail($sformatf("step start: region %0d starts step %0d less than 16 cycles after its free", region, step));
      step_start_pushed[region] = cycle;
      regions[j] = region;
      next_seq[j] = 0;
    end

    step_start_port_tag[step][port] = link_next_tag;
    for (int i = 0; i < STEP_START_SUBBOXES * STEP_START_RECORDS; i++) begin
      int pick;
      if (step_start_random) begin
        int left;
        int draw;
        left = 0;
        for (int j = 0; j < STEP_START_SUBBOXES; j++)
          if (next_seq[j] < STEP_START_RECORDS)
            left++;
        draw = interleave_draw(left);
        pick = 0;
        while (next_seq[pick] >= STEP_START_RECORDS || draw > 0) begin
          if (next_seq[pick] < STEP_START_RECORDS)
            draw--;
          pick++;
        end
      end
      else begin
        pick = i % STEP_START_SUBBOXES;
      end
      void'(send(port, region_record(regions[pick], next_seq[pick])));
      next_seq[pick]++;
      if (i % STEP_START_RECORDS == 2 * port)
        void'(send(port, region_count(regions[i / STEP_START_RECORDS], STEP_START_RECORDS)));
    end
  endfunction

  // The next step goes to all six ports in the cycle after the last port has handed over its
  // last record, so a port that finishes first waits for the others
  function automatic void step_start_fill();
    int step;
    if (step_start_next >= STEP_START_STEPS)
      return;
    for (int p = 0; p < PORTS; p++)
      if (link_q[p].size() > 0)
        return;
    step = step_start_next;
    step_start_first_tag[step] = link_next_tag;
    for (int p = 0; p < PORTS; p++)
      step_start_port(step, p);
    step_start_last_tag[step] = link_next_tag - 1;
    step_start_next++;
  endfunction

  // Step counts of the region runs. They differ between regions in every step, and over
  // steps 0 to 2 every region has shares with each of bits 0 to 3 set, and share 0 in some banks.
  function automatic int mix_count(int region, int step);
    return (46 * region + 77 * step + 5) % 105;
  endfunction

  // Regions interleaved record by record on one port, each count after count_at[i] of its records
  function automatic void send_mix(int port, int regions[$], int counts[$], int count_at[$]);
    int next_seq[$];
    bit left;
    foreach (regions[i])
      next_seq.push_back(0);
    do begin
      left = 1'b0;
      foreach (regions[i]) begin
        if (next_seq[i] == count_at[i])
          void'(send(port, region_count(regions[i], counts[i])));
        if (next_seq[i] < counts[i])
          void'(send(port, region_record(regions[i], next_seq[i])));
        if (next_seq[i] <= counts[i])
          next_seq[i]++;
        if (next_seq[i] <= counts[i])
          left = 1'b1;
      end
    end while (left);
  endfunction

  // One step of the regions from first to last, region r on port (r - first) % 6, with every
  // count first (place 0), last (place 1) or at a random place among the records (place 2)
  function automatic void send_region_step(int step, int place, int first = 0, int last = REGIONS - 1);
    for (int p = 0; p < PORTS; p++) begin
      int regions[$];
      int counts[$];
      int count_at[$];
      for (int r = first + p; r <= last; r += PORTS) begin
        int n;
        n = mix_count(r, step);
        regions.push_back(r);
        counts.push_back(n);
        count_at.push_back((place == 0) ? 0 : (place == 1) ? n : $urandom_range(0, n));
      end
      send_mix(p, regions, counts, count_at);
    end
  endfunction

  function automatic void check_release_totals(string when, int first, int last, int want);
    for (int r = first; r <= last; r++)
      if (release_total[r] != want)
        fail($sformatf("%s: region %0d released %0d times, expected %0d", when, r, release_total[r], want));
  endfunction

  // Offsets swept around an event; the outcome must flip once, from the early-arrival one
  // to the late-arrival one, and both must be seen. Where the documents fix the outcome, it
  // is the early one at every offset up to early_until and the late one from late_from on.
  function automatic void check_sweep(string name, int offsets[$], bit late[$], int early_until = -1000,
                                      int late_from = 1000);
    int flips;
    int first_late;
    bit outside;
    flips = 0;
    first_late = 999;
    outside = 1'b0;
    foreach (late[i]) begin
      if (i > 0 && late[i] != late[i - 1])
        flips++;
      if (late[i] && first_late == 999)
        first_late = offsets[i];
    end
    $display("%s: offsets %0d to %0d, late outcome from offset %0d", name, offsets[0],
             offsets[offsets.size() - 1], first_late);
    if (late.size() == 0 || late[0] || !late[late.size() - 1] || flips != 1)
      fail($sformatf("%s: outcomes do not change exactly once over the sweep", name));
    foreach (late[i])
      if ((late[i] && offsets[i] <= early_until) || (!late[i] && offsets[i] >= late_from))
        outside = 1'b1;
    if (outside)
      fail($sformatf("%s: late outcome from offset %0d, where the documents give the early one up to %0d and the late one from %0d",
                     name, first_late, early_until, late_from));
  endfunction

  // Edges from a take at a link port to the edge at which the bank counts the record
  function automatic int counted_edges(int bank);
    return (bank % 4 >= 2) ? 6 : 5;
  endfunction

  // Timed steps sit in a class so that the simulator builds each once instead of inlining it at every call
  class bench_tasks;

    task ring_wait(int id);
      int waited;
      waited = 0;
      while (!ring_reply.exists(id)) begin
        @(negedge core_clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("ring message %0d never came back", id));
          return;
        end
      end
    endtask

    task ring_read(int node, int address, output logic [31:0] data);
      int id;
      id = ring_post(1'b0, node, address, '0, 1'b0);
      ring_wait(id);
      data = ring_reply.exists(id) ? ring_reply[id][31:0] : 32'hdead_beef;
    endtask

    task ring_flush();
      int waited;
      waited = 0;
      while (ring_tx_q.size() > 0 || ring_sent_q.size() > 0) begin
        @(negedge core_clk);
        waited++;
        if (waited > 100000) begin
          fail("ring traffic never drained");
          return;
        end
      end
    endtask

    // Waiting
    task wait_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    task wait_links_empty(int timeout = 20000);
      int waited;
      bit busy;
      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
        busy = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (link_q[p].size() > 0)
            busy = 1'b1;
        if (waited > timeout) begin
          fail("link records never all accepted");
          return;
        end
      end while (busy);
    endtask

    task wait_accepted(int tag, int timeout = 2000);
      int waited;
      waited = 0;
      while (!link_accept_edge.exists(tag)) begin
        @(negedge core_clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("record %0d never accepted", tag));
          return;
        end
      end
    endtask

    task wait_free(int region, int timeout = 2000);
      int previous;
      int waited;
      previous = free_edge[region];
      waited = 0;
      while (free_edge[region] == previous) begin
        @(negedge core_clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("region %0d never freed", region));
          return;
        end
      end
    endtask

    task wait_release(int region, int previous, int timeout, output bit seen);
      int waited;
      waited = 0;
      seen = 1'b1;
      while (release_total[region] == previous) begin
        @(negedge core_clk);
        waited++;
        if (waited > timeout) begin
          seen = 1'b0;
          return;
        end
      end
    endtask

    // Everything offered has been taken, every complete region released, read and freed
    task drain(int timeout = 4000);
      int waited;
      int quiet;
      bit busy;
      waited = 0;
      quiet = 0;
      wait_links_empty();
      while (quiet < 40) begin
        @(negedge core_clk);
        waited++;
        busy = model.pending_release_count() > 0 || free_q.size() > 0 || rel_valid === 1'b1;
        for (int b = 0; b < BANKS; b++)
          if (read_q[b].size() > 0 || read_outstanding[b].size() > 0)
            busy = 1'b1;
        quiet = busy ? 0 : quiet + 1;
        if (waited > timeout) begin
          for (int r = 0; r < REGIONS; r++)
            if (model.complete(r))
              fail($sformatf("region %0d is complete but was never released", r));
          fail("traffic never drained");
          return;
        end
      end
    endtask

    // Software programs every entry, then sets map_valid everywhere and waits for lookups
    task program_maps(bit garbage_first = 1'b0);
      if (garbage_first) begin
        for (int b = 0; b < BANKS; b++) begin
          for (int r = 0; r < REGIONS; r++) begin
            garbage_map[b][r] = $urandom;
            void'(ring_post(1'b1, b, r, garbage_map[b][r]));
          end
          for (int axis = 0; axis < 3; axis++)
            void'(ring_post(1'b1, b, ADDR_LX + axis, $urandom));
        end
        for (int r = 0; r < REGIONS; r++) begin
          garbage_key[r] = $urandom;
          void'(ring_post(1'b1, TOP_NODE, r, garbage_key[r]));
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < REGIONS; r++)
          void'(ring_post(1'b1, b, r, layout_map[b][r]));
        for (int axis = 0; axis < 3; axis++)
          void'(ring_post(1'b1, b, ADDR_LX + axis, layout_box[axis]));
      end
      for (int r = 0; r < REGIONS; r++)
        void'(ring_post(1'b1, TOP_NODE, r, layout_key[r]));
      ring_flush();
      enable_maps();
    endtask

    task enable_maps();
      for (int node = 0; node <= TOP_NODE; node++)
        void'(ring_post(1'b1, node, ADDR_MAP_VALID, 32'h1));
      ring_flush();
      for (int tries = 0; tries < 10; tries++) begin
        int ids[TOP_NODE + 1];
        bit stopped;
        for (int node = 0; node <= TOP_NODE; node++)
          ids[node] = ring_post(1'b0, node, ADDR_STATUS, '0, 1'b0);
        ring_flush();
        stopped = 1'b0;
        for (int node = 0; node <= TOP_NODE; node++)
          if (ring_reply[ids[node]][31:0] !== 32'h1) begin
            stopped = 1'b1;
            if (tries == 9)
              fail($sformatf("node %0d status still shows lookups stopped (%h)", node, ring_reply[ids[node]][31:0]));
          end
        if (!stopped)
          break;
      end
      if (link_q[0].size() + link_q[1].size() + link_q[2].size() + link_q[3].size() + link_q[4].size()
          + link_q[5].size() == 0)
        wait_link_ready(40);
    endtask

    task wait_link_ready(int timeout);
      int waited;
      bit all_ready;
      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
        all_ready = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (link_ready[p] !== 1'b1)
            all_ready = 1'b0;
      end while (!all_ready && waited < timeout);
      if (!all_ready)
        fail("link ports not ready after lookups started");
    endtask

    task setup(int used = REGIONS, bit garbage_first = 1'b0);
      layout_standard(used);
      program_maps(garbage_first);
    endtask

    // Error registers of every node against the model, then cleared
    task check_errors(string when);
      int ids[TOP_NODE + 1];
      int cleared[$];
      wait_cycles(30);
      for (int node = 0; node <= TOP_NODE; node++)
        ids[node] = ring_post(1'b0, node, ADDR_ERRORS, '0, 1'b0);
      ring_flush();
      for (int node = 0; node <= TOP_NODE; node++) begin
        logic [2:0] want;
        logic [31:0] value;
        want = (node == TOP_NODE) ? model.top_errors : model.bank_errors[node];
        value = ring_reply[ids[node]][31:0];
        if (value !== {29'b0, want})
          fail($sformatf("%s: node %0d errors read %h, expected %h", when, node, value, want));
        if (value != 0)
          cleared.push_back(node);
      end
      if (cleared.size() == 0)
        return;
      foreach (cleared[i])
        void'(ring_post(1'b1, cleared[i], ADDR_ERRORS, 32'hffff_ffff));
      ring_flush();
      wait_cycles(8);
      foreach (cleared[i])
        ids[i] = ring_post(1'b0, cleared[i], ADDR_ERRORS, '0, 1'b0);
      ring_flush();
      foreach (cleared[i])
        if (ring_reply[ids[i]][31:0] !== 32'h0)
          fail($sformatf("%s: node %0d errors read %h after the clear", when, cleared[i], ring_reply[ids[i]][31:0]));
    endtask

    task test_workload();
      int window_length;
      int position_total;
      int starting;
      setup();
      for (int r = 0; r < 48; r++) begin
        workload_port[r] = r % PORTS;
        workload_state[r] = 0;
        workload_eligible[r] = 0;
      end

      // The steady window leaves out the first 400 cycles, where every port starts its regions at
      // sequence 0 together, and ends while the generator still has steps to start
      starting = cycle;
      window_length = 2000;
      window_start = starting + 400;
      window_end = window_start + window_length;
      rel_ready_random = 1'b1;
      workload_on = 1'b1;
      wait_cycles(window_end - cycle + 20);
      workload_stop = 1'b1;
      drain(8000);
      workload_on = 1'b0;

      position_total = accepted_total - accepted_counts;
      $display("workload: %0d steps, %0d records (%0d counts), %0d releases, %0d reads",
               workload_steps, accepted_total, accepted_counts, releases_taken, reads_done);
      $display("workload: window %0d cycles, %0d cycles with a port left idle by the bench", window_length, window_starved);
      $display("workload: next step after its free, fewest cycles %0d, exactly 16 in %0d steps",
               workload_gap_min, workload_gap_exact);
      for (int b = 0; b < BANKS; b++) begin
        $display("workload: bank %0d took %0d position records", b, bank_positions[b]);
        if (bank_positions[b] * BANKS != position_total)
          fail($sformatf("bank %0d took %0d of %0d records, not an eighth", b, bank_positions[b], position_total));
      end
      if (window_starved > 0)
        fail("the bench left a port idle inside the steady window");
      if (workload_gap_exact == 0)
        fail("no region started its next step exactly 16 cycles after its free");
      $display("FIGURE records_per_cycle %0.3f", real'(window_accepted) / real'(window_length));
      check_errors("workload");
    endtask

    // Every step starts at sequence 0 on all six ports at one edge. The rate counts every record
    // taken, counts included, from the first to the last.
    task step_start_run(bit random_interleave, real floor, string name);
      int step_edge[STEP_START_STEPS];
      int last_edge;
      int records;
      int step_records;
      int cycles;
      int step_min;
      int step_max;
      int together;
      real rate;
      real rate_later;

      step_start_random = random_interleave;
      interleave_seed = 1;
      step_start_next = 0;
      step_start_on = 1'b1;
      while (step_start_next < STEP_START_STEPS)
        @(negedge core_clk);
      wait_links_empty();
      step_start_on = 1'b0;
      drain(6000);

      // Edges of every take
      last_edge = 0;
      records = 0;
      together = 0;
      for (int step = 0; step < STEP_START_STEPS; step++) begin
        bit same;
        step_edge[step] = 1 << 30;
        for (int tag = step_start_first_tag[step]; tag <= step_start_last_tag[step]; tag++) begin
          if (!link_accept_edge.exists(tag)) begin
            fail($sformatf("step start, %s: record %0d of step %0d never taken", name, tag, step));
            return;
          end
          if (link_accept_edge[tag] < step_edge[step])
            step_edge[step] = link_accept_edge[tag];
          if (link_accept_edge[tag] > last_edge)
            last_edge = link_accept_edge[tag];
        end
        records += step_start_last_tag[step] - step_start_first_tag[step] + 1;
        same = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (link_accept_edge[step_start_port_tag[step][p]] != step_edge[step])
            same = 1'b0;
        if (same)
          together++;
      end
      step_records = records / STEP_START_STEPS;

      step_min = 1 << 30;
      step_max = 0;
      for (int step = 1; step < STEP_START_STEPS; step++) begin
        int length;
        length = step_edge[step] - step_edge[step - 1];
        if (length < step_min)
          step_min = length;
        if (length > step_max)
          step_max = length;
      end
      cycles = last_edge - step_edge[0] + 1;
      rate = real'(records) / real'(cycles);
      rate_later = real'(records - step_records) / real'(last_edge - step_edge[1] + 1);

      $display("step start, %s: %0d steps of %0d records, %0d cycles, %0d to %0d cycles from one step start to the next",
               name, STEP_START_STEPS, step_records, cycles, step_min, step_max);
      $display("step start, %s: all six ports took their first record at one edge in %0d of %0d steps", name,
               together, STEP_START_STEPS);
      $display("step start, %s: %0.3f records per cycle from the second step on", name, rate_later);
      $display("FIGURE records_per_cycle_step_start_%s %0.3f", name, rate);
      if (rate < THROUGHPUT_GOAL)
        $display("step start, %s: %0.3f records per cycle is below the %0.2f goal", name, rate, THROUGHPUT_GOAL);
      if (rate < floor)
        fail($sformatf("step start, %s: %0.3f records per cycle, below the floor of %0.2f", name, rate, floor));
    endtask

    task test_step_start();
      setup();
      auto_read = 1'b0;
      step_start_run(1'b0, STEP_START_FLOOR_ROUND_ROBIN, "round_robin");
      check_release_totals("step start, round robin", 0, 2 * PORTS * STEP_START_SUBBOXES - 1, STEP_START_STEPS / 2);
      step_start_run(1'b1, STEP_START_FLOOR_RANDOM, "random");
      check_release_totals("step start, random", 0, 2 * PORTS * STEP_START_SUBBOXES - 1, STEP_START_STEPS);
      check_errors("step start");
    endtask

    // Bank 2's records of these regions go out on port 0 alone, and bank 2 takes them in this order.
    // Every other bank and the count are already in, so a region is released as soon as bank 2 has
    // taken its last record. Both ends of an interval between two marker regions' releases then
    // pass the same release path with the release unit idle, and we allow no difference from the
    // cycles that the write-buffer rule gives for the records between them.
    task stride_burst(string name, int order[$], int markers[$]);
      int taken[int];
      int last_record[int];
      int released_before[int];
      int takes[$];
      int sram_free;
      int first;
      int last;
      int measured;
      int predicted;
      int records;
      int rate;
      bit seen;

      // Take cycles by the write-buffer rule
      sram_free = 0;
      foreach (order[i]) begin
        int region;
        int slot;
        int take;
        region = order[i];
        if (!taken.exists(region)) begin
          taken[region] = 0;
          released_before[region] = release_total[region];
        end
        slot = model.region_base(2, region) + taken[region];
        void'(send(0, region_record(region, 8 * taken[region] + 2)));
        taken[region]++;
        last_record[region] = i;

        // An SRAM 0 record loaded at cycle t is written at t+3 under the read stream, and its buffer
        // takes the next one in that cycle. The other SRAMs are not read and never hold one back.
        take = (i == 0) ? 0 : takes[i - 1] + 1;
        if (slot % 4 == 0) begin
          if (take < sram_free)
            take = sram_free;
          sram_free = take + 3;
        end
        takes.push_back(take);
      end

      // Every region released, with the read stream still running
      foreach (taken[region]) begin
        wait_release(region, released_before[region], 1000, seen);
        if (!seen) begin
          fail($sformatf("%s: region %0d not released after bank 2 took its records", name, region));
          return;
        end
      end
      if (read_q[2].size() == 0 || read_q[2].front().region >= 0)
        fail($sformatf("%s: stride-4 reads ended before bank 2 took the burst", name));

      // Marker intervals against the rule
      for (int m = 1; m < markers.size(); m++) begin
        int interval;
        int expected;
        interval = release_set_edge[markers[m]] - release_set_edge[markers[m - 1]];
        expected = takes[last_record[markers[m]]] - takes[last_record[markers[m - 1]]];
        if (interval != expected)
          fail($sformatf("%s: bank 2 took %0d cycles from region %0d to region %0d, the write-buffer rule gives %0d",
                         name, interval, markers[m - 1], markers[m], expected));
      end

      first = markers[0];
      last = markers[markers.size() - 1];
      records = last_record[last] - last_record[first];
      measured = release_set_edge[last] - release_set_edge[first];
      predicted = takes[last_record[last]] - takes[last_record[first]];
      rate = (100 * records) / measured;
      $display("burst of %0d records to bank 2 during stride-4 reads, %s: bank takes %0d.%02d records per cycle",
               order.size(), name, rate / 100, rate % 100);
      $display("  %0d stall cycles in %0d records, %0d by the write-buffer rule", measured - records, records,
               predicted - records);
    endtask

    task test_latency();
      int worst_release;
      int rate;
      int quiet_tags[$];
      int order[$];
      int markers[$];
      int groups[4][3];
      int regions[$];
      int counts[$];
      bit seen;
      int base;
      setup();
      worst_release = 0;

      // Last record at each bank in turn, count well ahead
      for (int b = 0; b < BANKS; b++) begin
        int region;
        int tag;
        int latency;
        record_t last;
        region = b;
        void'(send(0, region_count(region, 8)));
        for (int seq = 0; seq < 8; seq++)
          if (seq != b)
            void'(send(seq % PORTS, region_record(region, seq)));
        last = region_record(region, b);
        wait_links_empty();
        wait_cycles(30);
        tag = send(b % PORTS, last);
        wait_release(region, 0, 100, seen);
        if (!seen) begin
          fail($sformatf("region %0d not released after its last record", region));
          continue;
        end
        latency = release_set_edge[region] - link_accept_edge[tag];
        $display("release latency, last record to bank %0d: %0d cycles", b, latency);
        if (latency > worst_release)
          worst_release = latency;
        drain();
      end

      // Count last
      for (int i = 0; i < 4; i++) begin
        int region;
        int tag;
        int latency;
        int n;
        region = 8 + i;
        n = 5 + 7 * i;
        for (int seq = 0; seq < n; seq++)
          void'(send(seq % PORTS, region_record(region, seq)));
        wait_links_empty();
        wait_cycles(30);
        tag = send(i, region_count(region, n));
        wait_release(region, 0, 100, seen);
        if (!seen) begin
          fail($sformatf("region %0d not released after its count", region));
          continue;
        end
        latency = release_set_edge[region] - link_accept_edge[tag];
        $display("release latency, count of %0d last: %0d cycles", n, latency);
        if (latency > worst_release)
          worst_release = latency;
        drain();
      end
      if (worst_release > 12)
        fail($sformatf("release latency %0d cycles, above 12", worst_release));
      $display("FIGURE release_latency_cycles %0d", worst_release);

      // Single reads at every bank
      for (int b = 0; b < BANKS; b++)
        read_q[b].push('{slot: model.region_base(b, b), region: -1, accepted: 0});
      drain();
      $display("read latency, uncontended: %0d cycles at most", read_latency_max);

      // Region 20 filled in every bank, then stride-4 reads of its SRAM 0 slots in bank 2 while
      // bursts write bank 2
      send_step(20, FULL_N, 0, 64);
      drain();
      base = model.region_base(2, 20);

      // A burst with no reads first, from regions left incomplete
      for (int k = 0; k < 12; k++)
        for (int seq = 2; seq < FULL_N; seq += 8)
          quiet_tags.push_back(send(k % PORTS, region_record(40 + k, seq)));
      wait_links_empty();
      rate = burst_rate_percent(quiet_tags);
      $display("burst of %0d records to bank 2 with no reads: bank takes %0d.%02d records per cycle",
               quiet_tags.size(), rate / 100, rate % 100);
      wait_cycles(30);

      // Regions of both bursts complete but for bank 2
      regions = '{21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 52, 53, 54, 56, 57, 60, 61, 62, 64, 65};
      foreach (regions[k]) begin
        for (int seq = 0; seq < FULL_N; seq++)
          if (seq % 8 != 2)
            void'(send(seq % PORTS, region_record(regions[k], seq)));
        void'(send(k % PORTS, region_count(regions[k], FULL_N)));
      end
      wait_links_empty();
      wait_cycles(30);

      for (int i = 0; i < 700; i++)
        read_q[2].push('{slot: base + 4 * (i % 4), region: -1, accepted: 0});
      wait_cycles(12);

      // Regions 21 to 32 one after another take consecutive slots, so SRAM 0 records come four
      // apart and the rule gives no stall
      for (int region = 21; region <= 32; region++) begin
        markers.push_back(region);
        for (int j = 0; j < share_of(FULL_N, 2); j++)
          order.push_back(region);
      end
      stride_burst("one region after another", order, markers);
      wait_cycles(20);

      // Regions interleaved record by record in groups of two and three, which brings SRAM 0
      // records one or two records apart
      order.delete();
      markers.delete();
      groups = '{'{52, 56, -1}, '{53, 54, 57}, '{60, 64, -1}, '{61, 62, 65}};
      foreach (groups[g]) begin
        markers.push_back(groups[g][0]);
        for (int j = 0; j < share_of(FULL_N, 2); j++)
          foreach (groups[g][k])
            if (groups[g][k] >= 0)
              order.push_back(groups[g][k]);
      end
      stride_burst("interleaved regions", order, markers);

      drain(6000);
      if (read_latency_max > 4)
        fail($sformatf("read latency %0d cycles, above 4", read_latency_max));
      $display("FIGURE read_latency_cycles %0d", read_latency_max);
      check_errors("latency");
    endtask

    task test_core_reset();
      int later_tags[$];
      int later_rate;
      int regions[$];
      int counts[$];
      int burst_tags[$];
      int released_at;
      int burst_rate;
      bit all_valid;
      setup();

      // Region 30 released and read before the reset, left unfreed
      auto_free = 1'b0;
      send_step(30, 64, 1, 20);
      drain();

      // Twelve regions in flight on all six ports
      for (int p = 0; p < PORTS; p++) begin
        regions = '{p, p + 6};
        counts = '{40 + 8 * p, 44 + 3 * p};
        send_interleaved(p, regions, counts);
      end
      do begin
        @(negedge core_clk);
        all_valid = accepted_total > 60;
        for (int p = 0; p < PORTS; p++)
          if (link_valid[p] !== 1'b1)
            all_valid = 1'b0;
      end while (!all_valid);

      // Core reset while every link port offers a record
      core_rst_n = 1'b0;
      model.core_reset();
      clear_core_side();
      $display("core reset asserted at cycle %0d with every link port valid", cycle);
      wait_cycles(6);

      // A burst to bank 5 first, then the interrupted step again with new positions. A read on
      // every bank and a free on the release port wait through the last cycles of reset.
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 2; k++)
          for (int seq = 5; seq < FULL_N; seq += 8)
            burst_tags.push_back(send(p, region_record(12 + p + 6 * k, seq)));
      for (int p = 0; p < PORTS; p++) begin
        regions = '{p, p + 6};
        counts = '{40 + 8 * p, 44 + 3 * p};
        send_interleaved(p, regions, counts);
        for (int k = 0; k < 2; k++) begin
          for (int seq = 0; seq < FULL_N; seq++)
            if (seq % 8 != 5)
              void'(send(p, region_record(12 + p + 6 * k, seq)));
          void'(send(p, region_count(12 + p + 6 * k, FULL_N)));
        end
      end
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < 4; i++)
          read_q[b].push('{slot: model.region_base(b, 30) + i, region: -1, accepted: 0});
      free_q.push_back('{region: 30, earliest: 0, manual: 1'b0});
      for (int p = 0; p < PORTS; p++)
        port_first_accept[p] = 0;
      wait_cycles(4);
      core_rst_n = 1'b1;
      released_at = cycle;
      auto_free = 1'b1;

      drain(6000);
      for (int p = 0; p < PORTS; p++) begin
        $display("link%0d: first record after the core reset taken %0d cycles after release", p,
                 port_first_accept[p] - released_at);
        if (port_first_accept[p] - released_at > 20)
          fail($sformatf("link%0d took %0d cycles to accept after the core reset", p, port_first_accept[p] - released_at));
      end
      for (int r = 0; r < 24; r++)
        if (release_total[r] != 1)
          fail($sformatf("region %0d released %0d times after the restart, expected once", r, release_total[r]));
      burst_rate = burst_rate_percent(burst_tags);
      $display("burst of %0d records to bank 5 after the core reset: bank takes %0d.%02d records per cycle",
               burst_tags.size(), burst_rate / 100, burst_rate % 100);

      // The same kind of burst long after the reset, from regions left incomplete
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 2; k++)
          for (int seq = 5; seq < FULL_N; seq += 8)
            later_tags.push_back(send(p, region_record(36 + p + 6 * k, seq)));
      wait_links_empty();
      later_rate = burst_rate_percent(later_tags);
      $display("burst of %0d records to bank 5 later on: bank takes %0d.%02d records per cycle",
               later_tags.size(), later_rate / 100, later_rate % 100);
      if (burst_rate < 95)
        fail("bank 5 burst after the core reset ran below full rate");
      check_errors("core reset");
    endtask

    task test_ring_reset();
      int regions[$];
      int counts[$];
      int burst_tags[$];
      int asserted_at;
      int held_id[2];
      int burst_rate;
      int taken_before;
      logic [31:0] value;
      setup();

      // Twelve regions, with all six ports reaching their counts together
      for (int p = 0; p < PORTS; p++) begin
        regions = '{p, p + 6};
        counts = '{48, 48};
        send_interleaved(p, regions, counts, 1'b1);
      end
      while (accepted_counts == 0)
        @(negedge core_clk);

      // Ring messages in flight too
      for (int i = 0; i < 12; i++)
        void'(ring_post(1'b0, i % BANKS, i, '0));
      @(negedge ring_clk);
      arm_ring_close();
      ring_rst_n = 1'b0;
      asserted_at = cycle;
      $display("ring reset asserted at cycle %0d with %0d of 12 counts taken", cycle, accepted_counts);
      model.ring_reset();

      // A step of regions 12 to 17 behind the last counts. The ports take some of it before they
      // close, and offer the rest all the time they are closed.
      taken_before = accepted_total;
      for (int p = 0; p < PORTS; p++)
        send_step(12 + p, 40, p, 0);
      while (ring_third_edge == 0)
        @(negedge core_clk);
      wait_cycles(LINK_CLOSE_EDGES + 2);
      $display("ring reset: link ready fell at core edge %0d after the third ring_clk edge that saw ring_rst_n low, %0d after the assertion",
               ring_last_open - ring_third_edge, ring_last_open - asserted_at);
      $display("ring reset: %0d records taken after the assertion", accepted_total - taken_before);

      // A read and a key-table read held at ring_in through the last cycles of reset
      repeat (6) @(negedge ring_clk);
      ring_tx_q.delete();
      held_id[0] = ring_post(1'b0, 3, ADDR_MAP_VALID, '0);
      held_id[1] = ring_post(1'b0, TOP_NODE, 5, '0);
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_wait(held_id[0]);
      ring_wait(held_id[1]);

      // Map entries and box lengths survive
      for (int b = 0; b < BANKS; b++) begin
        void'(ring_post(1'b0, b, b * 7, '0));
        void'(ring_post(1'b0, b, ADDR_LX + b % 3, '0));
      end
      ring_flush();
      ring_read(0, ADDR_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("bank 0 status %h after the ring reset, lookups should have stopped", value));
      wait_cycles(20);

      // Burst to bank 6 right behind the records that were waiting
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 2; k++) begin
          int region;
          region = 20 + p + 6 * k;
          for (int seq = 6; seq < FULL_N; seq += 8) begin
            link_item_t item;
            item.rec = region_record(region, seq);
            item.earliest = 0;
            item.tag = link_next_tag;
            item.manual = 1'b0;
            item.step_region = 0;
            link_next_tag++;
            link_q[p].insert(link_q[p].size() > 0 ? 1 : 0, item);
            burst_tags.push_back(item.tag);
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 2; k++) begin
          for (int seq = 0; seq < FULL_N; seq++)
            if (seq % 8 != 6)
              void'(send(p, region_record(20 + p + 6 * k, seq)));
          void'(send(p, region_count(20 + p + 6 * k, FULL_N)));
        end
      end

      ring_close_armed = 1'b0;
      enable_maps();
      drain(6000);
      for (int r = 0; r < 32; r++)
        if ((r < 18 || r >= 20) && release_total[r] != 1)
          fail($sformatf("region %0d released %0d times, expected once", r, release_total[r]));
      burst_rate = burst_rate_percent(burst_tags);
      $display("burst of %0d records to bank 6 after the ring reset: bank takes %0d.%02d records per cycle",
               burst_tags.size(), burst_rate / 100, burst_rate % 100);
      if (burst_rate < 95)
        fail("bank 6 burst after the ring reset ran below full rate");
      check_errors("ring reset");

      // Both resets together, and the core released 8, 10 or 12 cycles later with the ring still
      // in reset. They are asserted just after a ring_clk edge, so that the third ring_clk edge
      // comes as late as it can and the ports can open before map_valid falls.
      for (int i = 0; i < 3; i++) begin
        int hold;
        int first;
        hold = 8 + 2 * i;
        first = 36 + PORTS * i;
        @(posedge ring_clk);
        @(negedge core_clk);
        arm_ring_close();
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        asserted_at = cycle;
        model.core_reset();
        model.ring_reset();
        clear_core_side();
        wait_cycles(hold);

        // A new step on every port, offered from the release on
        for (int p = 0; p < PORTS; p++)
          send_step(first + p, 40, p, 0);
        taken_before = accepted_total;
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        while (ring_third_edge == 0)
          @(negedge core_clk);
        wait_cycles(LINK_CLOSE_EDGES + 2);
        if (ring_first_open < 0)
          $display("both resets, core released after %0d cycles: link ports stayed closed, third ring_clk edge %0d core edges after the assertion",
                   hold, ring_third_edge - asserted_at);
        else
          $display("both resets, core released after %0d cycles: link ports ready from core edge %0d after the release to core edge %0d after the third ring_clk edge, %0d records taken",
                   hold, ring_first_open - 1 - core_release_cycle, ring_last_open - ring_third_edge,
                   accepted_total - taken_before);

        // Ring out of reset and maps valid again
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        wait_cycles(40);
        ring_close_armed = 1'b0;
        core_release_cycle = -1;
        enable_maps();
        drain(6000);
        check_release_totals($sformatf("both resets, core released after %0d cycles", hold), first, first + PORTS - 1, 1);
        check_errors($sformatf("both resets, core released after %0d cycles", hold));
      end
    endtask

    // Link port checks against the ring reset about to be asserted
    function void arm_ring_close();
      ring_third_edge = 0;
      ring_first_open = -1;
      ring_last_open = -1;
      ring_close_failed = 1'b0;
      core_release_cycle = -1;
      ring_close_armed = 1'b1;
    endfunction

    task test_errors();
      bit seen;
      int previous;
      layout_standard(REGIONS);

      // Region 40 (A) has ten slots and ends where region 41 (B) starts
      for (int b = 0; b < BANKS; b++) begin
        layout_map[b][40] = map_entry(1'b1, key_of(region_source[40], region_subbox[40]), REGION_SLOTS * 40,
                                      REGION_SLOTS * 40 + 10);
        layout_map[b][41] = map_entry(1'b1, key_of(region_source[41], region_subbox[41]), REGION_SLOTS * 40 + 10,
                                      REGION_SLOTS * 41 + 10);
        layout_map[b][48] = map_entry(1'b1, key_of(region_source[48], region_subbox[48]), SLOTS - 12, 'h7ff);
      end
      program_maps();

      // key_miss, from an unmapped key and from the node's own code
      void'(send(0, position_record(5, 7, 3, fresh_payload())));
      void'(send(1, position_record(13, 0, 12, fresh_payload())));
      wait_links_empty();
      check_errors("key miss");

      // count_key_miss
      void'(send(2, count_record(7, 6, 40)));
      wait_links_empty();
      check_errors("count key miss");

      // slot_limit: B written first, then A with an eleventh record for bank 4 before its count
      auto_free = 1'b0;
      for (int seq = 0; seq < 80; seq++)
        void'(send(seq % PORTS, region_record(41, seq)));
      wait_links_empty();
      for (int seq = 0; seq < 80; seq++)
        void'(send(seq % PORTS, region_record(40, seq)));
      wait_links_empty();
      wait_cycles(30);
      void'(send(4, region_record(40, 84)));
      wait_links_empty();
      wait_cycles(30);
      void'(send(0, region_count(40, 80)));
      void'(send(1, region_count(41, 80)));
      drain();
      check_errors("slot limit before the count");

      // A record for A after it is complete meets the slot limit before the over-count check
      void'(send(3, region_record(40, 13)));
      wait_links_empty();
      check_errors("slot limit after the count");
      free_q.push_back('{region: 40, earliest: 0, manual: 1'b0});
      free_q.push_back('{region: 41, earliest: 0, manual: 1'b0});
      drain();

      // over_count: region 42, count first, then 20 records and a 21st
      void'(send(0, region_count(42, 20)));
      wait_links_empty();
      wait_cycles(30);
      for (int seq = 0; seq < 20; seq++)
        void'(send(seq % PORTS, region_record(42, seq)));
      wait_links_empty();
      wait_cycles(30);
      void'(send(2, region_record(42, 20)));
      drain();
      check_errors("over count after the count");

      // A step k+1 record before the free is dropped and leaves the released slots alone
      void'(send(5, region_record(42, 0)));
      wait_links_empty();
      wait_cycles(30);
      for (int i = 0; i < 3; i++)
        read_q[0].push('{slot: model.region_base(0, 42) + i, region: -1, accepted: 0});
      drain();
      check_errors("over count before the free");
      free_q.push_back('{region: 42, earliest: 0, manual: 1'b0});
      wait_cycles(20);
      auto_free = 1'b1;
      send_step(42, 17, 2, 9);
      drain();

      // Region 48 holds the top 12 slots with limit 2047, which acts as 1024. A 13th record for
      // bank 5 then meets the slot limit instead of wrapping to slot 0.
      previous = release_total[48];
      for (int seq = 0; seq < 96; seq++)
        void'(send(seq % PORTS, region_record(48, seq)));
      wait_links_empty();
      wait_cycles(30);
      void'(send(2, region_record(48, 101)));
      wait_links_empty();
      wait_cycles(30);
      void'(send(0, region_count(48, 96)));
      wait_release(48, previous, 200, seen);
      if (!seen)
        fail("region 48 below a limit above 1024 never released");
      drain();
      check_errors("slot limit above 1024");

      // Share 12 in every bank and 13 records for bank 3 before the count: never released
      previous = release_total[43];
      for (int seq = 0; seq < 96; seq++)
        void'(send(seq % PORTS, region_record(43, seq)));
      void'(send(3, region_record(43, 99)));
      wait_links_empty();
      wait_cycles(30);
      void'(send(0, region_count(43, 96)));
      wait_release(43, previous, 200, seen);
      if (seen)
        fail("region 43 released although bank 3 holds 13 records against a share of 12");
      for (int i = 0; i < 13; i++)
        read_q[3].push('{slot: model.region_base(3, 43) + i, region: -1, accepted: 0});
      drain();
      check_errors("records before a smaller count");

      // count_duplicate: a second count in the step, then a count while released
      auto_free = 1'b0;
      void'(send(0, region_count(44, 16)));
      wait_links_empty();
      wait_cycles(20);
      void'(send(1, region_count(44, 24)));
      wait_links_empty();
      wait_cycles(20);
      for (int seq = 0; seq < 16; seq++)
        void'(send(seq % PORTS, region_record(44, seq)));
      drain();
      void'(send(2, region_count(44, 16)));
      wait_links_empty();
      check_errors("count duplicate");

      // free_unexpected: an idle region, the stuck region 43, a region offered and not taken,
      // and a second free straight after the first
      free_q.push_back('{region: 44, earliest: 0, manual: 1'b0});
      free_q.push_back('{region: 45, earliest: 0, manual: 1'b0});
      free_q.push_back('{region: 43, earliest: 0, manual: 1'b0});
      drain();
      rel_ready_on = 1'b0;
      send_step(46, 9, 0, 4);
      wait_links_empty();
      while (rel_valid !== 1'b1)
        @(negedge core_clk);
      wait_cycles(3);
      free_q.push_back('{region: 46, earliest: 0, manual: 1'b0});
      wait_cycles(10);
      if (rel_valid !== 1'b1 || int'(rel_region) != 46)
        fail("offered region 46 withdrawn by a free before it was taken");
      rel_ready_on = 1'b1;
      drain();
      free_q.push_back('{region: 46, earliest: 0, manual: 1'b0});
      free_q.push_back('{region: 46, earliest: 0, manual: 1'b0});
      drain();
      check_errors("free unexpected");

      // A free at the same edge as the rel_ready that takes the region is valid
    auto_free = 1'b0;
    rel_ready_on = 1'b0;
    send_step(47, 13, 5, 2);
    wait_links_empty();
    while (rel_valid !== 1'b1)
      @(negedge core_clk);
    wait_cycles(2);
    rel_ready_on = 1'b1;
    free_q.push_back('{region: 47, earliest: cycle + 2, manual: 1'b0});
    drain();
    if (release_total[47] != 1 || free_edge[47] != release_take_edge[47])
      fail("region 47 not taken and freed at the same edge");
    check_errors("free at the same edge as the release");

    // Region 46 goes on normally afterwards
      auto_free = 1'b1;
      wait_cycles(16);
      send_step(46, 11, 3, 11);
      drain();
      check_errors("errors");
    endtask

    task test_collisions();
      int offsets[$];
      bit late[$];
      int sweep_banks[$] = '{3, 1};
      int count_offsets[$] = '{0, 2, 4, 6, 7, 8, 9, 10, 12, 14, 16};
      bit seen;
      int region;
      int base_edge;
      int tag;
      int count_tag;
      setup();

      // Count against a 13th record for bank 3 (share 12), one region per offset
      offsets.delete();
      late.delete();
      for (int d = -5; d <= 2; d++) begin
        record_t extra;
        record_t counted;
        int previous;
        region = d + 5;
        previous = release_total[region];
        release_deferred[region] = 1'b1;
        for (int seq = 0; seq < 96; seq++)
          void'(send(seq % PORTS, region_record(region, seq)));
        wait_links_empty();
        wait_cycles(30);
        extra = region_record(region, 99);
        counted = region_count(region, 96);
        base_edge = cycle + 12;
        count_tag = send(0, counted, base_edge, 1'b1);
        tag = send(1, extra, base_edge + d, 1'b1);
        wait_links_empty();
        if (link_accept_edge[count_tag] != base_edge || link_accept_edge[tag] != base_edge + d)
          fail($sformatf("count and record not taken at the planned edges (offset %0d)", d));
        wait_release(region, previous, 60, seen);
        offsets.push_back(d);
        late.push_back(seen);
        if (seen) begin
          void'(model.count(counted));
          void'(model.position(extra));
          settle_release(region);
        end
        else begin
          void'(model.position(extra));
          void'(model.count(counted));
        end
        release_deferred[region] = 1'b0;
        drain();
      end
      check_sweep("count against an excess record", offsets, late);
      check_errors("count against an excess record");

      // Count against the completing record: released at every offset
      for (int d = -4; d <= 2; d++) begin
        int previous;
        region = 16 + d + 4;
        previous = release_total[region];
        for (int seq = 0; seq < 96; seq++)
          if (seq != 91)
            void'(send(seq % PORTS, region_record(region, seq)));
        wait_links_empty();
        wait_cycles(30);
        base_edge = cycle + 12;
        count_tag = send(0, region_count(region, 96), base_edge);
        tag = send(1, region_record(region, 91), base_edge + d);
        wait_links_empty();
        if (link_accept_edge[count_tag] != base_edge || link_accept_edge[tag] != base_edge + d)
          fail($sformatf("count and record not taken at the planned edges (offset %0d)", d));
        wait_release(region, previous, 60, seen);
        if (!seen)
          fail($sformatf("count and completing record %0d cycles apart: region %0d never released", d, region));
        drain();
      end
      check_errors("count against the completing record");

      // Free against a step k+1 record, for bank 3 in a far column and bank 1 in a near one. An
      // offset is the edge at which the link port takes the record less the edge at which the
      // free is taken. A record that its bank counts at or before the free's edge is an
      // over-count of step k, and one that it counts CLEAR_EDGES or more after it is the first
      // of step k+1.
      foreach (sweep_banks[k]) begin
        int bank;
        bank = sweep_banks[k];
        offsets.delete();
        late.delete();
        region = 50;
        for (int d = -counted_edges(bank) - 1; d <= CLEAR_EDGES - counted_edges(bank) + 1; d++) begin
          record_t early;
          int previous;
          auto_free = 1'b0;
          send_step(region, 8, d & 3, 8);
          drain();
          previous = release_total[region];
          early = region_record(region, bank);
          base_edge = cycle + 12;
          free_q.push_back('{region: region, earliest: base_edge, manual: 1'b0});
          tag = send(4, early, base_edge + d, 1'b1);
          wait_links_empty();
          wait_cycles(20);
          if (free_edge[region] != base_edge || link_accept_edge[tag] != base_edge + d)
            fail($sformatf("free and record not taken at the planned edges (offset %0d)", d));
          release_deferred[region] = 1'b1;
          auto_free = 1'b1;
          for (int seq = 0; seq < 8; seq++)
            if (seq != bank)
              void'(send(seq % PORTS, region_record(region, seq)));
          void'(send(5, region_count(region, 8)));
          wait_links_empty();
          wait_release(region, previous, 60, seen);
          offsets.push_back(d);
          late.push_back(seen);
          if (seen) begin
            void'(model.position(early));
            settle_release(region);
          end
          else begin
            model.bank_errors[bank][ERR_OVER_COUNT] = 1'b1;
            void'(send(4, early));
          end
          release_deferred[region] = 1'b0;
          if (!seen) begin
            wait_release(region, previous, 100, seen);
            if (!seen)
              fail($sformatf("region %0d not released after the dropped record was sent again", region));
          end
          drain();
        end
        check_sweep($sformatf("free against a step k+1 record for bank %0d", bank), offsets, late,
                    -counted_edges(bank), CLEAR_EDGES - counted_edges(bank));
        check_errors($sformatf("free against a step k+1 record for bank %0d", bank));
      end

      // Free against the next step's count, with the offset taken as for the record. The top
      // takes a count only when the region is idle again, so a count taken up to 7 edges after
      // the free is a duplicate and one taken 8 or more after it is counted. The error bits are
      // read after every offset.
      offsets.delete();
      late.delete();
      region = 51;
      foreach (count_offsets[i]) begin
        record_t counted;
        int previous;
        int d;
        d = count_offsets[i];
        auto_free = 1'b0;
        send_step(region, 8 + d, d % PORTS, 0);
        drain();
        previous = release_total[region];
        counted = region_count(region, 8);
        base_edge = cycle + 12;
        free_q.push_back('{region: region, earliest: base_edge, manual: 1'b0});
        tag = send(2, counted, base_edge + d, 1'b1);
        wait_links_empty();
        wait_cycles(20);
        if (free_edge[region] != base_edge || link_accept_edge[tag] != base_edge + d)
          fail($sformatf("free and count not taken at the planned edges (offset %0d)", d));
        release_deferred[region] = 1'b1;
        auto_free = 1'b1;
        for (int seq = 0; seq < 8; seq++)
          void'(send(seq % PORTS, region_record(region, seq)));
        wait_links_empty();
        wait_release(region, previous, 60, seen);
        offsets.push_back(d);
        late.push_back(seen);
        if (seen) begin
          void'(model.count(counted));
          settle_release(region);
        end
        else begin
          void'(model.count(counted, 1'b1));
          void'(send(2, counted));
        end
        release_deferred[region] = 1'b0;
        if (!seen) begin
          wait_release(region, previous, 100, seen);
          if (!seen)
            fail($sformatf("region %0d not released after its count was sent again", region));
        end
        drain();
        check_errors($sformatf("free against the next count, offset %0d", d));
      end
      check_sweep("free against the next count", offsets, late, COUNT_IDLE_EDGES - 1, COUNT_IDLE_EDGES);
      if (!late[late.size() - 1])
        fail("a count 16 cycles after the free was refused");
      check_errors("free against the next count");
    endtask

    task test_input_rule();
      int tag;
      int region;
      bit seen;

      // Step k with N = 20, then step k+1 with N = 17 starting exactly 16 cycles after the free
      region = 60;
      send_step(region, 20, 0, 7);
      wait_free(region);
      tag = send(1, region_record(region, 0), free_edge[region] + 16);
      for (int seq = 1; seq < 17; seq++)
        void'(send(seq % PORTS, region_record(region, seq), free_edge[region] + 17));
      void'(send(2, region_count(region, 17), free_edge[region] + 17));
      wait_links_empty();
      if (link_accept_edge[tag] - free_edge[region] != 16)
        fail($sformatf("step k+1 record taken %0d cycles after the free, not 16", link_accept_edge[tag] - free_edge[region]));
      drain();

      // Next-step counts of 3 and of 0 exactly 16 cycles after the free: shares of 0 complete at once
      for (int i = 0; i < 2; i++) begin
        int n;
        int previous;
        region = 61 + i;
        n = (i == 0) ? 3 : 0;
        send_step(region, 16, i, 8);
        wait_free(region);
        previous = release_total[region];
        tag = send(i, region_count(region, n), free_edge[region] + 16);
        wait_links_empty();
        if (link_accept_edge[tag] - free_edge[region] != 16)
          fail($sformatf("count taken %0d cycles after the free, not 16", link_accept_edge[tag] - free_edge[region]));
        if (n == 0) begin
          wait_release(region, previous, 40, seen);
          if (!seen)
            fail("a count of 0 did not release its region");
        end
        wait_cycles(30);
        for (int seq = 0; seq < n; seq++)
          void'(send(seq, region_record(region, seq)));
        drain();
      end

      // Six regions on six ports, each next step exactly 16 cycles after its free, N shrinking
      auto_free = 1'b0;
      for (int p = 0; p < PORTS; p++)
        send_step(64 + p, 40 + p, p, 40 + p);
      drain();
      for (int p = 0; p < PORTS; p++)
        free_q.push_back('{region: 64 + p, earliest: 0, manual: 1'b0});
      while (free_q.size() > 0)
        @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        int n;
        n = 9 + 5 * p;
        tag = send(p, region_record(64 + p, 0), free_edge[64 + p] + 16);
        for (int seq = 1; seq < n; seq++)
          void'(send(p, region_record(64 + p, seq)));
        void'(send(p, region_count(64 + p, n)));
      end
      auto_free = 1'b1;
      drain();
      for (int p = 0; p < PORTS; p++)
        if (release_total[64 + p] != 2)
          fail($sformatf("region %0d released %0d times, expected 2", 64 + p, release_total[64 + p]));
      check_errors("input rule");
    endtask

    // Core reset of 10 cycles with the links quiet. The senders drop whatever they still hold.
    task core_reset_pulse();
      core_rst_n = 1'b0;
      model.core_reset();
      clear_core_side();
      wait_cycles(10);
      core_rst_n = 1'b1;
      wait_cycles(10);
    endtask

    task test_regions();
      int lone_tags[PORTS][LONE_RECORDS];
      int slowest;
      int pulses;
      int waiting;
      setup();

      // Every port alone sends records for one bank, six banks at a time, in eight rounds that
      // pair every port with every bank. A lone asker is granted in every cycle, so each port
      // must take one record a cycle. A burst well past the link buffer's depth is needed
      // before a lost grant shows at the port. The records carry an unmapped key and miss.
      slowest = 0;
      for (int round = 0; round < BANKS; round++) begin
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < LONE_RECORDS; i++)
            lone_tags[p][i] = send(p, position_record(0, 7, 8 * i + (p + round) % BANKS, fresh_payload()));
        wait_links_empty();
        for (int p = 0; p < PORTS; p++) begin
          int spread;
          spread = link_accept_edge[lone_tags[p][LONE_RECORDS - 1]] - link_accept_edge[lone_tags[p][0]];
          if (spread > slowest)
            slowest = spread;
          if (spread > LONE_RECORDS - 1)
            fail($sformatf("link%0d alone took %0d cycles for %0d records to bank %0d", p, spread + 1,
                           LONE_RECORDS, (p + round) % BANKS));
        end
      end
      $display("lone ports: %0d records in %0d cycles at the slowest", LONE_RECORDS, slowest + 1);

      // All six ports share one bank in bursts of 16 to 23 records, which end at every position of
      // a full buffer. Each port then falls quiet while its buffer drains, and its ready must not
      // fall again. These records miss too.
      for (int round = 0; round < BANKS; round++) begin
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < 16 + round; i++)
            void'(send(p, position_record(0, 7, 8 * i + round, fresh_payload())));
        wait_links_empty();
        wait_cycles(60);
      end
      check_errors("lone ports");

      // Three steps of every region, with the count among, before and after the records
      for (int step = 0; step < 3; step++) begin
        send_region_step(step, (step + 2) % 3);
        drain(8000);
        wait_cycles(20);
      end
      check_release_totals("three steps", 0, REGIONS - 1, 3);
      check_errors("three steps");

      // A count whose share has one bit from 4 to 10 set, and then one record in every bank. The
      // region is complete only if its bank lost that bit; with bit 10, bank 7 has share 1023
      // and the lost bit would drop the others' records as over-counts instead. A core reset
      // clears the regions after every pass.
      for (int pass = 0; pass < 7; pass++) begin
        for (int r = 0; r < REGIONS; r++) begin
          int bit_index;
          bit_index = 4 + (r + pass) % 7;
          void'(send(r % PORTS, region_count(r, (bit_index == 10) ? 8191 : 8 * ((1 << bit_index) + 1))));
        end
        wait_links_empty();
        wait_cycles(20);
        for (int r = 0; r < REGIONS; r++)
          for (int b = 0; b < BANKS; b++)
            void'(send((r + b) % PORTS, region_record(r, b)));
        wait_links_empty();
        wait_cycles(40);
        check_release_totals($sformatf("high count bits, pass %0d", pass), 0, REGIONS - 1, 3);
        check_errors($sformatf("high count bits, pass %0d", pass));
        core_reset_pulse();
      end

      // A core reset with a release held and regions complete, partly counted or only counted,
      // then a clean step of every region
      rel_ready_on = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        int regions[$];
        int counts[$];
        int count_at[$];
        for (int r = p; r < REGIONS; r += PORTS) begin
          int n;
          n = mix_count(r, 3);
          regions.push_back(r);
          if (r % 3 == 0) begin
            counts.push_back(n);
            count_at.push_back($urandom_range(0, n));
          end
          else if (r % 3 == 1) begin
            counts.push_back(n / 2);
            count_at.push_back(n + 1);
          end
          else begin
            counts.push_back(0);
            count_at.push_back(1);
            void'(send(p, region_count(r, n)));
          end
        end
        send_mix(p, regions, counts, count_at);
      end
      wait_links_empty();
      wait_cycles(40);
      if (rel_valid !== 1'b1)
        fail("no complete region offered before the core reset");
      core_reset_pulse();
      rel_ready_on = 1'b1;
      send_region_step(3, 2);
      drain(8000);
      check_release_totals("clean step after the core reset", 0, REGIONS - 1, 4);
      check_errors("clean step after the core reset");

      // Bank 6 loses map_valid in short pulses under a long burst of its own records. Each pulse
      // stops its lookups long enough for its ingress queue to fill while the link buffers wait,
      // and the crossbar then refills every entry as it drains. The pulses fall at varied points
      // of the burst, so the queue fills with its tail on each entry.
      for (int k = 0; k < 13; k++)
        for (int r = 0; r < 32; r++)
          void'(send((r + k) % PORTS, region_record(r, 8 * k + FILL_BANK)));
      pulses = 0;
      do begin
        void'(ring_post(1'b1, FILL_BANK, ADDR_MAP_VALID, 32'h0));
        wait_cycles(16);
        void'(ring_post(1'b1, FILL_BANK, ADDR_MAP_VALID, 32'h1));
        wait_cycles(8 + pulses % 5);
        pulses++;
        waiting = 0;
        for (int p = 0; p < PORTS; p++)
          waiting += link_q[p].size();
      end while (waiting > 0 && pulses < 100);
      $display("full ingress queue: %0d map_valid pulses at bank %0d", pulses, FILL_BANK);
      if (pulses < 24)
        fail($sformatf("only %0d map_valid pulses fell inside the burst to bank %0d", pulses, FILL_BANK));
      ring_flush();
      enable_maps();
      for (int r = 0; r < 32; r++) begin
        for (int seq = 0; seq < FULL_N; seq++)
          if (seq % 8 != FILL_BANK)
            void'(send(seq % PORTS, region_record(r, seq)));
        void'(send(r % PORTS, region_count(r, FULL_N)));
      end
      drain(8000);
      wait_cycles(20);
      check_release_totals("full ingress queue", 0, 31, 5);
      check_errors("full ingress queue");

      // Stride-4 reads, bank b on SRAM b % 4, over the slots of regions 64 and up that hold a
      // record, while every bank takes a step of regions 0 to 63. Writes then wait for their
      // SRAM and displace reads on all four SRAMs.
      for (int b = 0; b < BANKS; b++) begin
        int slots[$];
        for (int r = 64; r < REGIONS; r++)
          for (int i = 0; i < model.contents[b][r].size(); i++)
            if ((model.region_base(b, r) + i) % 4 == b % 4)
              slots.push_back(model.region_base(b, r) + i);
        if (slots.size() == 0)
          fail($sformatf("bank %0d has no stored slot on SRAM %0d to read", b, b % 4));
        else
          for (int i = 0; i < 700; i++)
            read_q[b].push('{slot: slots[i % slots.size()], region: -1, accepted: 0});
      end
      wait_cycles(10);
      send_region_step(4, 2, 0, 63);
      drain(8000);
      check_release_totals("writes under stride reads", 0, 31, 6);
      check_release_totals("writes under stride reads", 32, 63, 5);
      check_errors("writes under stride reads");
    endtask

    task test_sources();
      logic [31:0] faces[6];
      setup(26, 1'b1);

      // Each code with coordinates at both faces of the sending box and at the wrap
      for (int r = 0; r < 26; r++) begin
        int n;
        n = 24;
        for (int seq = 0; seq < n; seq++) begin
          logic [31:0] position[3];
          for (int axis = 0; axis < 3; axis++) begin
            logic [63:0] length;
            length = {32'b0, layout_box[axis]};
            faces[0] = 32'((length * 2) / 100);
            faces[1] = 32'((length * 98) / 100);
            faces[2] = 32'h0;
            faces[3] = layout_box[axis] - 1;
            faces[4] = 32'hffff_ffff - 32'(seq);
            faces[5] = $urandom;
            position[axis] = faces[(seq + axis * 2) % 6];
          end
          void'(send((r + seq) % PORTS, position_record(region_source[r], region_subbox[r], seq,
                      make_payload(position[0], position[1], position[2], atom_counter, r))));
          atom_counter++;
        end
        void'(send(r % PORTS, region_count(r, n)));
      end
      drain(8000);
      for (int r = 0; r < 26; r++)
        if (release_total[r] != 1)
          fail($sformatf("source code %0d: region %0d released %0d times", region_source[r], r, release_total[r]));

      // Keys that power-up left in now unused entries must miss, in the banks and in the key table
      for (int r = 26; r < REGIONS; r++) begin
        int bank;
        int key;
        bank = r % BANKS;
        key = int'(garbage_map[bank][r][28:21]);
        if (garbage_map[bank][r][31] && model.bank_lookup(bank, key) < 0)
          void'(send(r % PORTS, position_record(key / 8, key % 8, bank + 8 * (r % 4), fresh_payload())));
        key = int'(garbage_key[r][28:21]);
        if (garbage_key[r][31] && model.top_lookup(key) < 0)
          void'(send(r % PORTS, count_record(key / 8, key % 8, 8)));
      end
      drain();
      check_errors("sources");
    endtask

    function void read_every_register(int node);
      for (int r = 0; r < REGIONS; r++)
        void'(ring_post(1'b0, node, r, '0));
      if (node < BANKS)
        for (int axis = 0; axis < 3; axis++)
          void'(ring_post(1'b0, node, ADDR_LX + axis, '0));
      void'(ring_post(1'b0, node, ADDR_MAP_VALID, '0));
      void'(ring_post(1'b0, node, ADDR_STATUS, '0));
      void'(ring_post(1'b0, node, ADDR_ERRORS, '0));
    endfunction

    task test_registers();
      logic [31:0] pattern;
      int bank_addresses[$];
      int pattern_nodes[$];
      pattern_nodes = '{3, TOP_NODE};
      ring_out_random = 1'b1;
      layout_standard(REGIONS);

      // Random patterns through bank 3 and the top, read back
      foreach (pattern_nodes[i]) begin
        int node;
        node = pattern_nodes[i];
        for (int r = 0; r < REGIONS; r++)
          void'(ring_post(1'b1, node, r, $urandom));
        if (node < BANKS)
          for (int axis = 0; axis < 3; axis++)
            void'(ring_post(1'b1, node, ADDR_LX + axis, $urandom));
      end
      ring_flush();
      foreach (pattern_nodes[i])
        read_every_register(pattern_nodes[i]);
      ring_flush();

      // The real map written to every register of every node; all of it read back at banks 0
      // and 7 and the top, and the first and last entries, box lengths and flags elsewhere
      ring_out_random = 1'b0;
      program_maps();
      for (int node = 0; node <= TOP_NODE; node++) begin
        if (node == 0 || node == 7 || node == TOP_NODE) begin
          read_every_register(node);
        end
        else begin
          void'(ring_post(1'b0, node, 0, '0));
          void'(ring_post(1'b0, node, REGIONS - 1, '0));
          for (int address = ADDR_LX; address <= ADDR_LZ; address++)
            void'(ring_post(1'b0, node, address, '0));
          for (int address = ADDR_MAP_VALID; address <= ADDR_ERRORS; address++)
            void'(ring_post(1'b0, node, address, '0));
        end
      end
      ring_flush();
      for (int node = 0; node <= TOP_NODE; node++) begin
        void'(ring_post(1'b0, node, ADDR_MAP_VALID, '0));
        void'(ring_post(1'b0, node, 5, '0));
      end
      ring_flush();
      send_step(9, 40, 2, 13);
      drain();

      // Any node's map_valid at 0 holds every link port
      for (int node = 4; node <= TOP_NODE; node += 4) begin
        bit any_ready;
        int held_seq;
        held_seq = node / 4 - 1;
        void'(ring_post(1'b1, node, ADDR_MAP_VALID, 32'h0));
        ring_flush();
        pattern = 32'h1;
        for (int tries = 0; tries < 10 && pattern != 0; tries++)
          ring_read(node, ADDR_STATUS, pattern);
        if (pattern !== 32'h0)
          fail($sformatf("node %0d status still shows lookups active", node));
        any_ready = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (link_ready[p] === 1'b1)
            any_ready = 1'b1;
        if (any_ready)
          fail($sformatf("link ports ready while node %0d has map_valid 0", node));
        link_accept_forbidden = 1'b1;
        void'(send(node % PORTS, region_record(12, held_seq)));
        wait_cycles(30);
        link_accept_forbidden = 1'b0;
        enable_maps();
        wait_links_empty();
      end
      for (int seq = 2; seq < 10; seq++)
        void'(send(seq % PORTS, region_record(12, seq)));
      void'(send(0, region_count(12, 10)));
      drain();
      check_errors("registers");

      // An address that a node does not have reads 0 and takes no write; a node that does not
      // exist leaves the message as it was
      bank_addresses = '{REGIONS, 'h7f, 'h83, 'h8f, 'h93, 'hff};
      for (int node = 0; node <= 15; node += (node < 8) ? 4 : 7)
        foreach (bank_addresses[i]) begin
          void'(ring_post(1'b1, node, bank_addresses[i], 32'h8000_0001));
          void'(ring_post(1'b0, node, bank_addresses[i], 32'h1234_5678));
        end
      for (int node = 0; node <= TOP_NODE; node++) begin
        void'(ring_post(1'b1, node, ADDR_STATUS, 32'hffff_ffff));
        void'(ring_post(1'b0, node, ADDR_STATUS, '0));
      end
      for (int node = 9; node <= 15; node++)
        void'(ring_post(1'b0, node, 0, 32'h5555_aaaa));
      void'(ring_post(1'b0, TOP_NODE, ADDR_LX, '0));
      ring_flush();

      // None of those writes reached a real register
      for (int node = 0; node <= TOP_NODE; node++) begin
        void'(ring_post(1'b0, node, 0, '0));
        void'(ring_post(1'b0, node, REGIONS - 1, '0));
        void'(ring_post(1'b0, node, ADDR_MAP_VALID, '0));
        if (node < BANKS)
          void'(ring_post(1'b0, node, ADDR_LZ, '0));
      end
      ring_flush();
    endtask

  endclass


  // Run

  initial begin
    automatic bench_tasks tasks = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    for (int p = 0; p < PORTS; p++) begin
      link_q[p] = new();
      workload_active[p] = new();
    end
    for (int b = 0; b < BANKS; b++) begin
      read_q[b] = new();
      read_outstanding[b] = new();
      for (int r = 0; r < REGIONS; r++)
        region_read_data[b][r] = new();
    end
    for (int r = 0; r < REGIONS; r++)
      workload_items[r] = new();
    for (int r = 0; r < REGIONS; r++) begin
      region_source[r] = 0;
      region_subbox[r] = 0;
      for (int b = 0; b < BANKS; b++) begin
        layout_map[b][r] = '0;
        garbage_map[b][r] = '0;
      end
      layout_key[r] = '0;
      garbage_key[r] = '0;
    end
    $display("test %s", test_name);

    // Both resets from time zero, released apart
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    core_checks_armed = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_checks_armed = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    tasks.wait_cycles(10);

    case (test_name)
      "workload": begin
        watchdog_cycles = 40000;
        tasks.test_workload();
      end
      "step_start": begin
        watchdog_cycles = 30000;
        tasks.test_step_start();
      end
      "latency": begin
        watchdog_cycles = 40000;
        tasks.test_latency();
      end
      "core_reset": begin
        watchdog_cycles = 30000;
        tasks.test_core_reset();
      end
      "ring_reset": begin
        watchdog_cycles = 30000;
        tasks.test_ring_reset();
      end
      "errors": begin
        watchdog_cycles = 60000;
        tasks.test_errors();
      end
      "collisions": begin
        watchdog_cycles = 120000;
        tasks.test_collisions();
        tasks.test_input_rule();
      end
      "sources": begin
        watchdog_cycles = 40000;
        tasks.test_sources();
      end
      "regions": begin
        watchdog_cycles = 60000;
        tasks.test_regions();
      end
      "registers": begin
        watchdog_cycles = 60000;
        tasks.test_registers();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (ring_done_errors > 3)
      fail($sformatf("%0d more ring messages came back with the wrong done bit", ring_done_errors - 3));
    $display("test %s: %0d cycles, %0d records taken, %0d releases, %0d reads, %0d frees",
             test_name, cycle, accepted_total, releases_taken, reads_done, frees_taken);
    $display("link buffers filled %0d times with the ports open", ready_falls.sum());
    finish_bench();
  end

endmodule
