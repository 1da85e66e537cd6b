// Ring registers of the top (node 8), on ring_clk: the key table, map_valid,
// the lookup status and the sticky errors
module hiu_top_registers #(
  parameter int REGIONS = 76
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    reg_write,
  input  logic [7:0]              reg_address,
  // Only the key-table fields are written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             reg_read_data,
  output logic [REGIONS-1:0][8:0] key_entries,
  output logic                    map_valid,
  input  logic                    lookups_active,
  input  logic [2:0]              errors,
  output logic                    error_clear
);

  // Addresses
  localparam logic [7:0] MAP_VALID = 8'h90;
  localparam logic [7:0] STATUS = 8'h91;
  localparam logic [7:0] ERRORS = 8'h92;

  // Key table: {valid, key}
  for (genvar r = 0; r < REGIONS; r++) begin : g_entry
    logic       entry_clock;
    logic [8:0] entry;

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (reg_write && reg_address == 8'(r)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {reg_write_data[31], reg_write_data[28:21]};
    end

    assign key_entries[r] = entry;
  end

  // map_valid and the error clear pulse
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
  logic [8:0] key_read;

  assign key_read = key_entries[reg_address[$clog2(REGIONS)-1:0]];

  always_comb begin
    reg_read_data = '0;
    if (reg_address < 8'(REGIONS)) begin
      reg_read_data[31] = key_read[8];
      reg_read_data[28:21] = key_read[7:0];
    end else begin
      case (reg_address)
        MAP_VALID: reg_read_data[0] = map_valid;
        STATUS: reg_read_data[0] = lookups_active;
        ERRORS: reg_read_data[2:0] = errors;
        default: reg_read_data = '0;
      endcase
    end
  end

endmodule
