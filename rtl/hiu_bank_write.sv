// Write buffers and SRAMs of a bank. Each SRAM has a one-entry write buffer and
// does one read or one write per cycle. A read has the SRAM unless the buffer
// has already waited two cycles, in which case the write goes first and the
// read module retries the read in the next cycle.
module hiu_bank_write (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Records from the counter stage
  input  logic                 write_request,
  input  logic                 write_valid,
  input  logic [9:0]           write_slot,
  input  logic [127:0]         write_data,
  output logic [3:0]           blocked,

  // Reads granted this cycle
  input  logic [3:0]           read_select,
  input  logic [7:0]           read_word,
  output logic [3:0]           force_now,
  output logic [3:0]           force_next,

  // Buffer contents and SRAM outputs for the read port
  output logic [3:0]           buffer_full,
  output logic [3:0][7:0]      buffer_word,
  output logic [3:0][127:0]    buffer_data,
  output logic [3:0][127:0]    sram_data
);

  for (genvar s = 0; s < 4; s++) begin : g_sram
    logic         selected;
    logic         drain;
    logic         load;
    logic         buffer_clock;
    logic [1:0]   waited;
    logic [7:0]   word;
    logic [127:0] data;

    assign selected = write_slot[1:0] == 2'(s);
    assign drain = buffer_full[s] && !read_select[s];
    assign blocked[s] = buffer_full[s] && read_select[s];
    assign force_now[s] = buffer_full[s] && waited == 2'd2;
    assign force_next[s] = blocked[s] && waited == 2'd1;

    // Buffer state
    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_full[s] <= 1'b0;
        waited <= 2'd0;
      end else if (write_valid && selected) begin
        buffer_full[s] <= 1'b1;
        waited <= 2'd0;
      end else if (blocked[s]) begin
        waited <= waited + 2'd1;
      end else begin
        buffer_full[s] <= 1'b0;
        waited <= 2'd0;
      end
    end

    // Buffer contents. A record that is then dropped may still load an empty
    // buffer, which keeps the compare results off this gate's enable.
    assign load = write_request && selected && !blocked[s];

    hiu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      word <= write_slot[9:2];
      data <= write_data;
    end

    assign buffer_word[s] = word;
    assign buffer_data[s] = data;

    // SRAM
    hiu_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (read_select[s] || buffer_full[s]),
      .write      (drain),
      .address    (read_select[s] ? read_word : word),
      .write_data (data),
      .read_data  (sram_data[s])
    );
  end

endmodule
