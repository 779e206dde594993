// Kantele-ACL reference model
package acl_model;

  import acl_pkg::*;

  localparam int TABLE_CODES = 6;

  // Table contents
  class acl_tables;
    bit [58:0] prefix [PREFIX_ENTRIES];
    bit [31:0] field_a [256];
    bit [31:0] field_b [256];
    bit [31:0] combine [256];
    bit [63:0] combination [256];
    bit [127:0] action [512];

    function acl_tables copy();
      acl_tables other;
      other = new this;
      return other;
    endfunction

    function void clear_slices();
      foreach (prefix[i]) prefix[i] = '0;
      for (int i = 0; i < 256; i++) begin
        field_a[i] = '0;
        field_b[i] = '0;
        combine[i] = '0;
        combination[i] = '0;
      end
    endfunction

    function void clear_action();
      foreach (action[i]) action[i] = '0;
    endfunction

    // Clear every SRAM and keep the prefix entries, which are flops
    function void clear_memories();
      for (int i = 0; i < 256; i++) begin
        field_a[i] = '0;
        field_b[i] = '0;
        combine[i] = '0;
        combination[i] = '0;
      end
      clear_action();
    endfunction

    function void clear_all();
      clear_slices();
      clear_action();
    endfunction

    static function int entries(int code);
      case (code)
        0: return PREFIX_ENTRIES;
        1, 2, 3, 4: return 256;
        5: return 512;
        default: return 0;
      endcase
    endfunction

    static function bit [127:0] width_mask(int code);
      case (code)
        0: return {69'b0, {59{1'b1}}};
        1, 2, 3: return {96'b0, {32{1'b1}}};
        4: return {64'b0, {64{1'b1}}};
        default: return {128{1'b1}};
      endcase
    endfunction

    function bit [127:0] read_entry(int code, int index);
      case (code)
        0: return 128'(prefix[index]);
        1: return 128'(field_a[index]);
        2: return 128'(field_b[index]);
        3: return 128'(combine[index]);
        4: return 128'(combination[index]);
        default: return action[index];
      endcase
    endfunction

    function void write_entry(int code, int index, bit [127:0] data);
      case (code)
        0: prefix[index] = data[58:0];
        1: field_a[index] = data[31:0];
        2: field_b[index] = data[31:0];
        3: combine[index] = data[31:0];
        4: combination[index] = data[63:0];
        default: action[index] = data;
      endcase
    endfunction

    // Lowest matching valid entry, class 0 on a miss
    function bit [3:0] locator_class(bit [47:0] locator);
      for (int i = 0; i < PREFIX_ENTRIES; i++) begin
        bit [47:0] mask;
        int length;
        if (!prefix[i][58]) continue;
        length = int'(prefix[i][53:48]);
        if (length > 48) length = 48;
        mask = (length == 0) ? 48'b0 : ~(48'hFFFF_FFFF_FFFF >> length);
        if (((locator ^ prefix[i][47:0]) & mask) == 48'b0) return prefix[i][57:54];
      end
      return 4'd0;
    endfunction

    // Result {priority, rule} of one element in context {final, tag}
    function bit [15:0] element_result(bit [127:0] word, bit [2:0] ctx);
      bit [3:0] locator_cls;
      bit [3:0] class_a;
      bit [3:0] class_b;
      bit [3:0] function_cls;
      bit [63:0] results;
      locator_cls = locator_class(word[127:80]);
      class_a = field_a[word[79:72]][4*ctx +: 4];
      class_b = field_b[word[71:64]][4*ctx +: 4];
      function_cls = combine[{class_a, class_b}][4*ctx +: 4];
      results = combination[{locator_cls, function_cls}];
      return results[16*ctx[1:0] +: 16];
    endfunction

  endclass

  // One packet as the block takes it
  class acl_packet;
    int id;
    bit [7:0] length;
    bit [7:0] segments_left;
    bit [127:0] words [$];
    bit truncated;
    bit format;
    bit closed;
    longint first_cycle;
    longint last_cycle;

    // Bench bookkeeping
    int mode;
    int version_min;
    bit latency_counted;

    function bit sl_range();
      if (length == 0) return segments_left != 0;
      return segments_left >= length;
    endfunction

    // Context of word k, the first word being k = 0
    function bit [2:0] context_of(int k);
      int sid;
      bit [1:0] tag;
      if (k == 0) return {length == 0, 2'd0};
      sid = k - 1;
      if (sid > int'(segments_left)) tag = 2'd1;
      else if (sid == int'(segments_left)) tag = 2'd2;
      else tag = 2'd3;
      return {sid == 0, tag};
    endfunction

    // Best priority over the elements, ties to the lower rule
    function bit [15:0] best_result(acl_tables tables);
      bit [15:0] best;
      best = 16'b0;
      foreach (words[k]) begin
        bit [15:0] result;
        result = tables.element_result(words[k], context_of(k));
        if (k == 0) best = result;
        else if (result[15:9] > best[15:9]) best = result;
        else if (result[15:9] == best[15:9] && result[8:0] < best[8:0]) best = result;
      end
      return best;
    endfunction

    function bit [31:0] status(bit bypass, bit rail_fail, bit [15:0] result);
      bit [31:0] value;
      value = '0;
      value[15:0] = bypass ? 16'b0 : result;
      value[23:16] = length;
      value[STATUS_BYPASS] = bypass;
      value[STATUS_TRUNCATED] = truncated;
      value[STATUS_SL_RANGE] = sl_range();
      value[STATUS_FORMAT] = format;
      value[STATUS_RAIL_FAIL] = rail_fail;
      return value;
    endfunction

    // Verdict {status, action} under one table state
    function bit [159:0] verdict(acl_tables tables, bit bypass, bit rail_fail);
      bit [15:0] result;
      result = bypass ? 16'b0 : best_result(tables);
      return {status(bypass, rail_fail, result), tables.action[result[8:0]]};
    endfunction

  endclass

  // Word parser of the ingress
  class acl_ingress;
    acl_packet open;
    acl_packet started [$];
    bit stray;
    bit format_error;
    bit format_discard;
    int packets;
    longint words_taken;
    int idle_cycles;

    function void reset();
      open = null;
      started.delete();
      idle_cycles = 0;
    endfunction

    function void close_open();
      if (open == null) return;
      open.truncated = 1'b1;
      open.closed = 1'b1;
      open = null;
    endfunction

    // Count a cycle with in_tready high and no word
    function void ready_idle();
      if (open != null) idle_cycles++;
    endfunction

    // Close a packet that has seen no word for the gap limit
    // Only cycles with in_tready high count, so a word that the block holds
    // off never closes its packet.
    function void tick(longint cycle);
      if (open != null && idle_cycles >= GAP_LIMIT) close_open();
    endfunction

    function void beat(bit [511:0] data, bit [3:0] keep, bit [3:0] user, longint cycle);
      int firsts;
      int seen;
      firsts = 0;
      seen = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (keep[lane] && user[lane]) firsts++;
      end
      tick(cycle);
      for (int lane = 0; lane < 4; lane++) begin
        bit [127:0] word;
        if (!keep[lane]) continue;
        word = data[128*lane +: 128];
        words_taken++;
        if (user[lane]) seen++;

        // Drop the beat from its second first word on
        if (seen > 1) begin
          format_error = 1'b1;
          format_discard = 1'b1;
          continue;
        end

        if (user[lane]) begin
          acl_packet packet;
          close_open();
          packet = new;
          packet.id = packets++;
          packet.length = word[15:8];
          packet.segments_left = word[7:0];
          packet.words.push_back(word);
          packet.format = (firsts > 1);
          packet.first_cycle = cycle;
          packet.last_cycle = cycle;
          idle_cycles = 0;
          started.push_back(packet);
          if (packet.length == 0) packet.closed = 1'b1;
          else open = packet;
        end else if (open != null) begin
          open.words.push_back(word);
          open.last_cycle = cycle;
          idle_cycles = 0;
          if (open.words.size() == int'(open.length) + 1) begin
            open.closed = 1'b1;
            open = null;
          end
        end else begin
          stray = 1'b1;
        end
      end
    endfunction

  endclass

  // Register side of the model
  class acl_registers;
    bit [31:0] data [4];
    bit enable;
    bit power;
    bit table_failed;

    function void core_reset();
      foreach (data[i]) data[i] = '0;
      enable = 1'b0;
      power = 1'b0;
      table_failed = 1'b0;
    endfunction

    function bit [127:0] staged();
      return {data[3], data[2], data[1], data[0]};
    endfunction

    // Immediate outcome of a TABLE command: 1 when it fails at once
    static function bit command_fails(bit [31:0] command, bit slices_usable);
      int code;
      int index;
      code = int'(command[18:16]);
      index = int'(command[8:0]);
      if (code >= TABLE_CODES) return 1'b1;
      if (index >= acl_tables::entries(code)) return 1'b1;
      if (code != 5 && !slices_usable) return 1'b1;
      return 1'b0;
    endfunction

    // Carry out a TABLE command, return 1 when the tables changed
    function bit table_command(acl_tables tables, bit [31:0] command, bit slices_usable);
      int code;
      int index;
      code = int'(command[18:16]);
      index = int'(command[8:0]);
      table_failed = command_fails(command, slices_usable);
      if (table_failed) return 1'b0;
      if (command[31]) begin
        tables.write_entry(code, index, staged() & acl_tables::width_mask(code));
        return 1'b1;
      end
      {data[3], data[2], data[1], data[0]} = tables.read_entry(code, index);
      return 1'b0;
    endfunction

  endclass

endpackage
