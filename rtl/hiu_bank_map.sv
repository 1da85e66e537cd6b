// Region map stage of a bank. The record at the head of the ingress queue is
// looked up in every map entry at once, the matching entry gives a one-hot
// region, its slot base and the room left below its slot limit, and the
// coordinates are moved into this node's frame by the box lengths. The result
// is captured in the map register, which loads only while the synchronized
// map_valid is high, so the ring-clock map entries are read as a qualified
// crossing.
module hiu_bank_map #(
  parameter int REGIONS = 76,
  localparam int RB = $clog2(REGIONS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    lookup_enable,

  // Ring registers
  input  logic [REGIONS-1:0][29:0] map_entries,
  input  logic [31:0]             length_x,
  input  logic [31:0]             length_y,
  input  logic [31:0]             length_z,

  // Ingress queue head
  input  logic                    head_valid,
  input  logic [135:0]            head_record,
  output logic                    pop,

  // Map register
  input  logic                    stall,
  output logic                    arrival_valid,
  output logic                    arrival_hit,
  output logic [REGIONS-1:0]      arrival_select,
  output logic [RB-1:0]           arrival_region,
  output logic [10:0]             arrival_capacity,
  output logic [9:0]              arrival_base,
  output logic [127:0]            arrival_payload
);

  // Key match
  logic [7:0]         key;
  logic [REGIONS-1:0] match;
  logic               hit;

  assign key = head_record[135:128];

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      match[r] = map_entries[r][29] && map_entries[r][28:21] == key;
    end
  end

  assign hit = |match;

  // Matching entry
  logic [RB-1:0] region;
  logic [10:0]   limit;
  logic [9:0]    base;

  always_comb begin
    region = '0;
    limit = '0;
    base = '0;
    for (int r = 0; r < REGIONS; r++) begin
      region |= RB'(r) & {RB{match[r]}};
      limit |= map_entries[r][20:10] & {11{match[r]}};
      base |= map_entries[r][9:0] & {10{match[r]}};
    end
  end

  // Room below the limit
  logic [10:0] limit_clamped;
  logic [10:0] capacity;

  // A limit written above 1024 is held to 1024, so no slot can wrap past the top word
  assign limit_clamped = limit[10] ? 11'd1024 : limit;
  assign capacity = limit_clamped > {1'b0, base} ? limit_clamped - {1'b0, base} : 11'd0;

  // Coordinate shift
  logic [4:0]   source;
  logic [1:0]   code_x;
  logic [1:0]   code_y;
  logic [1:0]   code_z;
  logic [127:0] payload;

  assign source = head_record[135:131];
  assign code_x = 2'(source / 5'd9);
  assign code_y = 2'((source % 5'd9) / 5'd3);
  assign code_z = 2'(source % 5'd3);

  // Code 2 adds the box length and code 0 subtracts it
  function automatic logic [31:0] shift(input logic [31:0] coordinate, input logic [1:0] code, input logic [31:0] length);
    logic [31:0] offset;
    offset = code == 2'd2 ? length : code == 2'd0 ? -length : 32'd0;
    return coordinate + offset;
  endfunction

  assign payload[127:96] = shift(head_record[127:96], code_x, length_x);
  assign payload[95:64] = shift(head_record[95:64], code_y, length_y);
  assign payload[63:32] = shift(head_record[63:32], code_z, length_z);
  assign payload[31:0] = head_record[31:0];

  // Map register
  logic load;
  logic map_clock;

  assign load = lookup_enable && head_valid && !stall;
  assign pop = load;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= load || stall;
    end
  end

  hiu_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (map_clock)
  );

  always_ff @(posedge map_clock) begin
    arrival_hit <= hit;
    arrival_select <= match;
    arrival_region <= region;
    arrival_capacity <= capacity;
    arrival_base <= base;
    arrival_payload <= payload;
  end

endmodule
