// Top level of the halo import unit: six link inputs, the crossbar, the count
// and release units in the spine, and eight bank partitions. Write buses to
// columns 2 and 3, done flags from columns 0 and 1, and the count, clear and
// credit paths that cross the spine each take one register stage.
module hiu_top #(
  localparam int REGIONS = 76,
  localparam int RB = $clog2(REGIONS),
  localparam int RING_W = 46,
  localparam int SCAN_W = 60
) (
  input  logic              core_clk,
  input  logic              ring_clk,
  input  logic              core_rst_n,
  input  logic              ring_rst_n,

  // Link ports
  input  logic              link0_valid,
  input  logic [143:0]      link0_data,
  output logic              link0_ready,
  input  logic              link1_valid,
  input  logic [143:0]      link1_data,
  output logic              link1_ready,
  input  logic              link2_valid,
  input  logic [143:0]      link2_data,
  output logic              link2_ready,
  input  logic              link3_valid,
  input  logic [143:0]      link3_data,
  output logic              link3_ready,
  input  logic              link4_valid,
  input  logic [143:0]      link4_data,
  output logic              link4_ready,
  input  logic              link5_valid,
  input  logic [143:0]      link5_data,
  output logic              link5_ready,

  // Read ports
  input  logic              rd0_req_valid,
  input  logic [9:0]        rd0_req_slot,
  output logic              rd0_req_ready,
  output logic              rd0_data_valid,
  output logic [127:0]      rd0_data,
  input  logic              rd1_req_valid,
  input  logic [9:0]        rd1_req_slot,
  output logic              rd1_req_ready,
  output logic              rd1_data_valid,
  output logic [127:0]      rd1_data,
  input  logic              rd2_req_valid,
  input  logic [9:0]        rd2_req_slot,
  output logic              rd2_req_ready,
  output logic              rd2_data_valid,
  output logic [127:0]      rd2_data,
  input  logic              rd3_req_valid,
  input  logic [9:0]        rd3_req_slot,
  output logic              rd3_req_ready,
  output logic              rd3_data_valid,
  output logic [127:0]      rd3_data,
  input  logic              rd4_req_valid,
  input  logic [9:0]        rd4_req_slot,
  output logic              rd4_req_ready,
  output logic              rd4_data_valid,
  output logic [127:0]      rd4_data,
  input  logic              rd5_req_valid,
  input  logic [9:0]        rd5_req_slot,
  output logic              rd5_req_ready,
  output logic              rd5_data_valid,
  output logic [127:0]      rd5_data,
  input  logic              rd6_req_valid,
  input  logic [9:0]        rd6_req_slot,
  output logic              rd6_req_ready,
  output logic              rd6_data_valid,
  output logic [127:0]      rd6_data,
  input  logic              rd7_req_valid,
  input  logic [9:0]        rd7_req_slot,
  output logic              rd7_req_ready,
  output logic              rd7_data_valid,
  output logic [127:0]      rd7_data,

  // Release and free
  output logic              rel_valid,
  output logic [RB-1:0]     rel_region,
  output logic [12:0]       rel_count,
  input  logic              rel_ready,
  input  logic              rel_free_valid,
  input  logic [RB-1:0]     rel_free_region,
  output logic              rel_free_ready,

  // Register ring
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_in_ready,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic              ring_out_ready,

  input  logic              scan_en,
  // The top's own chains 48 to 59 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0] scan_out
);

  // Columns 2 and 3 (banks 2, 3, 6, 7) lie beyond the spine stage from the west end
  function automatic logic far_column(input int bank);
    return bank % 4 >= 2;
  endfunction

  // Resets. One synchronizer per domain, then two register stages to every
  // destination, so the top's logic and all banks leave reset on one edge.
  logic       core_reset_n_sync;
  logic       ring_reset_n_sync;
  logic       core_reset_stage;
  logic       ring_reset_stage;
  logic       core_reset_west;
  logic       core_reset_spine;
  logic       core_reset_east;
  logic       ring_reset_top;
  logic [7:0] core_reset_bank;
  logic [7:0] ring_reset_bank;

  hiu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n_sync)
  );

  hiu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_reset_stage <= !core_reset_n_sync;
    core_reset_west <= core_reset_stage;
    core_reset_spine <= core_reset_stage;
    core_reset_east <= core_reset_stage;
    core_reset_bank <= {8{core_reset_stage}};
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_stage <= !ring_reset_n_sync;
    ring_reset_top <= ring_reset_stage;
    ring_reset_bank <= {8{ring_reset_stage}};
  end

  // Map valid. The link ports close while the top's or any bank's map_valid,
  // as seen in core_clk, is low.
  logic       top_map_valid;
  logic       top_map_valid_core;
  logic       lookups_active;
  logic [7:0] bank_map_ready;
  logic       port_enable;

  hiu_sync u_sync_map_valid (
    .clk      (core_clk),
    .data_in  (top_map_valid),
    .data_out (top_map_valid_core)
  );

  hiu_sync u_sync_lookups (
    .clk      (ring_clk),
    .data_in  (top_map_valid_core),
    .data_out (lookups_active)
  );

  // We register the AND of the nine synchronized bits, because a path from the
  // banks' map_ready pins does not fit the link ports' output budget. Link
  // ready therefore falls one cycle after a map_valid is seen low.
  logic map_open;

  always_ff @(posedge core_clk) begin
    map_open <= top_map_valid_core && &bank_map_ready;
  end

  // The synchronizer output falls as soon as core_rst_n is asserted, so every
  // ready below is low at the first edge that sees the reset.
  assign port_enable = core_reset_n_sync && map_open;

  // Link inputs
  logic [5:0]              link_valid;
  logic [5:0][143:0]       link_data;
  logic [5:0]              link_ready;
  logic [5:0][7:0]         request;
  logic [5:0][7:0]         grant;
  logic [5:0][1:0][7:0]    lane_bank;
  logic [5:0][1:0][135:0]  lane_data;
  logic [5:0]              count_request;
  logic [5:0][20:0]        count_data;
  logic [5:0]              count_take;

  assign link_valid = {link5_valid, link4_valid, link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_data = {link5_data, link4_data, link3_data, link2_data, link1_data, link0_data};
  assign {link5_ready, link4_ready, link3_ready, link2_ready, link1_ready, link0_ready} = link_ready;

  for (genvar p = 0; p < 6; p++) begin : g_link
    hiu_link_input u_link_input (
      .clk           (core_clk),
      .reset         (core_reset_west),
      .scan_en       (scan_en),
      .link_valid    (link_valid[p]),
      .link_data     (link_data[p]),
      .link_ready    (link_ready[p]),
      .port_enable   (port_enable),
      .request       (request[p]),
      .grant         (grant[p]),
      .lane_bank     (lane_bank[p]),
      .lane_data     (lane_data[p]),
      .count_request (count_request[p]),
      .count_data    (count_data[p]),
      .count_take    (count_take[p])
    );
  end

  // Crossbar
  logic [7:0]        xbar_valid;
  logic [7:0][135:0] xbar_data;
  logic [7:0]        credit_return;

  hiu_crossbar u_crossbar (
    .clk           (core_clk),
    .reset         (core_reset_west),
    .scan_en       (scan_en),
    .request       (request),
    .grant         (grant),
    .lane_bank     (lane_bank),
    .lane_data     (lane_data),
    .wr_valid      (xbar_valid),
    .wr_data       (xbar_data),
    .credit_return (credit_return)
  );

  // Count unit
  logic [REGIONS-1:0][8:0] key_entries;
  logic [REGIONS-1:0]      idle_east;
  logic [REGIONS-1:0]      idle_west;
  logic                    count_valid;
  logic [RB-1:0]           count_region;
  logic [7:0][10:0]        count_share;
  logic [12:0]             count_total;
  logic                    count_key_miss;
  logic                    count_duplicate;

  hiu_count_unit #(
    .REGIONS (REGIONS)
  ) u_count_unit (
    .clk           (core_clk),
    .reset         (core_reset_west),
    .scan_en       (scan_en),
    .lookup_enable (top_map_valid_core),
    .count_request (count_request),
    .count_data    (count_data),
    .count_take    (count_take),
    .key_entries   (key_entries),
    .region_idle   (idle_west),
    .cnt_valid     (count_valid),
    .cnt_region    (count_region),
    .cnt_share     (count_share),
    .cnt_total     (count_total),
    .key_miss      (count_key_miss),
    .duplicate     (count_duplicate)
  );

  // Release unit
  logic [7:0][REGIONS-1:0] done_east;
  logic                    total_valid;
  logic [RB-1:0]           total_region;
  logic [12:0]             total_count;
  logic                    clear_valid;
  logic [RB-1:0]           clear_region;
  logic                    free_unexpected;

  hiu_release_unit #(
    .REGIONS (REGIONS)
  ) u_release_unit (
    .clk             (core_clk),
    .reset           (core_reset_east),
    .scan_en         (scan_en),
    .port_enable     (core_reset_n_sync),
    .done            (done_east),
    .count_valid     (total_valid),
    .count_region    (total_region),
    .count_total     (total_count),
    .region_idle     (idle_east),
    .rel_valid       (rel_valid),
    .rel_region      (rel_region),
    .rel_count       (rel_count),
    .rel_ready       (rel_ready),
    .rel_free_valid  (rel_free_valid),
    .rel_free_region (rel_free_region),
    .rel_free_ready  (rel_free_ready),
    .clr_valid       (clear_valid),
    .clr_region      (clear_region),
    .free_unexpected (free_unexpected)
  );

  // Spine stages between the count and release units
  always_ff @(posedge core_clk) begin
    if (core_reset_spine) begin
      total_valid <= 1'b0;
      idle_west <= '1;
    end else begin
      total_valid <= count_valid;
      idle_west <= idle_east;
    end
  end

  always_ff @(posedge core_clk) begin
    total_region <= count_region;
    total_count <= count_total;
  end

  // Bank connections, with a spine stage on whichever side is far from the
  // unit that drives or reads the signal
  logic [7:0]              bank_wr_valid;
  logic [7:0][135:0]       bank_wr_data;
  logic [7:0]              bank_wr_credit;
  logic [7:0]              bank_cnt_valid;
  logic [7:0][RB-1:0]      bank_cnt_region;
  logic [7:0][10:0]        bank_cnt_share;
  logic [7:0]              bank_clr_valid;
  logic [7:0][RB-1:0]      bank_clr_region;
  logic [7:0][REGIONS-1:0] bank_done;

  for (genvar b = 0; b < 8; b++) begin : g_spine
    if (far_column(b)) begin : g_far
      logic         wr_clock;
      logic [135:0] wr_data;

      hiu_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (xbar_valid[b]),
        .scan_en   (scan_en),
        .gated_clk (wr_clock)
      );

      always_ff @(posedge wr_clock) begin
        wr_data <= xbar_data[b];
      end

      assign bank_wr_data[b] = wr_data;

      always_ff @(posedge core_clk) begin
        if (core_reset_spine) begin
          bank_wr_valid[b] <= 1'b0;
          credit_return[b] <= 1'b0;
          bank_cnt_valid[b] <= 1'b0;
        end else begin
          bank_wr_valid[b] <= xbar_valid[b];
          credit_return[b] <= bank_wr_credit[b];
          bank_cnt_valid[b] <= count_valid;
        end
      end

      always_ff @(posedge core_clk) begin
        bank_cnt_region[b] <= count_region;
        bank_cnt_share[b] <= count_share[b];
      end

      assign bank_clr_valid[b] = clear_valid;
      assign bank_clr_region[b] = clear_region;
      assign done_east[b] = bank_done[b];
    end else begin : g_near
      assign bank_wr_valid[b] = xbar_valid[b];
      assign bank_wr_data[b] = xbar_data[b];
      assign credit_return[b] = bank_wr_credit[b];
      assign bank_cnt_valid[b] = count_valid;
      assign bank_cnt_region[b] = count_region;
      assign bank_cnt_share[b] = count_share[b];

      always_ff @(posedge core_clk) begin
        if (core_reset_spine) begin
          bank_clr_valid[b] <= 1'b0;
        end else begin
          bank_clr_valid[b] <= clear_valid;
        end
      end

      always_ff @(posedge core_clk) begin
        bank_clr_region[b] <= clear_region;
        done_east[b] <= bank_done[b];
      end
    end
  end

  // Sticky errors: bit 0 count_key_miss, 1 count_duplicate, 2 free_unexpected
  logic [2:0] errors;
  logic [2:0] ring_errors;
  logic       ring_error_clear;
  logic       core_error_clear;
  logic       error_clear_seen;
  logic       error_clear;

  hiu_sync u_sync_error_clear (
    .clk      (core_clk),
    .data_in  (ring_error_clear),
    .data_out (core_error_clear)
  );

  hiu_sync #(
    .WIDTH (3)
  ) u_sync_errors (
    .clk      (ring_clk),
    .data_in  (errors),
    .data_out (ring_errors)
  );

  assign error_clear = core_error_clear && !error_clear_seen;

  // The seen bit comes out of reset high, so a clear pulse cut by the reset is not taken
  always_ff @(posedge core_clk) begin
    if (core_reset_east) begin
      error_clear_seen <= 1'b1;
      errors <= '0;
    end else begin
      error_clear_seen <= core_error_clear;
      errors <= (error_clear ? 3'b000 : errors) | {free_unexpected, count_duplicate, count_key_miss};
    end
  end

  // Register ring: top, banks 4, 5, 6, 7, 3, 2, 1, 0, then an output hop
  logic [9:0]              chain_valid;
  logic [9:0][RING_W-1:0]  chain_data;
  logic [9:0]              chain_ready;
  logic                    reg_write;
  logic [7:0]              reg_address;
  logic [31:0]             reg_write_data;
  logic [31:0]             reg_read_data;

  assign chain_valid[0] = ring_in_valid;
  assign chain_data[0] = ring_in_data;
  assign ring_in_ready = chain_ready[0] && ring_reset_n_sync;

  // Output hop. Bank 0 sits at the far end of the spine from the ring ports,
  // so we end the ring in a register of the top instead of wiring
  // ring_out_ready to the bank. It passes every message unchanged.
  logic              out_hop_full;
  logic [RING_W-1:0] out_hop_data;
  logic              out_hop_ready;
  logic              out_hop_take;

  assign out_hop_take = chain_valid[9] && out_hop_ready;
  assign chain_ready[9] = out_hop_ready;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_top) begin
      out_hop_full <= 1'b0;
      out_hop_ready <= 1'b0;
    end else if (out_hop_take) begin
      out_hop_full <= 1'b1;
      out_hop_ready <= 1'b0;
    end else if (out_hop_full && ring_out_ready) begin
      out_hop_full <= 1'b0;
      out_hop_ready <= 1'b1;
    end else begin
      out_hop_ready <= !out_hop_full;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (out_hop_take) begin
      out_hop_data <= chain_data[9];
    end
  end

  assign ring_out_valid = out_hop_full && ring_reset_n_sync;
  assign ring_out_data = out_hop_data;

  hiu_ring_node #(
    .NODE   (8),
    .RING_W (RING_W)
  ) u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset_top),
    .in_valid       (chain_valid[0]),
    .in_data        (chain_data[0]),
    .in_ready       (chain_ready[0]),
    .out_valid      (chain_valid[1]),
    .out_data       (chain_data[1]),
    .out_ready      (chain_ready[1]),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  hiu_top_registers #(
    .REGIONS (REGIONS)
  ) u_registers (
    .clk            (ring_clk),
    .reset          (ring_reset_top),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .key_entries    (key_entries),
    .map_valid      (top_map_valid),
    .lookups_active (lookups_active),
    .errors         (ring_errors),
    .error_clear    (ring_error_clear)
  );

  // Read ports
  logic [7:0]        bank_rd_req_valid;
  logic [7:0][9:0]   bank_rd_req_slot;
  logic [7:0]        bank_rd_req_ready;
  logic [7:0]        bank_rd_data_valid;
  logic [7:0][127:0] bank_rd_data;

  assign bank_rd_req_valid[0] = rd0_req_valid;
  assign bank_rd_req_slot[0] = rd0_req_slot;
  assign rd0_req_ready = bank_rd_req_ready[0] && core_reset_n_sync;
  assign rd0_data_valid = bank_rd_data_valid[0] && core_reset_n_sync;
  assign rd0_data = bank_rd_data[0];

  assign bank_rd_req_valid[1] = rd1_req_valid;
  assign bank_rd_req_slot[1] = rd1_req_slot;
  assign rd1_req_ready = bank_rd_req_ready[1] && core_reset_n_sync;
  assign rd1_data_valid = bank_rd_data_valid[1] && core_reset_n_sync;
  assign rd1_data = bank_rd_data[1];

  assign bank_rd_req_valid[2] = rd2_req_valid;
  assign bank_rd_req_slot[2] = rd2_req_slot;
  assign rd2_req_ready = bank_rd_req_ready[2] && core_reset_n_sync;
  assign rd2_data_valid = bank_rd_data_valid[2] && core_reset_n_sync;
  assign rd2_data = bank_rd_data[2];

  assign bank_rd_req_valid[3] = rd3_req_valid;
  assign bank_rd_req_slot[3] = rd3_req_slot;
  assign rd3_req_ready = bank_rd_req_ready[3] && core_reset_n_sync;
  assign rd3_data_valid = bank_rd_data_valid[3] && core_reset_n_sync;
  assign rd3_data = bank_rd_data[3];

  assign bank_rd_req_valid[4] = rd4_req_valid;
  assign bank_rd_req_slot[4] = rd4_req_slot;
  assign rd4_req_ready = bank_rd_req_ready[4] && core_reset_n_sync;
  assign rd4_data_valid = bank_rd_data_valid[4] && core_reset_n_sync;
  assign rd4_data = bank_rd_data[4];

  assign bank_rd_req_valid[5] = rd5_req_valid;
  assign bank_rd_req_slot[5] = rd5_req_slot;
  assign rd5_req_ready = bank_rd_req_ready[5] && core_reset_n_sync;
  assign rd5_data_valid = bank_rd_data_valid[5] && core_reset_n_sync;
  assign rd5_data = bank_rd_data[5];

  assign bank_rd_req_valid[6] = rd6_req_valid;
  assign bank_rd_req_slot[6] = rd6_req_slot;
  assign rd6_req_ready = bank_rd_req_ready[6] && core_reset_n_sync;
  assign rd6_data_valid = bank_rd_data_valid[6] && core_reset_n_sync;
  assign rd6_data = bank_rd_data[6];

  assign bank_rd_req_valid[7] = rd7_req_valid;
  assign bank_rd_req_slot[7] = rd7_req_slot;
  assign rd7_req_ready = bank_rd_req_ready[7] && core_reset_n_sync;
  assign rd7_data_valid = bank_rd_data_valid[7] && core_reset_n_sync;
  assign rd7_data = bank_rd_data[7];

  // Banks
  hiu_bank u_bank0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_bank[0]),
    .ring_reset     (ring_reset_bank[0]),
    .node_id        (3'd0),
    .wr_valid       (bank_wr_valid[0]),
    .wr_data        (bank_wr_data[0]),
    .wr_credit      (bank_wr_credit[0]),
    .cnt_valid      (bank_cnt_valid[0]),
    .cnt_region     (bank_cnt_region[0]),
    .cnt_share      (bank_cnt_share[0]),
    .clr_valid      (bank_clr_valid[0]),
    .clr_region     (bank_clr_region[0]),
    .done           (bank_done[0]),
    .map_ready      (bank_map_ready[0]),
    .rd_req_valid   (bank_rd_req_valid[0]),
    .rd_req_slot    (bank_rd_req_slot[0]),
    .rd_req_ready   (bank_rd_req_ready[0]),
    .rd_data_valid  (bank_rd_data_valid[0]),
    .rd_data        (bank_rd_data[0]),
    .ring_in_valid  (chain_valid[8]),
    .ring_in_data   (chain_data[8]),
    .ring_in_ready  (chain_ready[8]),
    .ring_out_valid (chain_valid[9]),
    .ring_out_data  (chain_data[9]),
    .ring_out_ready (chain_ready[9]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0])
  );

  hiu_bank u_bank1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_bank[1]),
    .ring_reset     (ring_reset_bank[1]),
    .node_id        (3'd1),
    .wr_valid       (bank_wr_valid[1]),
    .wr_data        (bank_wr_data[1]),
    .wr_credit      (bank_wr_credit[1]),
    .cnt_valid      (bank_cnt_valid[1]),
    .cnt_region     (bank_cnt_region[1]),
    .cnt_share      (bank_cnt_share[1]),
    .clr_valid      (bank_clr_valid[1]),
    .clr_region     (bank_clr_region[1]),
    .done           (bank_done[1]),
    .map_ready      (bank_map_ready[1]),
    .rd_req_valid   (bank_rd_req_valid[1]),
    .rd_req_slot    (bank_rd_req_slot[1]),
    .rd_req_ready   (bank_rd_req_ready[1]),
    .rd_data_valid  (bank_rd_data_valid[1]),
    .rd_data        (bank_rd_data[1]),
    .ring_in_valid  (chain_valid[7]),
    .ring_in_data   (chain_data[7]),
    .ring_in_ready  (chain_ready[7]),
    .ring_out_valid (chain_valid[8]),
    .ring_out_data  (chain_data[8]),
    .ring_out_ready (chain_ready[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6])
  );

  hiu_bank u_bank2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_bank[2]),
    .ring_reset     (ring_reset_bank[2]),
    .node_id        (3'd2),
    .wr_valid       (bank_wr_valid[2]),
    .wr_data        (bank_wr_data[2]),
    .wr_credit      (bank_wr_credit[2]),
    .cnt_valid      (bank_cnt_valid[2]),
    .cnt_region     (bank_cnt_region[2]),
    .cnt_share      (bank_cnt_share[2]),
    .clr_valid      (bank_clr_valid[2]),
    .clr_region     (bank_clr_region[2]),
    .done           (bank_done[2]),
    .map_ready      (bank_map_ready[2]),
    .rd_req_valid   (bank_rd_req_valid[2]),
    .rd_req_slot    (bank_rd_req_slot[2]),
    .rd_req_ready   (bank_rd_req_ready[2]),
    .rd_data_valid  (bank_rd_data_valid[2]),
    .rd_data        (bank_rd_data[2]),
    .ring_in_valid  (chain_valid[6]),
    .ring_in_data   (chain_data[6]),
    .ring_in_ready  (chain_ready[6]),
    .ring_out_valid (chain_valid[7]),
    .ring_out_data  (chain_data[7]),
    .ring_out_ready (chain_ready[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12])
  );

  hiu_bank u_bank3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_bank[3]),
    .ring_reset     (ring_reset_bank[3]),
    .node_id        (3'd3),
    .wr_valid       (bank_wr_valid[3]),
    .wr_data        (bank_wr_data[3]),
    .wr_credit      (bank_wr_credit[3]),
    .cnt_valid      (bank_cnt_valid[3]),
    .cnt_region     (bank_cnt_region[3]),
    .cnt_share      (bank_cnt_share[3]),
    .clr_valid      (bank_clr_valid[3]),
    .clr_region     (bank_clr_region[3]),
    .done           (bank_done[3]),
    .map_ready      (bank_map_ready[3]),
    .rd_req_valid   (bank_rd_req_valid[3]),
    .rd_req_slot    (bank_rd_req_slot[3]),
    .rd_req_ready   (bank_rd_req_ready[3]),
    .rd_data_valid  (bank_rd_data_valid[3]),
    .rd_data        (bank_rd_data[3]),
    .ring_in_valid  (chain_valid[5]),
    .ring_in_data   (chain_data[5]),
    .ring_in_ready  (chain_ready[5]),
    .ring_out_valid (chain_valid[6]),
    .ring_out_data  (chain_data[6]),
    .ring_out_ready (chain_ready[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18])
  );

  hiu_bank u_bank4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_bank[4]),
    .ring_reset     (ring_reset_bank[4]),
    .node_id        (3'd4),
    .wr_valid       (bank_wr_valid[4]),
    .wr_data        (bank_wr_data[4]),
    .wr_credit      (bank_wr_credit[4]),
    .cnt_valid      (bank_cnt_valid[4]),
    .cnt_region     (bank_cnt_region[4]),
    .cnt_share      (bank_cnt_share[4]),
    .clr_valid      (bank_clr_valid[4]),
    .clr_region     (bank_clr_region[4]),
    .done           (bank_done[4]),
    .map_ready      (bank_map_ready[4]),
    .rd_req_valid   (bank_rd_req_valid[4]),
    .rd_req_slot    (bank_rd_req_slot[4]),
    .rd_req_ready   (bank_rd_req_ready[4]),
    .rd_data_valid  (bank_rd_data_valid[4]),
    .rd_data        (bank_rd_data[4]),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_data   (chain_data[1]),
    .ring_in_ready  (chain_ready[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_data  (chain_data[2]),
    .ring_out_ready (chain_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:24]),
    .scan_out       (scan_out[29:24])
  );

  hiu_bank u_bank5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_bank[5]),
    .ring_reset     (ring_reset_bank[5]),
    .node_id        (3'd5),
    .wr_valid       (bank_wr_valid[5]),
    .wr_data        (bank_wr_data[5]),
    .wr_credit      (bank_wr_credit[5]),
    .cnt_valid      (bank_cnt_valid[5]),
    .cnt_region     (bank_cnt_region[5]),
    .cnt_share      (bank_cnt_share[5]),
    .clr_valid      (bank_clr_valid[5]),
    .clr_region     (bank_clr_region[5]),
    .done           (bank_done[5]),
    .map_ready      (bank_map_ready[5]),
    .rd_req_valid   (bank_rd_req_valid[5]),
    .rd_req_slot    (bank_rd_req_slot[5]),
    .rd_req_ready   (bank_rd_req_ready[5]),
    .rd_data_valid  (bank_rd_data_valid[5]),
    .rd_data        (bank_rd_data[5]),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_data   (chain_data[2]),
    .ring_in_ready  (chain_ready[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_data  (chain_data[3]),
    .ring_out_ready (chain_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:30]),
    .scan_out       (scan_out[35:30])
  );

  hiu_bank u_bank6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_bank[6]),
    .ring_reset     (ring_reset_bank[6]),
    .node_id        (3'd6),
    .wr_valid       (bank_wr_valid[6]),
    .wr_data        (bank_wr_data[6]),
    .wr_credit      (bank_wr_credit[6]),
    .cnt_valid      (bank_cnt_valid[6]),
    .cnt_region     (bank_cnt_region[6]),
    .cnt_share      (bank_cnt_share[6]),
    .clr_valid      (bank_clr_valid[6]),
    .clr_region     (bank_clr_region[6]),
    .done           (bank_done[6]),
    .map_ready      (bank_map_ready[6]),
    .rd_req_valid   (bank_rd_req_valid[6]),
    .rd_req_slot    (bank_rd_req_slot[6]),
    .rd_req_ready   (bank_rd_req_ready[6]),
    .rd_data_valid  (bank_rd_data_valid[6]),
    .rd_data        (bank_rd_data[6]),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_data   (chain_data[3]),
    .ring_in_ready  (chain_ready[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_data  (chain_data[4]),
    .ring_out_ready (chain_ready[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[41:36]),
    .scan_out       (scan_out[41:36])
  );

  hiu_bank u_bank7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_bank[7]),
    .ring_reset     (ring_reset_bank[7]),
    .node_id        (3'd7),
    .wr_valid       (bank_wr_valid[7]),
    .wr_data        (bank_wr_data[7]),
    .wr_credit      (bank_wr_credit[7]),
    .cnt_valid      (bank_cnt_valid[7]),
    .cnt_region     (bank_cnt_region[7]),
    .cnt_share      (bank_cnt_share[7]),
    .clr_valid      (bank_clr_valid[7]),
    .clr_region     (bank_clr_region[7]),
    .done           (bank_done[7]),
    .map_ready      (bank_map_ready[7]),
    .rd_req_valid   (bank_rd_req_valid[7]),
    .rd_req_slot    (bank_rd_req_slot[7]),
    .rd_req_ready   (bank_rd_req_ready[7]),
    .rd_data_valid  (bank_rd_data_valid[7]),
    .rd_data        (bank_rd_data[7]),
    .ring_in_valid  (chain_valid[4]),
    .ring_in_data   (chain_data[4]),
    .ring_in_ready  (chain_ready[4]),
    .ring_out_valid (chain_valid[5]),
    .ring_out_data  (chain_data[5]),
    .ring_out_ready (chain_ready[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:42]),
    .scan_out       (scan_out[47:42])
  );

  // Chains of the top's own logic are stitched after placement
  assign scan_out[SCAN_W-1:48] = '0;

endmodule
