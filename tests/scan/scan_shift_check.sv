// Shifts a flush and a pseudo-random pattern through every listed scan chain
module scan_shift_check #(
  parameter int PORTS = 6
) (
  input  logic             clock,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  int unsigned length [PORTS];
  bit          inversion [PORTS];
  string       clock_name [PORTS];
  bit          listed [PORTS];
  bit          stream [PORTS][$];
  int unsigned mismatches [PORTS];
  int unsigned compared [PORTS];

  // Expected chains, one line per port: "port length inversion clock"
  task automatic read_expectation(input string path);
    int    file;
    int    fields;
    int    port;
    int    chain_length;
    int    chain_inversion;
    string name;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the expected chains %s", path);
    end
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "%d %d %d %s", port, chain_length, chain_inversion, name);
      if (fields != 4 || port < 0 || port >= PORTS || chain_length < 1) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      length[port] = chain_length;
      inversion[port] = chain_inversion[0];
      clock_name[port] = name;
      listed[port] = 1'b1;
    end
    $fclose(file);
  endtask

  // Patterns
  // Each chain is first filled with the flush pattern 0011, then fed from a
  // 32-bit xorshift generator of its own.
  function automatic void make_streams(input int unsigned total, input int unsigned seed);
    int unsigned state;

    for (int port = 0; port < PORTS; port++) begin
      state = seed * 1009 + port + 1;
      for (int unsigned k = 0; k < total; k++) begin
        if (k < length[port]) begin
          stream[port].push_back(k[1]);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[port].push_back(state[31]);
        end
      end
    end
  endfunction

  // Shift
  // Edge k takes in bit k, so after it a chain of length L shows bit k-L+1 on
  // scan_out, inverted or not. Outputs are sampled at the falling edge.
  task automatic shift(input int unsigned total);
    logic expected;

    scan_in = '0;
    @(posedge clock);
    for (int unsigned k = 0; k <= total; k++) begin
      @(negedge clock);
      if (k > 0) begin
        for (int port = 0; port < PORTS; port++) begin
          if (listed[port] && k >= length[port]) begin
            expected = stream[port][k - length[port]] ^ inversion[port];
            compared[port]++;
            if (scan_out[port] !== expected) begin
              if (mismatches[port] < 3) begin
                $display("port %0d: shift %0d gave %b, expected %b", port, k, scan_out[port], expected);
              end
              mismatches[port]++;
            end
          end
        end
      end
      if (k < total) begin
        for (int port = 0; port < PORTS; port++) begin
          scan_in[port] = stream[port][k];
        end
      end
    end
  endtask

  int unsigned failures;
  int unsigned seed;
  int unsigned longest;
  int unsigned total;
  int unsigned chains;
  string       path;
  logic        finished;

  initial begin
    scan_in = '0;
    finished = 1'b0;
    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "no +expect=FILE with the expected chains");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_expectation(path);

    longest = 0;
    chains = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (listed[port]) begin
        chains++;
        if (length[port] > longest) begin
          longest = length[port];
        end
      end
    end
    if (chains == 0) begin
      $fatal(1, "%s lists no chain", path);
    end

    // Every chain sees its flush pattern and then at least 256 random bits.
    total = 2 * longest + 256;
    make_streams(total, seed);
    shift(total);

    failures = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!listed[port]) begin
        $display("port %0d: not checked, no chain listed", port);
        continue;
      end
      $display("port %0d: %0d flip-flops on %s, %s, %0d bits compared, %0d mismatches",
               port, length[port], clock_name[port],
               inversion[port] ? "inverted" : "not inverted", compared[port], mismatches[port]);
      if (mismatches[port] != 0 || compared[port] < length[port] + 256) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift as their record predicts", failures, chains);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts", chains, total);
    end
    finished = 1'b1;
    $finish;
  end

endmodule
