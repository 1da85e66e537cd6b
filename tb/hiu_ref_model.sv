// Reference model of hiu_top at the transfer level, for the testbench
package hiu_ref_model;

  import hiu_tb_pkg::*;

  typedef enum int {
    OUTCOME_STORED,
    OUTCOME_KEY_MISS,
    OUTCOME_SLOT_LIMIT,
    OUTCOME_OVER_COUNT
  } outcome_t;

  class reference_model;

    // Ring registers
    logic [31:0] bank_map[BANKS][REGIONS];
    logic [31:0] box_length[BANKS][3];
    logic [31:0] key_table[REGIONS];
    bit map_valid[BANKS + 1];

    // Counter stage of every bank
    int arrivals[BANKS][REGIONS];
    int expected[BANKS][REGIONS];
    bit expected_valid[BANKS][REGIONS];

    // Slots base to base + size - 1 of a region hold these payloads, in an order we do not know
    fifo #(payload_t) contents[BANKS][REGIONS];

    // Slots whose exact data has been read back once and not overwritten since
    payload_t slot_value[BANKS][SLOTS];
    bit slot_known[BANKS][SLOTS];

    // Count and release units
    int stored_n[REGIONS];
    bit count_seen[REGIONS];
    bit released[REGIONS];

    bit [2:0] bank_errors[BANKS];
    bit [2:0] top_errors;

    int records_stored;
    int records_dropped;

    function new();
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < REGIONS; r++) begin
          bank_map[b][r] = '0;
          contents[b][r] = new();
        end
        for (int axis = 0; axis < 3; axis++)
          box_length[b][axis] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          slot_value[b][s] = '0;
          slot_known[b][s] = 1'b0;
        end
        bank_errors[b] = '0;
      end
      for (int r = 0; r < REGIONS; r++)
        key_table[r] = '0;
      for (int n = 0; n <= BANKS; n++)
        map_valid[n] = 1'b0;
      top_errors = '0;
      records_stored = 0;
      records_dropped = 0;
      core_reset();
    endfunction

    // Resets
    function void core_reset();
      for (int r = 0; r < REGIONS; r++) begin
        for (int b = 0; b < BANKS; b++) begin
          arrivals[b][r] = 0;
          expected[b][r] = 0;
          expected_valid[b][r] = 1'b0;
        end
        stored_n[r] = 0;
        count_seen[r] = 1'b0;
        released[r] = 1'b0;
      end
      for (int b = 0; b < BANKS; b++)
        bank_errors[b] = '0;
      top_errors = '0;
    endfunction

    function void ring_reset();
      for (int n = 0; n <= BANKS; n++)
        map_valid[n] = 1'b0;
    endfunction

    // Map fields
    function int region_base(int bank, int region);
      return int'(bank_map[bank][region][9:0]);
    endfunction

    // A limit above 1024 acts as 1024
    function int region_limit(int bank, int region);
      int limit;
      limit = int'(bank_map[bank][region][20:10]);
      return (limit > SLOTS) ? SLOTS : limit;
    endfunction

    function int bank_lookup(int bank, int key);
      int found;
      found = -1;
      for (int r = 0; r < REGIONS; r++)
        if (bank_map[bank][r][31] && int'(bank_map[bank][r][28:21]) == key) begin
          if (found >= 0)
            $display("MODEL: bank %0d holds key %0d twice, outcome undefined", bank, key);
          found = r;
        end
      return found;
    endfunction

    function int top_lookup(int key);
      int found;
      found = -1;
      for (int r = 0; r < REGIONS; r++)
        if (key_table[r][31] && int'(key_table[r][28:21]) == key) begin
          if (found >= 0)
            $display("MODEL: key table holds key %0d twice, outcome undefined", key);
          found = r;
        end
      return found;
    endfunction

    // Coordinates move into this node's frame, modulo 2^32
    function payload_t shifted(int bank, record_t rec);
      payload_t payload;
      int source;
      int delta[3];
      payload = rec[127:0];
      source = int'(rec[142:138]);
      delta[0] = source_dx(source);
      delta[1] = source_dy(source);
      delta[2] = source_dz(source);
      for (int axis = 0; axis < 3; axis++) begin
        logic [31:0] coordinate;
        coordinate = payload[127 - 32 * axis -: 32];
        if (delta[axis] > 0)
          coordinate = coordinate + box_length[bank][axis];
        else if (delta[axis] < 0)
          coordinate = coordinate - box_length[bank][axis];
        payload[127 - 32 * axis -: 32] = coordinate;
      end
      return payload;
    endfunction

    // A position record reaching its bank's counter stage
    function outcome_t position(record_t rec);
      int bank;
      int region;
      int base;
      int slot;
      bank = record_bank(rec);
      region = bank_lookup(bank, record_key(rec));
      if (region < 0) begin
        bank_errors[bank][ERR_KEY_MISS] = 1'b1;
        records_dropped++;
        return OUTCOME_KEY_MISS;
      end
      base = region_base(bank, region);
      if (base + arrivals[bank][region] >= region_limit(bank, region)) begin
        bank_errors[bank][ERR_SLOT_LIMIT] = 1'b1;
        records_dropped++;
        return OUTCOME_SLOT_LIMIT;
      end
      if (expected_valid[bank][region] && arrivals[bank][region] >= expected[bank][region]) begin
        bank_errors[bank][ERR_OVER_COUNT] = 1'b1;
        records_dropped++;
        return OUTCOME_OVER_COUNT;
      end

      slot = base + arrivals[bank][region];
      if (arrivals[bank][region] == 0)
        contents[bank][region].clear();
      contents[bank][region].push(shifted(bank, rec));
      slot_known[bank][slot] = 1'b0;
      arrivals[bank][region]++;
      records_stored++;
      return OUTCOME_STORED;
    endfunction

    // A count record at the count unit; clearing says the top has not yet seen the region's done flags low
    function bit count(record_t rec, bit clearing = 1'b0);
      int region;
      int n;
      region = top_lookup(record_key(rec));
      n = int'(rec[12:0]);
      if (region < 0) begin
        top_errors[ERR_COUNT_KEY_MISS] = 1'b1;
        return 1'b0;
      end
      if (count_seen[region] || released[region] || clearing) begin
        top_errors[ERR_COUNT_DUPLICATE] = 1'b1;
        return 1'b0;
      end

      count_seen[region] = 1'b1;
      stored_n[region] = n;
      for (int b = 0; b < BANKS; b++) begin
        int share;
        share = share_of(n, b);
        if (arrivals[b][region] > share)
          bank_errors[b][ERR_OVER_COUNT] = 1'b1;
        expected[b][region] = share;
        expected_valid[b][region] = 1'b1;
      end
      return 1'b1;
    endfunction

    // A free from the scheduler
    function bit free(int region);
      if (!released[region]) begin
        top_errors[ERR_FREE_UNEXPECTED] = 1'b1;
        return 1'b0;
      end
      released[region] = 1'b0;
      count_seen[region] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        arrivals[b][region] = 0;
        expected[b][region] = 0;
        expected_valid[b][region] = 1'b0;
      end
      return 1'b1;
    endfunction

    function bit done(int bank, int region);
      return expected_valid[bank][region] && arrivals[bank][region] == expected[bank][region];
    endfunction

    function bit complete(int region);
      if (released[region] || !count_seen[region])
        return 1'b0;
      for (int b = 0; b < BANKS; b++)
        if (!done(b, region))
          return 1'b0;
      return 1'b1;
    endfunction

    function int pending_release_count();
      int pending;
      pending = 0;
      for (int r = 0; r < REGIONS; r++)
        if (complete(r))
          pending++;
      return pending;
    endfunction

    // A release taken by the scheduler; returns an empty string when the model agrees
    function string release_taken(int region, int n);
      if (region >= REGIONS)
        return $sformatf("release of region %0d, which does not exist", region);
      if (released[region])
        return $sformatf("region %0d released twice", region);
      if (!complete(region))
        return $sformatf("region %0d released before it is complete", region);
      if (n != stored_n[region])
        return $sformatf("region %0d released with count %0d, expected %0d", region, n, stored_n[region]);
      released[region] = 1'b1;
      return "";
    endfunction

    // Reads
    function string check_read(int bank, int slot, payload_t data);
      if (slot_known[bank][slot]) begin
        if (data !== slot_value[bank][slot])
          return $sformatf("bank %0d slot %0d read %h, expected %h", bank, slot, data, slot_value[bank][slot]);
        return "";
      end
      for (int r = 0; r < REGIONS; r++) begin
        int base;
        base = region_base(bank, r);
        if (bank_map[bank][r][31] && slot >= base && slot < base + contents[bank][r].size()) begin
          for (int i = 0; i < contents[bank][r].size(); i++)
            if (contents[bank][r].at(i) === data) begin
              slot_known[bank][slot] = 1'b1;
              slot_value[bank][slot] = data;
              return "";
            end
          return $sformatf("bank %0d slot %0d read %h, not a record of region %0d", bank, slot, data, r);
        end
      end
      return $sformatf("bank %0d slot %0d read with no known contents", bank, slot);
    endfunction

    // Slot order inside a region is free, so a region is compared as a multiset
    // Size is the region's arrival count when it was released, since a free may already have
    // cleared the counters
    function string check_region(int bank, int region, int size, fifo #(payload_t) data);
      payload_t want[$];
      payload_t seen[$];
      if (size > 0)
        for (int i = 0; i < contents[bank][region].size(); i++)
          want.push_back(contents[bank][region].at(i));
      for (int i = 0; i < data.size(); i++)
        seen.push_back(data.at(i));
      if (want.size() != seen.size())
        return $sformatf("bank %0d region %0d read %0d records, expected %0d", bank, region, seen.size(), want.size());
      want.sort();
      seen.sort();
      foreach (want[i])
        if (want[i] !== seen[i])
          return $sformatf("bank %0d region %0d holds %h, which is not one of its records", bank, region, seen[i]);
      return "";
    endfunction

    // Register ring; every node sets done, also for an address it does not have
    function bit register_owned(int node, int address);
      return node >= 0 && node <= TOP_NODE;
    endfunction

    function bit register_exists(int node, int address);
      if (node < BANKS)
        return address < REGIONS || (address >= ADDR_LX && address <= ADDR_LZ)
            || (address >= ADDR_MAP_VALID && address <= ADDR_ERRORS);
      if (node == TOP_NODE)
        return address < REGIONS || (address >= ADDR_MAP_VALID && address <= ADDR_ERRORS);
      return 1'b0;
    endfunction

    function void register_write(int node, int address, logic [31:0] data);
      if (!register_exists(node, address))
        return;
      if (address == ADDR_MAP_VALID) begin
        map_valid[node] = data[0];
      end
      else if (address == ADDR_ERRORS) begin
        if (node == TOP_NODE)
          top_errors = '0;
        else
          bank_errors[node] = '0;
      end
      else if (address == ADDR_STATUS) begin
      end
      else if (node == TOP_NODE) begin
        key_table[address] = data & 32'h9fe0_0000;
      end
      else if (address >= ADDR_LX) begin
        box_length[node][address - ADDR_LX] = data;
      end
      else begin
        bank_map[node][address] = data & 32'h9fff_ffff;
      end
    endfunction

    // Status and error reads depend on synchronizer timing; the bench checks those itself
    function logic [31:0] register_read(int node, int address);
      if (!register_exists(node, address))
        return '0;
      if (address == ADDR_MAP_VALID || address == ADDR_STATUS)
        return {31'b0, map_valid[node]};
      if (address == ADDR_ERRORS)
        return {29'b0, (node == TOP_NODE) ? top_errors : bank_errors[node]};
      if (node == TOP_NODE)
        return key_table[address];
      if (address >= ADDR_LX)
        return box_length[node][address - ADDR_LX];
      return bank_map[node][address];
    endfunction

  endclass

endpackage
