// Tile testbench packet records

package noc_tile_tb_pkg;

  import noc_pkg::*;

  // scoreboard sources: mesh inputs 0 to 3, local input, error queue, link-down answers per mesh input
  localparam int SOURCE_LOCAL = 4;
  localparam int SOURCE_ERROR_QUEUE = 5;
  localparam int SOURCE_ANSWER = 6;
  localparam int SOURCE_COUNT = 10;

  localparam logic [63:0] ERROR_TAIL = '1;
  localparam logic [63:0] LOST_MASK = ~(64'hff << 53);

  // One expected packet at one output
  class packet;
    int serial;
    int source;
    int output_port;
    logic vc;
    logic [1:0] flit_type[$];
    logic [63:0] flit_data[$];
    logic [63:0] head_mask;
    bit check_generation;
    bit optional;
    bit may_cut;
    bit seen;
    bit cut;
    bit closed;
    packet partner;
    bit exactly_one;
    int group;
    bit second_region;
    longint created;

    function new();
      head_mask = '1;
    endfunction
  endclass

  // Expected packets of one source, VC and output
  // Queue methods are called through a local handle, because Verilator loses pushes made
  // through an indexed array element inside a class method.
  class packet_queue;
    packet items[$];
  endclass

  // One expected violation record
  class record_entry;
    logic [63:0] data;
    logic [63:0] mask;
    bit optional;
    bit count_lost;
  endclass

  // One flit waiting at a sender
  class flit_item;
    logic vc;
    logic [1:0] flit_type;
    logic [63:0] data;
    packet expected;
    int race_before;
    int race_after;
    logic [6:0] race_addr;
    logic [31:0] race_data;
    bit has_race;
    bit race_epoch;
    bit latency_probe;
    bit uncertain;
    int group;
    bit second_region;
    bit use_vector;
    int vector_outcome;
    int vector_port;
    logic [1:0] vector_forward_type;
    logic [63:0] vector_forward;
    logic [63:0] vector_record;
    logic [63:0] vector_error;
  endclass

  // XY route of a head at tile me
  function automatic int route(logic [2:0] me, logic [2:0] dest);
    if (dest[1:0] > me[1:0]) return PORT_E;
    if (dest[1:0] < me[1:0]) return PORT_W;
    if (dest[2] > me[2]) return PORT_N;
    if (dest[2] < me[2]) return PORT_S;
    return PORT_L;
  endfunction

  function automatic logic [63:0] make_head(logic [2:0] dest, logic [2:0] source, logic [2:0] opcode,
                                            logic [2:0] length, logic [7:0] tag, logic [39:0] address,
                                            logic [3:0] generation);
    return {generation, address, tag, length, opcode, source, dest};
  endfunction

  // spread the packet number over the upper half, so that every data bit toggles
  function automatic logic [63:0] body_data(int serial, int index);
    logic [31:0] mixed;
    mixed = 32'(serial) * 32'h9e37_79b1 + 32'(index) * 32'h85eb_ca77;
    return {mixed, serial[15:0], index[15:0]};
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_N: return "N";
      PORT_E: return "E";
      PORT_S: return "S";
      PORT_W: return "W";
      default: return "L";
    endcase
  endfunction

  // Scoreboard and monitor reference
  class scoreboard;

    int errors;
    longint cycle;
    logic [2:0] tile_id;

    // report a failed check
    int printed;

    function void fail(string message);
      errors++;
      printed++;
      if (printed <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    // count every failure of a kind, print only its first few
    int kind_count [string];

    function void fail_kind(string kind, string message);
      if (!kind_count.exists(kind)) kind_count[kind] = 0;
      kind_count[kind]++;
      if (kind_count[kind] <= 3) begin
        fail(message);
      end else begin
        errors++;
      end
    endfunction

    function void summary();
      foreach (kind_count[kind]) begin
        $display("%0d failures of kind: %s", kind_count[kind], kind);
      end
    endfunction

    function void note(string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------
    // scoreboard
    // ------------------------------------------------------------------

    packet_queue expect_q [SOURCE_COUNT * 10];

    function new();
      foreach (expect_q[i]) expect_q[i] = new();
    endfunction

    function packet_queue queue_of(int source, logic vc, int port);
      return expect_q[(source * 2 + int'(vc)) * 5 + port];
    endfunction
    packet open_packet [5][2];
    int open_index [5][2];
    bit open_unknown [5][2];
    record_entry record_q[$];
    packet pair_list[$];
    packet group_log[$];
    int serial_next;
    logic [3:0] generation;
    bit generation_known;
    bit local_window;
    bit answer_certain;
    longint flits_out [5];
    longint last_flit_cycle;
    longint heads_from [SOURCE_COUNT][5];
    longint records_taken;
    longint stamped_heads;

    function int next_serial();
      serial_next++;
      return serial_next;
    endfunction

    function void push_expect(packet e);
      e.created = cycle;
      begin
        packet_queue queue;
        queue = queue_of(e.source, e.vc, e.output_port);
        queue.items.push_back(e);
      end
    endfunction

    // find the expected packet that a head opens
    function packet take_head(int port, logic vc, logic [1:0] flit_type, logic [63:0] data);
      packet e;
      for (int s = 0; s < SOURCE_COUNT; s++) begin
        packet_queue queue;
        queue = queue_of(s, vc, port);
        for (int i = 0; i < queue.items.size(); i++) begin
          e = queue.items[i];
          if (e.flit_type[0] == flit_type && ((e.flit_data[0] ^ data) & e.head_mask) == 64'd0) begin
            for (int j = 0; j < i; j++) begin
              if (!queue.items[0].optional) begin
                fail($sformatf("%s VC%0d: packet %h lost, a later packet from source %0d left first",
                               port_name(port), vc, queue.items[0].flit_data[0], s));
              end
              void'(queue.items.pop_front());
            end
            void'(queue.items.pop_front());
            return e;
          end
        end
      end
      return null;
    endfunction

    function void close_packet(int port, logic vc);
      if (open_packet[port][vc] != null) begin
        open_packet[port][vc].closed = 1'b1;
      end
      open_packet[port][vc] = null;
      open_unknown[port][vc] = 1'b0;
    endfunction

    // check one flit leaving the tile
    function void check_flit(int port, logic vc, logic [1:0] flit_type, logic [63:0] data);
      packet e;
      int index;
      flits_out[port]++;
      last_flit_cycle = cycle;
      if (flit_type[0]) begin
        if (open_packet[port][vc] != null || open_unknown[port][vc]) begin
          fail($sformatf("%s VC%0d: head %h while a packet is still open", port_name(port), vc, data));
          close_packet(port, vc);
        end
        e = take_head(port, vc, flit_type, data);
        if (e == null) begin
          fail($sformatf("%s VC%0d: unexpected head %h type %0d", port_name(port), vc, data, flit_type));
        for (int s = 0; s < SOURCE_COUNT && printed <= 40; s++) begin
          packet_queue queue;
          queue = queue_of(s, vc, port);
          if (queue.items.size() != 0) begin
            $display("  source %0d waits with %0d packets, first %h type %0d%s", s, queue.items.size(),
                     queue.items[0].flit_data[0], queue.items[0].flit_type[0],
                     queue.items[0].optional ? " (optional)" : "");
          end
        end
          open_unknown[port][vc] = !flit_type[1];
          return;
        end
        e.seen = 1'b1;
        if (e.source < SOURCE_COUNT) heads_from[e.source][port]++;
        if (e.partner != null && e.partner.seen) begin
          fail($sformatf("%s VC%0d: request %h both delivered and answered", port_name(port), vc, data));
        end
        if (e.check_generation) begin
          stamped_heads++;
          if (!generation_known) begin
            generation = data[63:60];
            generation_known = 1'b1;
            note($sformatf("generation is %0d", generation));
          end else if (data[63:60] != generation) begin
            fail($sformatf("%s VC%0d: head %h carries generation %0d, expected %0d",
                           port_name(port), vc, data, data[63:60], generation));
          end
        end
        if (flit_type[1]) begin
          if (e.flit_data.size() != 1) begin
            fail($sformatf("%s VC%0d: head-and-tail %h for a packet of %0d flits", port_name(port), vc,
                           data, e.flit_data.size()));
          end
          e.closed = 1'b1;
        end else begin
          open_packet[port][vc] = e;
          open_index[port][vc] = 1;
        end
        return;
      end

      if (open_unknown[port][vc]) begin
        if (flit_type[1]) open_unknown[port][vc] = 1'b0;
        return;
      end
      e = open_packet[port][vc];
      if (e == null) begin
        fail($sformatf("%s VC%0d: %s flit %h with no open packet", port_name(port), vc,
                       flit_type[1] ? "tail" : "body", data));
        return;
      end
      index = open_index[port][vc];
      if (flit_type == TYPE_TAIL && data == ERROR_TAIL
          && !(index < e.flit_data.size() && e.flit_data[index] == data)) begin
        if (!e.may_cut) begin
          fail($sformatf("%s VC%0d: error tail cuts packet %h outside a reset",
                         port_name(port), vc, e.flit_data[0]));
        end
        e.cut = 1'b1;
        close_packet(port, vc);
        return;
      end
      if (index >= e.flit_data.size()) begin
        fail($sformatf("%s VC%0d: flit %h beyond the end of packet %h", port_name(port), vc, data,
                       e.flit_data[0]));
      end else if (e.flit_type[index] != flit_type || e.flit_data[index] != data) begin
        fail($sformatf("%s VC%0d: flit %0d of packet %h is %h type %0d, expected %h type %0d",
                       port_name(port), vc, index, e.flit_data[0], data, flit_type,
                       e.flit_data[index], e.flit_type[index]));
      end
      open_index[port][vc] = index + 1;
      if (flit_type[1]) begin
        close_packet(port, vc);
      end
    endfunction

    // check one record taken from the record register
    function void check_record(logic [63:0] data);
      record_entry r;
      int skipped_required;
      int skipped_optional;
      int lost;
      int low;
      int high;
      records_taken++;
      skipped_required = 0;
      skipped_optional = 0;
      lost = data[60:53];
      if (data[63:61] != 3'd0) begin
        fail($sformatf("record %h has a tile number at the tile", data));
      end
      for (int i = 0; i < record_q.size(); i++) begin
        r = record_q[i];
        if (((r.data ^ data) & r.mask) == 64'd0) begin
          if (!r.count_lost && skipped_required != 0) begin
          fail($sformatf("%0d expected records missing before record %h", skipped_required, data));
        end
        if (r.count_lost) begin
            low = skipped_required > 255 ? 255 : skipped_required;
            high = skipped_required + skipped_optional > 255 ? 255 : skipped_required + skipped_optional;
            if (lost < low || lost > high) begin
              fail($sformatf("record %h counts %0d lost, expected %0d to %0d", data, lost, low, high));
            end
          end
          for (int j = 0; j <= i; j++) begin
            void'(record_q.pop_front());
          end
          return;
        end
        if (r.optional) skipped_optional++;
        else skipped_required++;
      end
      fail($sformatf("unexpected record %h (reason %0d)", data, data[52:50]));
    endfunction

    function void push_record(logic [63:0] data, logic [63:0] mask, bit optional, bit count_lost);
      record_entry r;
      r = new();
      r.data = data;
      r.mask = mask;
      r.optional = optional;
      r.count_lost = count_lost;
      record_q.push_back(r);
    endfunction

    // packets whose outcome a reset may change
    function void add_answer(packet request);
      packet answer;
      logic [63:0] head;
      if (request.partner != null || request.vc != 1'b0 || request.source >= SOURCE_LOCAL) return;
      head = request.flit_data[0];
      answer = new();
      answer.serial = request.serial;
      answer.source = SOURCE_ANSWER + request.source;
      answer.vc = 1'b1;
      answer.output_port = route(tile_id, head[5:3]);
      answer.flit_type.push_back(TYPE_HEAD_TAIL);
      answer.flit_data.push_back(make_head(head[5:3], head[2:0], OP_ERROR, 3'd0, head[19:12], head[59:20],
                                           head[63:60]));
      answer.optional = 1'b1;
      answer.partner = request;
      request.partner = answer;
      if (answer.output_port == PORT_L) return;
      push_expect(answer);
      pair_list.push_back(request);
    endfunction

    function void loosen_local(bit fabric_reset);
      packet e;
      for (int s = 0; s < SOURCE_COUNT; s++) begin
        for (int v = 0; v < 2; v++) begin
          for (int o = 0; o < 5; o++) begin
            packet_queue queue;
            queue = queue_of(s, v, o);
            for (int i = 0; i < queue.items.size(); i++) begin
              e = queue.items[i];
              if (o == PORT_L || s == SOURCE_LOCAL || s == SOURCE_ERROR_QUEUE) begin
                e.optional = 1'b1;
                e.may_cut = 1'b1;
                e.check_generation = 1'b0;
                if (o == PORT_L && !fabric_reset) add_answer(e);
              end
            end
          end
        end
      end
      for (int o = 0; o < 5; o++) begin
        for (int v = 0; v < 2; v++) begin
          e = open_packet[o][v];
          if (e != null && (o == PORT_L || e.source == SOURCE_LOCAL)) begin
            e.may_cut = 1'b1;
            e.optional = 1'b1;
          end
        end
      end
      foreach (record_q[i]) begin
        record_q[i].optional = 1'b1;
      end
    endfunction

    // forget what the fabric reset wiped
    function void flush_fabric();
      for (int s = 0; s < SOURCE_COUNT; s++) begin
        for (int v = 0; v < 2; v++) begin
          for (int o = 0; o < 4; o++) begin
            packet_queue queue;
            queue = queue_of(s, v, o);
            queue.items.delete();
          end
        end
      end
      for (int o = 0; o < 4; o++) begin
        for (int v = 0; v < 2; v++) begin
          open_packet[o][v] = null;
          open_unknown[o][v] = 1'b0;
        end
      end
      foreach (pair_list[i]) begin
        pair_list[i].exactly_one = 1'b0;
      end
      record_q.delete();
    endfunction

    function int pending_required();
      int count;
      count = 0;
      for (int s = 0; s < SOURCE_COUNT; s++) begin
        for (int v = 0; v < 2; v++) begin
          for (int o = 0; o < 5; o++) begin
            packet_queue queue;
            queue = queue_of(s, v, o);
            foreach (queue.items[i]) begin
              if (!queue.items[i].optional) count++;
            end
          end
        end
      end
      for (int o = 0; o < 5; o++) begin
        for (int v = 0; v < 2; v++) begin
          if (open_packet[o][v] != null || open_unknown[o][v]) count++;
        end
      end
      foreach (record_q[i]) begin
        if (!record_q[i].optional) count++;
      end
      return count;
    endfunction

    function void report_pending();
      int shown;
      shown = 0;
      for (int s = 0; s < SOURCE_COUNT; s++) begin
        for (int v = 0; v < 2; v++) begin
          for (int o = 0; o < 5; o++) begin
            packet_queue queue;
            queue = queue_of(s, v, o);
            foreach (queue.items[i]) begin
              if (!queue.items[i].optional && shown < 8) begin
                fail($sformatf("packet %h from source %0d VC%0d never left on %s", queue.items[i].flit_data[0],
                               s, v, port_name(o)));
                shown++;
              end
            end
          end
        end
      end
      for (int o = 0; o < 5; o++) begin
        for (int v = 0; v < 2; v++) begin
          if (open_packet[o][v] != null) begin
            fail($sformatf("%s VC%0d: packet %h never reached its tail", port_name(o), v, open_packet[o][v].flit_data[0]));
          end
        end
      end
      foreach (record_q[i]) begin
        if (!record_q[i].optional && shown < 12) begin
          fail($sformatf("record %h never taken", record_q[i].data));
          shown++;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // monitor reference
    // ------------------------------------------------------------------

    logic [27:0] table_base [16];
    logic [27:0] table_limit [16];
    logic [7:0] table_mask [16];
    logic [2:0] table_dest [16];
    bit table_read [16];
    bit table_write [16];
    bit table_valid [16];
    logic [27:0] stage_base;
    logic [27:0] stage_limit;
    logic [15:0] stage_refill;
    logic [15:0] stage_depth;
    int bucket_count;
    int bucket_refill;
    int bucket_depth;
    bit bucket_enable;
    bit monitor_open [2];
    bit monitor_drop [2];
    bit monitor_overrun [2];
    int monitor_words [2];
    logic [63:0] monitor_head [2];
    packet monitor_current [2];

    function void reset_monitor_state(bit fabric_reset);
      for (int v = 0; v < 2; v++) begin
        monitor_open[v] = 1'b0;
        monitor_drop[v] = 1'b0;
        monitor_overrun[v] = 1'b0;
        monitor_words[v] = 0;
        monitor_current[v] = null;
      end
      if (fabric_reset) begin
        for (int e = 0; e < 16; e++) begin
          table_valid[e] = 1'b0;
        end
        stage_base = '0;
        stage_limit = '0;
        stage_refill = '0;
        stage_depth = '0;
        bucket_count = 0;
        bucket_refill = 0;
        bucket_depth = 0;
        bucket_enable = 1'b0;
      end
    endfunction

    function void shadow_write(logic [6:0] address, logic [31:0] data);
      int entry;
      entry = address[5:2];
      if (!address[6]) begin
        case (address[1:0])
          2'd0: stage_base = data[27:0];
          2'd1: stage_limit = data[27:0];
          2'd2: begin
            table_base[entry] = stage_base;
            table_limit[entry] = stage_limit;
            table_mask[entry] = data[7:0];
            table_dest[entry] = data[10:8];
            table_read[entry] = data[16];
            table_write[entry] = data[17];
            table_valid[entry] = data[31];
          end
          default: ;
        endcase
      end else if (!address[0]) begin
        stage_refill = data[15:0];
        stage_depth = data[31:16];
      end else begin
        bucket_refill = stage_refill;
        bucket_depth = stage_depth;
        bucket_count = data[15:0] > stage_depth ? stage_depth : data[15:0];
        bucket_enable = data[31];
      end
    endfunction

    // a disabled bucket refills too
    function void bucket_refill_epoch();
      bucket_count = bucket_count + bucket_refill > bucket_depth ? bucket_depth : bucket_count + bucket_refill;
    endfunction

    function int table_hit(logic [63:0] head);
      logic [27:0] page;
      page = head[59:32];
      for (int e = 0; e < 16; e++) begin
        if (table_valid[e] && table_base[e] <= page && page <= table_limit[e] && table_mask[e][head[5:3]]
            && table_dest[e] == head[2:0]
            && ((head[8:6] == OP_READ && table_read[e]) || (head[8:6] == OP_WRITE && table_write[e]))) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // reason code for a head with no packet open on its VC
    function int head_reason(logic vc, logic [1:0] flit_type, logic [63:0] head, bit take_token);
      logic [2:0] opcode;
      bit single;
      opcode = head[8:6];
      single = opcode == OP_READ || opcode == OP_WRITE_ACK || opcode == OP_ERROR;
      if (opcode > OP_ERROR) return REASON_CLASS;
      if (vc == 1'b0 && opcode > OP_WRITE) return REASON_CLASS;
      if (vc == 1'b1 && opcode < OP_READ_DATA) return REASON_CLASS;
      if (flit_type[1] != single) return REASON_CLASS;
      if (head[5:3] != tile_id) return REASON_SOURCE;
      if (head[2:0] == tile_id) return REASON_SELF;
      if (vc == 1'b1) return 0;
      if (head[22:20] != 3'd0 || int'(head[31:23]) + int'(head[11:9]) > 511) return REASON_BOUNDARY;
      if (!table_hit(head)) return REASON_NO_ENTRY;
      if (bucket_enable && bucket_count == 0) return REASON_RATE;
      if (bucket_enable && take_token) bucket_count--;
      return 0;
    endfunction

    function logic [63:0] record_of(logic vc, logic [63:0] data, int reason);
      return {3'd0, 8'd0, 3'(reason), vc, data[8:6], data[5:3], data[2:0], data[59:20]};
    endfunction

    function packet error_response(logic [63:0] request, bit optional);
      packet e;
      e = new();
      e.serial = next_serial();
      e.source = SOURCE_ERROR_QUEUE;
      e.vc = 1'b1;
      e.output_port = PORT_L;
      e.flit_type.push_back(TYPE_HEAD_TAIL);
      e.flit_data.push_back(make_head(request[5:3], request[2:0], OP_ERROR, 3'd0, request[19:12], request[59:20],
                                      4'd0));
      e.head_mask = {4'h0, 60'hfff_ffff_ffff_ffff};
      e.check_generation = !optional;
      e.optional = optional;
      return e;
    endfunction

    // expected outcome of one flit that the chiplet sends, from the reference rules
    function void reference_flit(flit_item f, bit optional);
      packet forward;
      packet answer;
      int reason;
      logic [63:0] data;
      data = f.data;
      if (f.flit_type[0]) begin
        if (monitor_open[f.vc]) begin
          reason = REASON_FRAMING;
        end else begin
          reason = head_reason(f.vc, f.flit_type, data, 1'b1);
        end
        if (f.uncertain && f.vc == 1'b0) begin
          forward = new();
          forward.serial = next_serial();
          forward.source = SOURCE_LOCAL;
          forward.vc = 1'b0;
          forward.output_port = route(tile_id, data[2:0]);
          forward.flit_type.push_back(f.flit_type);
          forward.flit_data.push_back(data);
          forward.head_mask = {4'h0, 60'hfff_ffff_ffff_ffff};
          forward.optional = 1'b1;
          forward.group = f.group;
          forward.second_region = f.second_region;
          answer = error_response(data, 1'b1);
          forward.partner = answer;
          answer.partner = forward;
          forward.exactly_one = 1'b1;
          push_expect(forward);
          push_expect(answer);
          pair_list.push_back(forward);
          group_log.push_back(forward);
          push_record(record_of(f.vc, data, REASON_NO_ENTRY), LOST_MASK & ~(64'h7 << 50), 1'b1, 1'b0);
          monitor_open[f.vc] = !f.flit_type[1];
          monitor_drop[f.vc] = 1'b0;
          monitor_overrun[f.vc] = 1'b0;
          monitor_words[f.vc] = data[11:9];
          monitor_head[f.vc] = data;
          monitor_current[f.vc] = null;
          f.expected = forward;
          return;
        end
        if (reason == 0 && !monitor_open[f.vc]) begin
          forward = new();
          forward.serial = next_serial();
          forward.source = SOURCE_LOCAL;
          forward.vc = f.vc;
          forward.output_port = route(tile_id, data[2:0]);
          forward.flit_type.push_back(f.flit_type);
          forward.flit_data.push_back(data);
          if (f.vc == 1'b0) begin
            forward.head_mask = {4'h0, 60'hfff_ffff_ffff_ffff};
            forward.check_generation = !optional;
          end
          forward.optional = optional;
          forward.may_cut = optional;
          push_expect(forward);
          f.expected = forward;
          monitor_current[f.vc] = forward;
          monitor_drop[f.vc] = 1'b0;
          monitor_overrun[f.vc] = 1'b0;
          monitor_words[f.vc] = data[11:9];
          monitor_head[f.vc] = data;
          monitor_open[f.vc] = !f.flit_type[1];
        end else begin
          push_record(record_of(f.vc, data, reason), LOST_MASK, optional, 1'b1);
          if (f.vc == 1'b0) begin
            push_expect(error_response(data, optional));
          end
          if (!monitor_open[f.vc]) begin
            monitor_current[f.vc] = null;
            monitor_drop[f.vc] = 1'b1;
            monitor_overrun[f.vc] = 1'b0;
            monitor_open[f.vc] = !f.flit_type[1];
          end
        end
        return;
      end

      if (!monitor_open[f.vc]) begin
        push_record(record_of(f.vc, data, REASON_FRAMING), LOST_MASK, optional, 1'b1);
        return;
      end

      // drop the rest of a denied packet, logging the first flit beyond a packet's length
      if (monitor_drop[f.vc]) begin
        if (monitor_overrun[f.vc]) begin
          logic [63:0] head;
          head = monitor_head[f.vc];
          head[8:6] = f.vc ? OP_READ_DATA : OP_WRITE;
          push_record(record_of(f.vc, head, REASON_FRAMING), LOST_MASK, optional, 1'b1);
          monitor_overrun[f.vc] = 1'b0;
        end
      end else begin
        logic [1:0] forward_type;
        forward_type = f.flit_type;
        if (monitor_words[f.vc] == 0) begin
          forward_type = TYPE_TAIL;
          monitor_drop[f.vc] = !f.flit_type[1];
          monitor_overrun[f.vc] = !f.flit_type[1];
        end else begin
          monitor_words[f.vc]--;
        end
        if (monitor_current[f.vc] != null) begin
          forward = monitor_current[f.vc];
          forward.flit_type.push_back(forward_type);
          forward.flit_data.push_back(data);
          f.expected = forward;
        end
        if (forward_type[1]) monitor_current[f.vc] = null;
      end
      if (f.flit_type[1]) begin
        monitor_open[f.vc] = 1'b0;
        monitor_drop[f.vc] = 1'b0;
        monitor_overrun[f.vc] = 1'b0;
        monitor_current[f.vc] = null;
      end
    endfunction

    // expected outcome of one flit from the model's vectors
    function void vector_flit(flit_item f);
      packet forward;
      packet answer;
      if (f.vector_outcome == 0) begin
        if (f.flit_type[0]) begin
          forward = new();
          forward.serial = next_serial();
          forward.source = SOURCE_LOCAL;
          forward.vc = f.vc;
          forward.output_port = f.vector_port;
          forward.flit_type.push_back(f.vector_forward_type);
          forward.flit_data.push_back(f.vector_forward);
          push_expect(forward);
          monitor_current[f.vc] = f.vector_forward_type[1] ? null : forward;
        end else if (monitor_current[f.vc] != null) begin
          forward = monitor_current[f.vc];
          forward.flit_type.push_back(f.vector_forward_type);
          forward.flit_data.push_back(f.vector_forward);
          if (f.vector_forward_type[1]) monitor_current[f.vc] = null;
        end else begin
          fail($sformatf("vector flit %h forwarded with no open packet in the vectors", f.data));
        end
        return;
      end
      if (f.vector_record != 64'd0) begin
        push_record(f.vector_record, '1, 1'b0, 1'b0);
      end
      if (f.vector_error != 64'd0) begin
        answer = new();
        answer.serial = next_serial();
        answer.source = SOURCE_ERROR_QUEUE;
        answer.vc = 1'b1;
        answer.output_port = PORT_L;
        answer.flit_type.push_back(TYPE_HEAD_TAIL);
        answer.flit_data.push_back(f.vector_error);
        push_expect(answer);
      end
    endfunction

    function void check_pairs();
      foreach (pair_list[i]) begin
        packet e;
        e = pair_list[i];
        if (e.partner != null && e.partner.seen && e.seen) begin
          fail($sformatf("request %h both delivered and answered", e.flit_data[0]));
        end
        if (e.exactly_one && !e.seen && (e.partner == null || !e.partner.seen)) begin
          fail($sformatf("request %h neither delivered nor answered", e.flit_data[0]));
        end
      end
    endfunction

  endclass

endpackage
