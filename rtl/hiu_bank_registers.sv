// Ring registers of a bank, on ring_clk: the region map, the box lengths,
// map_valid, the lookup status and the sticky errors
module hiu_bank_registers #(
  parameter int REGIONS = 76
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     reg_write,
  input  logic [7:0]               reg_address,
  input  logic [31:0]              reg_write_data,
  output logic [31:0]              reg_read_data,
  output logic [REGIONS-1:0][29:0] map_entries,
  output logic [31:0]              length_x,
  output logic [31:0]              length_y,
  output logic [31:0]              length_z,
  output logic                     map_valid,
  input  logic                     lookups_active,
  input  logic [2:0]               errors,
  output logic                     error_clear
);

  // Addresses
  localparam logic [7:0] LENGTH_X = 8'h80;
  localparam logic [7:0] LENGTH_Y = 8'h81;
  localparam logic [7:0] LENGTH_Z = 8'h82;
  localparam logic [7:0] MAP_VALID = 8'h90;
  localparam logic [7:0] STATUS = 8'h91;
  localparam logic [7:0] ERRORS = 8'h92;

  // Map entries: {valid, key, slot limit, slot base}
  for (genvar r = 0; r < REGIONS; r++) begin : g_entry
    logic        entry_clock;
    logic [29:0] entry;

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (reg_write && reg_address == 8'(r)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {reg_write_data[31], reg_write_data[28:0]};
    end

    assign map_entries[r] = entry;
  end

  // Box lengths
  logic [2:0][31:0] lengths;

  for (genvar i = 0; i < 3; i++) begin : g_length
    logic        length_clock;
    logic [31:0] length;

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (reg_write && reg_address == LENGTH_X + 8'(i)),
      .scan_en   (scan_en),
      .gated_clk (length_clock)
    );

    always_ff @(posedge length_clock) begin
      length <= reg_write_data;
    end

    assign lengths[i] = length;
  end

  assign length_x = lengths[0];
  assign length_y = lengths[1];
  assign length_z = lengths[2];

  // map_valid and the error clear. The clear leaves as a pulse of one ring
  // cycle rather than a toggle, so a ring reset can never look like a clear;
  // a ring cycle is long enough for the core synchronizer to catch it.
  always_ff @(posedge clk) begin
    if (reset) begin
      map_valid <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      if (reg_write && reg_address == MAP_VALID) begin
        map_valid <= reg_write_data[0];
      end
      error_clear <= reg_write && reg_address == ERRORS;
    end
  end

  // Read data
  always_comb begin
    reg_read_data = '0;
    if (reg_address < 8'(REGIONS)) begin
      reg_read_data[31] = map_entries[reg_address[6:0]][29];
      reg_read_data[28:0] = map_entries[reg_address[6:0]][28:0];
    end else begin
      case (reg_address)
        LENGTH_X: reg_read_data = length_x;
        LENGTH_Y: reg_read_data = length_y;
        LENGTH_Z: reg_read_data = length_z;
        MAP_VALID: reg_read_data[0] = map_valid;
        STATUS: reg_read_data[0] = lookups_active;
        ERRORS: reg_read_data[2:0] = errors;
        default: reg_read_data = '0;
      endcase
    end
  end

endmodule
