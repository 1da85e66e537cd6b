// Sizes, record and ring message formats shared by the testbench and the reference model
package hiu_tb_pkg;

  localparam int REGIONS = 76;
  localparam int RB = $clog2(REGIONS);
  localparam int RING_W = 46;
  localparam int SCAN_W = 60;
  localparam int BANKS = 8;
  localparam int PORTS = 6;
  localparam int SLOTS = 1024;
  localparam int TOP_NODE = 8;

  // Slots of one region in the bench's standard layout, and the count that fills them
  localparam int REGION_SLOTS = SLOTS / REGIONS;
  localparam int FULL_N = 8 * REGION_SLOTS;

  typedef logic [143:0] record_t;
  typedef logic [127:0] payload_t;
  typedef logic [RING_W-1:0] ring_msg_t;

  // Ring register addresses
  localparam int ADDR_LX = 'h80;
  localparam int ADDR_LY = 'h81;
  localparam int ADDR_LZ = 'h82;
  localparam int ADDR_MAP_VALID = 'h90;
  localparam int ADDR_STATUS = 'h91;
  localparam int ADDR_ERRORS = 'h92;

  // Error bits as read from 0x92
  localparam int ERR_KEY_MISS = 0;
  localparam int ERR_OVER_COUNT = 1;
  localparam int ERR_SLOT_LIMIT = 2;
  localparam int ERR_COUNT_KEY_MISS = 0;
  localparam int ERR_COUNT_DUPLICATE = 1;
  localparam int ERR_FREE_UNEXPECTED = 2;

  // Queues kept in arrays sit in this class: Verilator 5.046 applies a queue method on an element
  // of an array of queues to a copy when the call is inside a function or task
  class fifo #(type T = int);
    T items[$];

    function void push(T value);
      items.push_back(value);
    endfunction

    function void push_front(T value);
      items.push_front(value);
    endfunction

    function void insert(int index, T value);
      items.insert(index, value);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T front();
      return items[0];
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  function automatic int source_code(int dx, int dy, int dz);
    return (dx + 1) * 9 + (dy + 1) * 3 + (dz + 1);
  endfunction

  function automatic int source_dx(int source);
    return source / 9 - 1;
  endfunction

  function automatic int source_dy(int source);
    return (source / 3) % 3 - 1;
  endfunction

  function automatic int source_dz(int source);
    return source % 3 - 1;
  endfunction

  function automatic int key_of(int source, int subbox);
    return source * 8 + subbox;
  endfunction

  function automatic int share_of(int n, int bank);
    return n / 8 + ((bank < n % 8) ? 1 : 0);
  endfunction

  function automatic payload_t make_payload(logic [31:0] x, logic [31:0] y, logic [31:0] z, int atom, int kind);
    return {x, y, z, atom[23:0], kind[7:0]};
  endfunction

  function automatic record_t position_record(int source, int subbox, int seq, payload_t payload);
    record_t rec;
    rec = '0;
    rec[143] = 1'b0;
    rec[142:138] = source[4:0];
    rec[137:135] = subbox[2:0];
    rec[134:128] = seq[6:0];
    rec[127:0] = payload;
    return rec;
  endfunction

  function automatic record_t count_record(int source, int subbox, int n);
    record_t rec;
    rec = '0;
    rec[143] = 1'b1;
    rec[142:138] = source[4:0];
    rec[137:135] = subbox[2:0];
    rec[12:0] = n[12:0];
    return rec;
  endfunction

  function automatic int record_key(record_t rec);
    return int'(rec[142:135]);
  endfunction

  function automatic int record_bank(record_t rec);
    return int'(rec[130:128]);
  endfunction

  function automatic bit record_is_count(record_t rec);
    return rec[143];
  endfunction

  // Map entry: bit 31 valid, 28:21 key, 20:10 slot limit, 9:0 slot base
  function automatic logic [31:0] map_entry(bit valid, int key, int base, int limit);
    logic [31:0] entry;
    entry = '0;
    entry[31] = valid;
    entry[28:21] = key[7:0];
    entry[20:10] = limit[10:0];
    entry[9:0] = base[9:0];
    return entry;
  endfunction

  function automatic logic [31:0] key_entry(bit valid, int key);
    logic [31:0] entry;
    entry = '0;
    entry[31] = valid;
    entry[28:21] = key[7:0];
    return entry;
  endfunction

  function automatic ring_msg_t ring_message(bit write, int node, int address, logic [31:0] data);
    return {write, 1'b0, node[3:0], address[7:0], data};
  endfunction

endpackage
