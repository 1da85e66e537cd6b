// Bank partition of the halo import unit. Records from the crossbar pass the
// ingress queue, the region map and the counter stage, one per cycle, and wait
// in a write buffer for their SRAM. The counter stage drives the done flags, and
// the read port shares the SRAMs with the write buffers. The bank is placed
// eight times from one layout, so its ring node number comes in on node_id.
module hiu_bank #(
  parameter int REGIONS = 76,
  localparam int RB = $clog2(REGIONS),
  localparam int RING_W = 46,
  localparam int BANK_CHAINS = 6
) (
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_reset,
  input  logic                   ring_reset,
  input  logic [2:0]             node_id,

  // Records, counts and clears
  input  logic                   wr_valid,
  input  logic [135:0]           wr_data,
  output logic                   wr_credit,
  input  logic                   cnt_valid,
  input  logic [RB-1:0]          cnt_region,
  input  logic [10:0]            cnt_share,
  input  logic                   clr_valid,
  input  logic [RB-1:0]          clr_region,
  output logic [REGIONS-1:0]     done,
  output logic                   map_ready,

  // Read port
  input  logic                   rd_req_valid,
  input  logic [9:0]             rd_req_slot,
  output logic                   rd_req_ready,
  output logic                   rd_data_valid,
  output logic [127:0]           rd_data,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_in_ready,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,
  input  logic                   ring_out_ready,

  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Ring node
  logic [RING_W-1:0]       node_mask;
  logic [RING_W-1:0]       hop_out_data;
  logic                    reg_write;
  logic [7:0]              reg_address;
  logic [31:0]             reg_write_data;
  logic [31:0]             reg_read_data;

  // The hop answers node 0, so we XOR node_id into the node field on the way
  // in and out. That moves this bank's messages to 0 and restores every field.
  assign node_mask = RING_W'({node_id}) << 40;
  assign ring_out_data = hop_out_data ^ node_mask;

  hiu_ring_node #(
    .NODE   (0),
    .RING_W (RING_W)
  ) u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data ^ node_mask),
    .in_ready       (ring_in_ready),
    .out_valid      (ring_out_valid),
    .out_data       (hop_out_data),
    .out_ready      (ring_out_ready),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // Ring registers
  logic [REGIONS-1:0][29:0] map_entries;
  logic [31:0]              length_x;
  logic [31:0]              length_y;
  logic [31:0]              length_z;
  logic                     map_valid;
  logic                     lookups_active;
  logic [2:0]               errors;
  logic [2:0]               ring_errors;
  logic                     ring_error_clear;

  hiu_bank_registers #(
    .REGIONS (REGIONS)
  ) u_registers (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .map_entries    (map_entries),
    .length_x       (length_x),
    .length_y       (length_y),
    .length_z       (length_z),
    .map_valid      (map_valid),
    .lookups_active (lookups_active),
    .errors         (ring_errors),
    .error_clear    (ring_error_clear)
  );

  // Crossings
  logic core_map_valid;
  logic core_error_clear;
  logic error_clear_seen;
  logic error_clear;

  hiu_sync u_sync_map_valid (
    .clk      (core_clk),
    .data_in  (map_valid),
    .data_out (core_map_valid)
  );

  hiu_sync u_sync_lookups (
    .clk      (ring_clk),
    .data_in  (core_map_valid),
    .data_out (lookups_active)
  );

  hiu_sync #(
    .WIDTH (3)
  ) u_sync_errors (
    .clk      (ring_clk),
    .data_in  (errors),
    .data_out (ring_errors)
  );

  hiu_sync u_sync_error_clear (
    .clk      (core_clk),
    .data_in  (ring_error_clear),
    .data_out (core_error_clear)
  );

  // Rising edge of the clear pulse; reset high so a pulse cut by reset is not taken
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error_clear_seen <= 1'b1;
    end else begin
      error_clear_seen <= core_error_clear;
    end
  end

  assign error_clear = core_error_clear && !error_clear_seen;
  assign map_ready = core_map_valid;

  // Ingress queue
  logic         head_valid;
  logic [135:0] head_record;
  logic         pop;

  hiu_bank_ingress u_ingress (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_credit   (wr_credit),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_record (head_record)
  );

  // Region map
  logic               stall;
  logic               arrival_valid;
  logic               arrival_hit;
  logic [REGIONS-1:0] arrival_select;
  logic [RB-1:0]      arrival_region;
  logic [10:0]        arrival_capacity;
  logic [9:0]         arrival_base;
  logic [127:0]       arrival_payload;

  hiu_bank_map #(
    .REGIONS (REGIONS)
  ) u_map (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lookup_enable    (core_map_valid),
    .map_entries      (map_entries),
    .length_x         (length_x),
    .length_y         (length_y),
    .length_z         (length_z),
    .head_valid       (head_valid),
    .head_record      (head_record),
    .pop              (pop),
    .stall            (stall),
    .arrival_valid    (arrival_valid),
    .arrival_hit      (arrival_hit),
    .arrival_select   (arrival_select),
    .arrival_region   (arrival_region),
    .arrival_capacity (arrival_capacity),
    .arrival_base     (arrival_base),
    .arrival_payload  (arrival_payload)
  );

  // Counter stage
  logic [3:0] buffer_blocked;
  logic       write_request;
  logic       write_valid;
  logic [9:0] write_slot;

  hiu_bank_counter #(
    .REGIONS (REGIONS)
  ) u_counter (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .cnt_valid        (cnt_valid),
    .cnt_region       (cnt_region),
    .cnt_share        (cnt_share),
    .clr_valid        (clr_valid),
    .clr_region       (clr_region),
    .arrival_valid    (arrival_valid),
    .arrival_hit      (arrival_hit),
    .arrival_select   (arrival_select),
    .arrival_region   (arrival_region),
    .arrival_capacity (arrival_capacity),
    .arrival_base     (arrival_base),
    .buffer_blocked   (buffer_blocked),
    .stall            (stall),
    .write_request    (write_request),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .done             (done),
    .error_clear      (error_clear),
    .errors           (errors)
  );

  // Write buffers and SRAMs
  logic [3:0]        read_select;
  logic [7:0]        read_word;
  logic [3:0]        force_now;
  logic [3:0]        force_next;
  logic [3:0]        buffer_full;
  logic [3:0][7:0]   buffer_word;
  logic [3:0][127:0] buffer_data;
  logic [3:0][127:0] sram_data;

  hiu_bank_write u_write (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_request (write_request),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_data    (arrival_payload),
    .blocked       (buffer_blocked),
    .read_select   (read_select),
    .read_word     (read_word),
    .force_now     (force_now),
    .force_next    (force_next),
    .buffer_full   (buffer_full),
    .buffer_word   (buffer_word),
    .buffer_data   (buffer_data),
    .sram_data     (sram_data)
  );

  // Read port
  hiu_bank_read u_read (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .rd_req_valid  (rd_req_valid),
    .rd_req_slot   (rd_req_slot),
    .rd_req_ready  (rd_req_ready),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .read_select   (read_select),
    .read_word     (read_word),
    .force_now     (force_now),
    .force_next    (force_next),
    .buffer_full   (buffer_full),
    .buffer_word   (buffer_word),
    .buffer_data   (buffer_data),
    .sram_data     (sram_data)
  );

endmodule
