// One hop of the register ring. A message for this node with done still 0 is
// carried out as it is taken into the hop register: a write pulses reg_write,
// a read takes reg_read_data into the data field, and done is set either way.
// Every other message passes unchanged, one at a time, so a hop moves at most
// one message every second cycle.
module hiu_ring_node #(
  parameter int NODE = 0,
  parameter int RING_W = 46
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              in_valid,
  input  logic [RING_W-1:0] in_data,
  output logic              in_ready,
  output logic              out_valid,
  output logic [RING_W-1:0] out_data,
  input  logic              out_ready,
  output logic              reg_write,
  output logic [7:0]        reg_address,
  output logic [31:0]       reg_write_data,
  input  logic [31:0]       reg_read_data
);

  // Message fields
  localparam int WRITE_BIT = 45;
  localparam int DONE_BIT = 44;
  localparam int NODE_LSB = 40;

  logic              hop_full;
  logic [RING_W-1:0] hop_data;
  logic              take;
  logic              addressed;
  logic [RING_W-1:0] carried;

  assign take = in_valid && in_ready;
  assign addressed = in_data[NODE_LSB+:4] == 4'(NODE) && !in_data[DONE_BIT];

  // Register access
  assign reg_address = in_data[39:32];
  assign reg_write_data = in_data[31:0];
  assign reg_write = take && addressed && in_data[WRITE_BIT];

  always_comb begin
    carried = in_data;
    if (addressed) begin
      carried[DONE_BIT] = 1'b1;
      if (!in_data[WRITE_BIT]) begin
        carried[31:0] = reg_read_data;
      end
    end
  end

  // Hop register
  always_ff @(posedge clk) begin
    if (reset) begin
      hop_full <= 1'b0;
      in_ready <= 1'b0;
    end else if (take) begin
      hop_full <= 1'b1;
      in_ready <= 1'b0;
    end else if (hop_full && out_ready) begin
      hop_full <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      in_ready <= !hop_full;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hop_data <= carried;
    end
  end

  assign out_valid = hop_full;
  assign out_data = hop_data;

endmodule
