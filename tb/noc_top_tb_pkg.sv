// Top testbench models
`timescale 1ns/1ps

package noc_top_tb_pkg;

  import noc_pkg::*;

  // sizes taken from the specification
  localparam int LOCAL_DEPTH = 14;
  localparam int CHIPLETS = 8;
  localparam int DRAM_WEST = 1;
  localparam int DRAM_EAST = 6;

  // chiplet receive buffer per VC, deeper than the egress loop
  localparam int RECEIVE_DEPTH = 16;

  // packet origins: chiplets, tile monitors, link-down answers
  localparam int ORIGIN_MONITOR = 8;
  localparam int ORIGIN_ANSWER = 16;

  // Keep the stream array a power of two long: Verilator 5.046 drops pushes into class
  // objects held in unpacked arrays of other lengths.
  localparam int ORIGINS = 32;
  localparam int STREAMS = 2 * ORIGINS;

  localparam logic [63:0] ERROR_TAIL = '1;
  localparam logic [63:0] LOST_FIELD = 64'hff << 53;

  // monitor outcome that only the token bucket decides
  localparam int OUTCOME_EITHER = -1;

  // link of a destination chiplet as the scoreboard sees it
  localparam int LINK_UP = 0;
  localparam int LINK_DOWN = 1;
  localparam int LINK_CHANGING = 2;

  // framing state of one VC of a chiplet stream at its monitor
  localparam int FRAME_IDLE = 0;
  localparam int FRAME_FORWARD = 1;
  localparam int FRAME_DROP = 2;
  localparam int FRAME_OVERRUN = 3;

  localparam string REASON_NAME[8] = '{"ALLOWED", "FRAMING", "CLASS", "SOURCE", "SELF", "BOUNDARY",
                                       "NO_ENTRY", "RATE"};

  function automatic logic [63:0] make_head(int dest, int source, logic [2:0] opcode, int length,
                                            logic [7:0] tag, logic [39:0] address, logic [3:0] generation);
    logic [63:0] head;
    head = '0;
    head[2:0] = dest[2:0];
    head[5:3] = source[2:0];
    head[8:6] = opcode;
    head[11:9] = length[2:0];
    head[19:12] = tag;
    head[59:20] = address;
    head[63:60] = generation;
    return head;
  endfunction

  function automatic int head_dest(logic [63:0] head);
    return int'(head[2:0]);
  endfunction

  function automatic int head_source(logic [63:0] head);
    return int'(head[5:3]);
  endfunction

  function automatic int head_length(logic [63:0] head);
    return int'(head[11:9]);
  endfunction

  function automatic bit is_request(logic [63:0] head);
    return head[8:6] == OP_READ || head[8:6] == OP_WRITE;
  endfunction

  // record as the log returns it, lost count 0
  function automatic logic [63:0] make_record(int tile, logic [63:0] head, logic vc, int reason);
    logic [63:0] record;
    record = '0;
    record[39:0] = head[59:20];
    record[42:40] = head[2:0];
    record[45:43] = head[5:3];
    record[48:46] = head[8:6];
    record[49] = vc;
    record[52:50] = reason[2:0];
    record[63:61] = tile[2:0];
    return record;
  endfunction

  // ERROR response to a request that is denied or finds its chiplet down
  function automatic logic [63:0] error_head(logic [63:0] request, logic [3:0] generation);
    return make_head(head_source(request), head_dest(request), OP_ERROR, 0, request[19:12],
                     request[59:20], generation);
  endfunction

  typedef class record_entry;

  // One packet on its way, or expected at a chiplet
  class packet;
    int serial;
    int origin;
    int dest;
    logic vc;
    logic [1:0] types[$];
    logic [63:0] data[$];
    bit raw;
    int either_reason;
    bit optional;
    bit may_cut;
    bit cancelled;
    bit resolved;
    packet partner;
    record_entry record;
    realtime ready_ns;
    int sent;

    function string describe();
      return $sformatf("packet %0d from origin %0d on VC %0d, head %016h", serial, origin, vc,
                       data.size() > 0 ? data[0] : 64'h0);
    endfunction
  endclass

  // Packets expected from one origin on one VC
  class packet_queue;
    packet items[$];
  endclass

  // One record expected in the violation log
  class record_entry;
    logic [63:0] data;
    bit maybe;
    bit dropped;
  endclass

  // Policy of one tile as programmed over AHB
  class policy;
    int tile;
    logic [27:0] base[16];
    logic [27:0] limit[16];
    logic [7:0] mask[16];
    logic [2:0] destination[16];
    bit read_enable[16];
    bit write_enable[16];
    bit valid[16];
    logic [27:0] staged_base;
    logic [27:0] staged_limit;
    logic [15:0] staged_refill;
    logic [15:0] staged_depth;
    bit bucket_enable;
    int count;
    int refill;
    int depth;
    bit rate_unknown;

    function new(int tile);
      this.tile = tile;
      clear();
    endfunction

    function void clear();
      for (int e = 0; e < 16; e++) begin
        base[e] = '0;
        limit[e] = '0;
        mask[e] = '0;
        destination[e] = '0;
        read_enable[e] = 0;
        write_enable[e] = 0;
        valid[e] = 0;
      end
      staged_base = '0;
      staged_limit = '0;
      staged_refill = '0;
      staged_depth = '0;
      bucket_enable = 0;
      count = 0;
      refill = 0;
      depth = 0;
      rate_unknown = 0;
    endfunction

    function void write(logic [6:0] address, logic [31:0] value);
      int e;
      e = int'(address[5:2]);
      if (address[6]) begin
        if (!address[0]) begin
          staged_refill = value[15:0];
          staged_depth = value[31:16];
        end else begin
          refill = int'(staged_refill);
          depth = int'(staged_depth);
          count = int'(value[15:0]);
          if (count > depth) count = depth;
          bucket_enable = value[31];
        end
      end else begin
        case (address[1:0])
          2'd0: staged_base = value[27:0];
          2'd1: staged_limit = value[27:0];
          2'd2: begin
            base[e] = staged_base;
            limit[e] = staged_limit;
            mask[e] = value[7:0];
            destination[e] = value[10:8];
            read_enable[e] = value[16];
            write_enable[e] = value[17];
            valid[e] = value[31];
          end
          default: ;
        endcase
      end
    endfunction

    function void epoch();
      count = count + refill;
      if (count > depth) count = depth;
    endfunction

    // Reason code of a head that opens no framing fault, taking a token when allowed
    function int check(logic [63:0] head, logic vc, logic [1:0] flit_type);
      logic [2:0] opcode;
      logic [27:0] page;
      bit request_op;
      bit response_op;
      bit single;
      bit hit;
      opcode = head[8:6];
      page = head[59:32];
      request_op = opcode == OP_READ || opcode == OP_WRITE;
      response_op = opcode == OP_READ_DATA || opcode == OP_WRITE_ACK || opcode == OP_ERROR;
      single = opcode == OP_READ || opcode == OP_WRITE_ACK || opcode == OP_ERROR;
      if (vc == VC_REQUEST && !request_op) return int'(REASON_CLASS);
      if (vc == VC_RESPONSE && !response_op) return int'(REASON_CLASS);
      if (flit_type != (single ? TYPE_HEAD_TAIL : TYPE_HEAD)) return int'(REASON_CLASS);
      if (head_source(head) != tile) return int'(REASON_SOURCE);
      if (head_dest(head) == tile) return int'(REASON_SELF);
      if (vc == VC_RESPONSE) return 0;
      if (head[22:20] != 3'd0 || int'(head[31:23]) + head_length(head) > 511) return int'(REASON_BOUNDARY);
      hit = 0;
      for (int e = 0; e < 16; e++) begin
        if (valid[e] && base[e] <= page && page <= limit[e] && mask[e][head_source(head)]
            && destination[e] == head[2:0]
            && (opcode == OP_READ ? read_enable[e] : write_enable[e])) begin
          hit = 1;
        end
      end
      if (!hit) return int'(REASON_NO_ENTRY);
      if (bucket_enable) begin
        if (rate_unknown) return OUTCOME_EITHER;
        if (count == 0) return int'(REASON_RATE);
        count--;
      end
      return 0;
    endfunction
  endclass

  // Expected packets, records and generations of the whole fabric
  class board;
    packet_queue expected[CHIPLETS * STREAMS];
    packet pairs[$];
    record_entry records[CHIPLETS][$];
    policy tables[CHIPLETS];
    logic [3:0] generation[CHIPLETS];
    int down[CHIPLETS];
    int serial;
    int failures;
    int denials;
    int delivered[CHIPLETS];
    int stale_sent[CHIPLETS];
    int answers_expected;
    realtime pass_times[$];
    bit debug;
    bit limbo[CHIPLETS];
    int carried[CHIPLETS];
    int lost_total;

    // chiplet stream at each tile's monitor, per VC
    int frame[CHIPLETS][2];
    int words_left[CHIPLETS][2];
    logic [63:0] open_head[CHIPLETS][2];
    bit overrun_logged[CHIPLETS][2];
    packet building[CHIPLETS][2];

    function new();
      foreach (expected[q]) expected[q] = new();
      for (int c = 0; c < CHIPLETS; c++) begin
        tables[c] = new(c);
        generation[c] = '0;
        down[c] = 0;
        delivered[c] = 0;
        stale_sent[c] = 0;
        carried[c] = 0;
        limbo[c] = 0;
        clear_frames(c);
      end
      serial = 0;
      lost_total = 0;
      failures = 0;
      denials = 0;
      answers_expected = 0;
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 40) begin
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      end
    endfunction

    function int next_serial();
      serial++;
      return serial;
    endfunction

    function int stream_index(packet p);
      return p.dest * STREAMS + 2 * p.origin + int'(p.vc);
    endfunction

    function void expect_packet(packet p);
      int q;
      q = stream_index(p);
      expected[q].items.push_back(p);
      if (debug) $display("    expected at chiplet %0d: %s", p.dest, p.describe());
    endfunction

    function void remove_packet(packet p);
      int q;
      q = stream_index(p);
      for (int i = 0; i < expected[q].items.size(); i++) begin
        if (expected[q].items[i] == p) begin
          expected[q].items.delete(i);
          return;
        end
      end
    endfunction

    function record_entry expect_record(int tile, logic [63:0] head, logic vc, int reason, bit maybe);
      record_entry entry;
      entry = new();
      entry.data = make_record(tile, head, vc, reason);
      entry.maybe = maybe;
      entry.dropped = 0;
      records[tile].push_back(entry);
      return entry;
    endfunction

    function void expect_record_data(int tile, logic [63:0] data);
      record_entry entry;
      entry = new();
      entry.data = data;
      entry.maybe = 0;
      entry.dropped = 0;
      records[tile].push_back(entry);
    endfunction

    function void expect_error(int tile, int origin, logic [63:0] request, logic [3:0] generation_field);
      packet answer;
      answer = new();
      answer.serial = next_serial();
      answer.origin = origin;
      answer.dest = tile;
      answer.vc = VC_RESPONSE;
      answer.types.push_back(TYPE_HEAD_TAIL);
      answer.data.push_back(error_head(request, generation_field));
      expect_packet(answer);
    endfunction

    function void clear_frames(int id);
      for (int v = 0; v < 2; v++) begin
        frame[id][v] = FRAME_IDLE;
        words_left[id][v] = 0;
        open_head[id][v] = '0;
        overrun_logged[id][v] = 0;
        building[id][v] = null;
      end
    endfunction

    // Denial at the source tile: a record, and an ERROR response to a request head
    function void deny(int id, logic [63:0] fields, logic vc, int reason, bit head);
      denials++;
      void'(expect_record(id, fields, vc, reason, 0));
      if (head && vc == VC_REQUEST) expect_error(id, ORIGIN_MONITOR + id, fields, generation[id]);
      if (debug) $display("    tile %0d denies %016h on VC %0d: %s", id, fields, vc, REASON_NAME[reason]);
    endfunction

    // Work out what the fabric does with flit number index of packet p, which chiplet id just sent
    function void flit_sent(int id, packet p, int index);
      logic vc;
      logic [1:0] flit_type;
      logic [63:0] data;
      vc = p.vc;
      flit_type = p.types[index];
      data = p.data[index];

      // flits taken after a fabric reset began are never read
      if (limbo[id]) return;
      if (debug) $display("    chiplet %0d sends type %0d %016h on VC %0d", id, flit_type, data, vc);

      if (flit_type[0]) begin
        head_sent(id, p, flit_type, data);
        return;
      end

      case (frame[id][vc])
        FRAME_IDLE: deny(id, data, vc, int'(REASON_FRAMING), 1'b0);
        FRAME_DROP: if (flit_type[1]) frame[id][vc] = FRAME_IDLE;
        FRAME_FORWARD: begin
          // data word length + 1 leaves as the tail whatever it arrived as
          if (words_left[id][vc] == 0) begin
            forward(id, vc, TYPE_TAIL, data);
            if (flit_type[1]) begin
              frame[id][vc] = FRAME_IDLE;
            end else begin
              frame[id][vc] = FRAME_OVERRUN;
              overrun_logged[id][vc] = 0;
            end
          end else begin
            words_left[id][vc]--;
            forward(id, vc, flit_type, data);
            if (flit_type[1]) frame[id][vc] = FRAME_IDLE;
          end
        end
        default: begin
          // one record for the words beyond the length, with the fields of the packet's head
          if (!overrun_logged[id][vc]) begin
            logic [63:0] fields;
            fields = open_head[id][vc];
            fields[8:6] = vc == VC_REQUEST ? OP_WRITE : OP_READ_DATA;
            deny(id, fields, vc, int'(REASON_FRAMING), 1'b0);
            overrun_logged[id][vc] = 1;
          end
          if (flit_type[1]) frame[id][vc] = FRAME_IDLE;
        end
      endcase
      if (frame[id][vc] == FRAME_IDLE) building[id][vc] = null;
    endfunction

    function void forward(int id, logic vc, logic [1:0] flit_type, logic [63:0] data);
      if (building[id][vc] != null) begin
        building[id][vc].types.push_back(flit_type);
        building[id][vc].data.push_back(data);
      end
    endfunction

    function void head_sent(int id, packet p, logic [1:0] flit_type, logic [63:0] head);
      logic vc;
      logic [63:0] stamped;
      int reason;
      int dest;
      packet delivery;
      packet answer;
      vc = p.vc;

      // a head inside an open packet is dropped, and the packet goes on
      if (frame[id][vc] != FRAME_IDLE) begin
        deny(id, head, vc, int'(REASON_FRAMING), 1'b1);
        return;
      end
      reason = tables[id].check(head, vc, flit_type);
      if (p.either_reason != 0) reason = OUTCOME_EITHER;
      if (reason > 0) begin
        deny(id, head, vc, reason, 1'b1);
        if (!flit_type[1]) frame[id][vc] = FRAME_DROP;
        return;
      end

      dest = head_dest(head);
      delivery = new();
      delivery.serial = p.serial;
      delivery.origin = id;
      delivery.dest = dest;
      delivery.vc = vc;
      delivery.types.push_back(flit_type);
      delivery.data.push_back(head);
      if (!flit_type[1]) begin
        frame[id][vc] = FRAME_FORWARD;
        words_left[id][vc] = head_length(head);
        open_head[id][vc] = head;
      end
      if (debug) $display("    tile %0d passes %s", id, delivery.describe());

      // requests carry the source tile's generation
      if (vc == VC_REQUEST) begin
        stamped = head;
        stamped[63:60] = generation[id];
        delivery.data[0] = stamped;
        if (down[dest] == LINK_DOWN) begin
          answers_expected++;
          expect_error(id, ORIGIN_ANSWER + dest, stamped, stamped[63:60]);
          return;
        end
        if (down[dest] == LINK_CHANGING) begin
          answer = new();
          answer.serial = next_serial();
          answer.origin = ORIGIN_ANSWER + dest;
          answer.dest = id;
          answer.vc = VC_RESPONSE;
          answer.types.push_back(TYPE_HEAD_TAIL);
          answer.data.push_back(error_head(stamped, stamped[63:60]));
          delivery.partner = answer;
          answer.partner = delivery;
          pairs.push_back(delivery);
          expect_packet(answer);
        end
      end else if (down[dest] == LINK_DOWN || head[63:60] != generation[dest]) begin
        stale_sent[dest]++;
        return;
      end

      // a request that the token bucket or a moving entry alone decides
      if (reason == OUTCOME_EITHER) begin
        answer = new();
        answer.serial = next_serial();
        answer.origin = ORIGIN_MONITOR + id;
        answer.dest = id;
        answer.vc = VC_RESPONSE;
        answer.types.push_back(TYPE_HEAD_TAIL);
        answer.data.push_back(error_head(head, generation[id]));
        answer.record = expect_record(id, head, vc, p.either_reason != 0 ? p.either_reason : int'(REASON_RATE), 1);
        delivery.record = answer.record;
        delivery.partner = answer;
        answer.partner = delivery;
        pairs.push_back(delivery);
        expect_packet(answer);
      end
      expect_packet(delivery);
      if (!flit_type[1]) building[id][vc] = delivery;
    endfunction

    // Match a head arriving at chiplet dest with the oldest packet of its stream
    function packet arrival(int dest, logic vc, logic [1:0] flit_type, logic [63:0] head);
      int found_queue;
      int found_index;
      packet p;
      found_queue = -1;
      found_index = -1;
      for (int s = int'(vc); s < STREAMS && found_queue < 0; s += 2) begin
        int q;
        q = dest * STREAMS + s;
        for (int i = 0; i < expected[q].items.size(); i++) begin
          if (expected[q].items[i].data[0][59:0] == head[59:0] && expected[q].items[i].types[0] == flit_type) begin
            found_queue = q;
            found_index = i;
            break;
          end
        end
      end
      if (found_queue < 0) begin
        fail($sformatf("chiplet %0d received an unexpected %s on VC %0d: head %016h", dest,
                       flit_type == TYPE_HEAD_TAIL ? "single flit" : "packet", vc, head));
        if (debug) begin
          for (int s = int'(vc); s < STREAMS; s += 2) begin
            foreach (expected[dest * STREAMS + s].items[i]) begin
              $display("    waiting: %s", expected[dest * STREAMS + s].items[i].describe());
            end
          end
        end
        return null;
      end

      // earlier packets of the same stream can no longer arrive
      for (int i = 0; i < found_index; i++) begin
        packet skipped;
        skipped = expected[found_queue].items[i];
        if (!skipped.optional && skipped.partner == null) begin
          fail($sformatf("chiplet %0d: %s overtook %s, or the earlier one was lost", dest,
                         expected[found_queue].items[found_index].describe(), skipped.describe()));
        end
      end
      p = expected[found_queue].items[found_index];
      if (debug) $display("    chiplet %0d receives %s at position %0d", dest, p.describe(), found_index);
      for (int i = 0; i <= found_index; i++) begin
        void'(expected[found_queue].items.pop_front());
      end

      if (head[63:60] != p.data[0][63:60]) begin
        fail($sformatf("chiplet %0d: generation %0h where %0h was expected in %s", dest, head[63:60],
                       p.data[0][63:60], p.describe()));
      end

      // settle a request that either passes or meets an empty bucket
      if (p.partner != null) begin
        if (p.partner.resolved) begin
          fail($sformatf("chiplet %0d: %s arrived after its other outcome", dest, p.describe()));
        end
        p.resolved = 1;
        remove_packet(p.partner);
        if (p.record != null) begin
          if (head[8:6] == OP_ERROR) p.record.maybe = 0;
          else p.record.dropped = 1;
        end
        if (head[8:6] != OP_ERROR) pass_times.push_back($realtime);
      end
      delivered[dest]++;
      return p;
    endfunction

    // Chiplet reset: no old response reaches it, an old request may still arrive or be
    // answered by the link-down sink, and its own packets may be cut
    function void chiplet_reset(int id);
      generation[id] = generation[id] + 4'd1;
      clear_frames(id);
      for (int s = 0; s < STREAMS; s++) begin
        int q;
        q = id * STREAMS + s;

        // go forward, since the answers of one origin come back in the order of its requests
        foreach (expected[q].items[i]) begin
          packet p;
          p = expected[q].items[i];
          if (p.partner != null) begin
            p.cancelled = 1;
            p.partner.cancelled = 1;
            p.partner.optional = 1;
          end
          if (p.vc == VC_REQUEST && is_request(p.data[0])) begin
            p.optional = 1;
            p.may_cut = 1;
            if (p.partner == null) begin
              packet answer;
              answer = new();
              answer.serial = next_serial();
              answer.origin = ORIGIN_ANSWER + id;
              answer.dest = p.origin;
              answer.vc = VC_RESPONSE;
              answer.optional = 1;
              answer.types.push_back(TYPE_HEAD_TAIL);
              answer.data.push_back(error_head(p.data[0], p.data[0][63:60]));
              expect_packet(answer);
            end
          end
        end
        for (int i = expected[q].items.size() - 1; i >= 0; i--) begin
          if (!(expected[q].items[i].vc == VC_REQUEST && is_request(expected[q].items[i].data[0]))) begin
            expected[q].items.delete(i);
          end
        end
      end
      foreach (expected[q]) begin
        foreach (expected[q].items[i]) begin
          if (expected[q].items[i].origin == id) begin
            expected[q].items[i].optional = 1;
            expected[q].items[i].may_cut = 1;
          end
        end
      end
    endfunction

    // Fabric reset: everything in flight may be lost or cut
    function void fabric_reset();
      foreach (expected[q]) begin
        foreach (expected[q].items[i]) begin
          expected[q].items[i].optional = 1;
          expected[q].items[i].may_cut = 1;
          expected[q].items[i].cancelled = 1;
        end
      end
      for (int c = 0; c < CHIPLETS; c++) begin
        generation[c] = '0;
        tables[c].clear();
        records[c].delete();
        carried[c] = 0;
        limbo[c] = 1;
        clear_frames(c);
      end
      denials = 0;
      lost_total = 0;
    endfunction

    // Forget packets that can no longer arrive
    function void purge_optional();
      foreach (expected[q]) begin
        for (int i = expected[q].items.size() - 1; i >= 0; i--) begin
          if (expected[q].items[i].optional) expected[q].items.delete(i);
        end
      end
    endfunction

    function int waiting();
      int total;
      total = 0;
      foreach (expected[q]) begin
        foreach (expected[q].items[i]) begin
          if (!expected[q].items[i].optional && expected[q].items[i].partner == null) total++;
        end
      end
      foreach (pairs[i]) begin
        if (!pairs[i].cancelled && !pairs[i].resolved && !pairs[i].partner.resolved) total++;
      end
      return total;
    endfunction

    // Report every packet that never arrived
    function void final_check();
      int shown;
      shown = 0;
      foreach (expected[q]) begin
        foreach (expected[q].items[i]) begin
          if (!expected[q].items[i].optional && expected[q].items[i].partner == null) begin
            if (shown < 10) begin
              fail($sformatf("chiplet %0d never received %s", q / STREAMS, expected[q].items[i].describe()));
            end
            shown++;
          end
        end
      end
      foreach (pairs[i]) begin
        if (!pairs[i].cancelled && !pairs[i].resolved && !pairs[i].partner.resolved) begin
          fail($sformatf("request %s was neither delivered nor answered with ERROR", pairs[i].describe()));
        end
      end
      if (shown > 10) fail($sformatf("%0d packets in all never arrived", shown));
    endfunction

    // Drop records of requests that passed, keep the rest in order
    function void settle_records();
      for (int c = 0; c < CHIPLETS; c++) begin
        for (int i = records[c].size() - 1; i >= 0; i--) begin
          if (records[c][i].dropped) records[c].delete(i);
        end
      end
    endfunction

    function int records_waiting();
      int total;
      total = 0;
      for (int c = 0; c < CHIPLETS; c++) total += records[c].size();
      return total;
    endfunction
  endclass

  // Chiplet behind one PHY: credit-based sender, receiver and optional responder
  class chiplet;
    int id;
    board sb;

    // traffic settings
    bit enabled;
    int request_percent;
    int queue_limit;
    int write_percent;
    int max_length;
    int min_length;
    int dest_mode;
    int fixed_dest;
    bit responses_only;
    bit answer;
    realtime latency_ns;
    int consume_percent;
    int response_limit;

    // link state
    packet out_q[2][$];
    int credits[2];
    int given[2];
    int occupied[2];
    int pending[2];
    bit was_up;
    bit open[2];
    packet open_match[2];
    logic [1:0] open_types[2][$];
    logic [63:0] open_data[2][$];
    int response_flits;

    // pin values for the next cycle
    logic send_valid;
    logic send_vc;
    logic [1:0] send_type;
    logic [63:0] send_data;
    logic [1:0] send_credit;

    // flit presented against the rules in the next cycle out of reset
    bit rogue_armed;
    logic rogue_vc;
    logic [1:0] rogue_type;
    logic [63:0] rogue_data;

    // flit sent in the next cycle of an up link without a slot credit, unknown to the scoreboard
    bit stray_armed;
    logic stray_vc;
    logic [1:0] stray_type;
    logic [63:0] stray_data;

    bit trace;
    bit excess_reported[2];

    // counts
    longint cycles;
    longint sent_flits;
    longint received_flits;
    int cut_packets;

    function new(int id, board sb);
      this.id = id;
      this.sb = sb;
      enabled = 0;
      request_percent = 0;
      queue_limit = 2;
      write_percent = 50;
      max_length = 7;
      min_length = 0;
      dest_mode = 0;
      fixed_dest = 0;
      responses_only = 0;
      answer = 0;
      latency_ns = 0.0;
      consume_percent = 100;
      response_limit = 32;
      cycles = 0;
      sent_flits = 0;
      received_flits = 0;
      cut_packets = 0;
      rogue_armed = 0;
      stray_armed = 0;
      trace = 0;
      excess_reported[0] = 0;
      excess_reported[1] = 0;
      reset_state();
    endfunction

    function void reset_state();
      for (int v = 0; v < 2; v++) begin
        out_q[v].delete();
        credits[v] = 0;
        given[v] = 0;
        occupied[v] = 0;
        pending[v] = 0;
        open[v] = 0;
        open_match[v] = null;
        open_types[v].delete();
        open_data[v].delete();
      end
      was_up = 0;
      response_flits = 0;
      send_valid = 0;
      send_vc = 0;
      send_type = '0;
      send_data = '0;
      send_credit = '0;
    endfunction

    function void fail(string message);
      sb.fail($sformatf("chiplet %0d: %s", id, message));
    endfunction

    // One chiplet clock edge, inputs as sampled at the edge
    function void cycle(bit rst_n, bit link_up, logic [1:0] credit_in, bit valid_in, bit vc_in,
                        logic [1:0] type_in, logic [63:0] data_in);
      send_valid = 0;
      send_vc = 0;
      send_type = '0;
      send_data = '0;
      send_credit = '0;
      if (!rst_n) begin
        sb.limbo[id] = 0;
        reset_state();
        return;
      end
      cycles++;

      // drive the rogue flit while the link is still down
      if (rogue_armed) begin
        rogue_armed = 0;
        send_valid = 1;
        send_vc = rogue_vc;
        send_type = rogue_type;
        send_data = rogue_data;
        if (link_up) fail("the link was already up in the first cycle out of reset");
      end

      // link down: only error tails, no credits
      if (!link_up) begin
        if (was_up) link_lost();
        was_up = 0;
        if (valid_in) receive_while_down(vc_in, type_in, data_in);
        return;
      end
      if (!was_up) link_gained();
      was_up = 1;

      // slot credits from the tile
      for (int v = 0; v < 2; v++) begin
        if (credit_in[v]) begin
          credits[v]++;
          // report an excess credit once and leave it unused
          if (credits[v] > LOCAL_DEPTH) begin
            if (!excess_reported[v]) begin
              fail($sformatf("was given slot credit %0d on VC %0d, more than LOCAL_DEPTH", credits[v], v));
            end
            excess_reported[v] = 1;
            credits[v] = LOCAL_DEPTH;
          end
        end
      end

      if (valid_in) receive(vc_in, type_in, data_in);
      consume();
      make_traffic();
      if (stray_armed) begin
        stray_armed = 0;
        send_valid = 1;
        send_vc = stray_vc;
        send_type = stray_type;
        send_data = stray_data;
      end else begin
        send();
      end

      // return buffer credits
      for (int v = 0; v < 2; v++) begin
        if (pending[v] > 0) begin
          send_credit[v] = 1;
          pending[v]--;
          given[v]++;
        end
      end

      if (trace && (credit_in != 0 || valid_in || send_valid || send_credit != 0)) begin
        $write("[%9.3f ns] chiplet %0d: slot credit in %b (held %0d %0d), rx %b vc %0d type %0d %016h, ",
               $realtime, id, credit_in, credits[0], credits[1], valid_in, vc_in, type_in, data_in);
        $display("tx %b vc %0d type %0d %016h, buffer credit out %b (tile holds %0d %0d)",
                 send_valid, send_vc, send_type, send_data, send_credit, given[0], given[1]);
      end
    endfunction

    function void link_lost();
      sb.limbo[id] = 0;
      for (int v = 0; v < 2; v++) begin
        credits[v] = 0;
        given[v] = 0;
        occupied[v] = 0;
        pending[v] = 0;
        if (out_q[v].size() > 0 && out_q[v][0].sent > 0) begin
          if (v == 1) response_flits -= out_q[v][0].types.size() - out_q[v][0].sent;
          void'(out_q[v].pop_front());
        end
      end
    endfunction

    function void link_gained();
      for (int v = 0; v < 2; v++) begin
        if (open[v]) begin
          fail($sformatf("a packet on VC %0d was left open across the link going down", v));
          open[v] = 0;
        end
        pending[v] = RECEIVE_DEPTH;
      end
    endfunction

    function void receive_while_down(logic vc, logic [1:0] flit_type, logic [63:0] data);
      if (flit_type == TYPE_TAIL && data == ERROR_TAIL && open[vc]) begin
        close_cut(vc);
      end else begin
        fail($sformatf("flit type %0d data %016h on VC %0d while the link is down", flit_type, data, vc));
      end
    endfunction

    function void receive(logic vc, logic [1:0] flit_type, logic [63:0] data);
      received_flits++;
      if (given[vc] == 0) begin
        fail($sformatf("flit on VC %0d without a buffer credit", vc));
      end else begin
        given[vc]--;
      end
      occupied[vc]++;

      if (flit_type == TYPE_TAIL && data == ERROR_TAIL && open[vc]) begin
        close_cut(vc);
        return;
      end

      // head starts a packet
      if (flit_type[0]) begin
        if (open[vc]) begin
          fail($sformatf("head %016h on VC %0d inside an open packet", data, vc));
        end
        open[vc] = 1;
        open_types[vc].delete();
        open_data[vc].delete();
        open_match[vc] = sb.arrival(id, vc, flit_type, data);
      end else if (!open[vc]) begin
        fail($sformatf("flit type %0d data %016h on VC %0d with no open packet", flit_type, data, vc));
        return;
      end else if (open_match[vc] != null) begin
        int index;
        index = open_data[vc].size();
        if (index >= open_match[vc].data.size()) begin
          fail($sformatf("flit %0d of %s is one too many", index, open_match[vc].describe()));
        end else if (open_match[vc].data[index] != data || open_match[vc].types[index] != flit_type) begin
          fail($sformatf("flit %0d of %s: type %0d data %016h, expected type %0d data %016h", index,
                         open_match[vc].describe(), flit_type, data, open_match[vc].types[index],
                         open_match[vc].data[index]));
        end
      end
      open_types[vc].push_back(flit_type);
      open_data[vc].push_back(data);
      if (flit_type[1]) complete(vc);
    endfunction

    // Let packets being received from an origin (or any, with -1) end in an error tail
    function void relax_open(int origin);
      for (int v = 0; v < 2; v++) begin
        if (open_match[v] != null && (origin < 0 || open_match[v].origin == origin)) begin
          open_match[v].may_cut = 1;
        end
      end
    endfunction

    function void close_cut(logic vc);
      cut_packets++;
      if (open_match[vc] != null && !open_match[vc].may_cut) begin
        fail($sformatf("%s was cut by an error tail", open_match[vc].describe()));
      end
      open[vc] = 0;
      open_match[vc] = null;
    endfunction

    function void complete(logic vc);
      logic [63:0] head;
      open[vc] = 0;
      if (open_match[vc] != null && open_data[vc].size() < open_match[vc].data.size()) begin
        fail($sformatf("%s ended after %0d flits", open_match[vc].describe(), open_data[vc].size()));
      end
      open_match[vc] = null;
      head = open_data[vc][0];
      if (answer && vc == VC_REQUEST && is_request(head)) respond(head);
    endfunction

    // Queue the answer to a request, echoing its tag and generation
    function void respond(logic [63:0] request);
      packet p;
      int length;
      logic [2:0] opcode;
      length = head_length(request);
      opcode = request[8:6] == OP_READ ? OP_READ_DATA : OP_WRITE_ACK;
      p = new();
      p.serial = sb.next_serial();
      p.origin = id;
      p.vc = VC_RESPONSE;
      p.ready_ns = $realtime + latency_ns;
      p.data.push_back(make_head(head_source(request), id, opcode, opcode == OP_READ_DATA ? length : 0,
                                 request[19:12], request[59:20], request[63:60]));
      if (opcode == OP_READ_DATA) begin
        p.types.push_back(TYPE_HEAD);
        for (int w = 0; w <= length; w++) begin
          p.types.push_back(w == length ? TYPE_TAIL : TYPE_BODY);
          p.data.push_back({p.serial[31:0], 8'hd0 | 8'(id), 8'(w), 16'h5a5a});
        end
      end else begin
        p.types.push_back(TYPE_HEAD_TAIL);
      end
      enqueue(p);
    endfunction

    // Free buffer slots; a responder takes requests only while it has room for answers
    function void consume();
      for (int v = 0; v < 2; v++) begin
        if (occupied[v] > 0 && $urandom_range(99) < consume_percent) begin
          if (!(v == 0 && answer && response_flits >= response_limit)) begin
            occupied[v]--;
            pending[v]++;
          end
        end
      end
    endfunction

    function int pick_dest();
      int dest;
      case (dest_mode)
        1: begin
          dest = $urandom_range(1) ? DRAM_EAST : DRAM_WEST;
          if (dest == id) dest = dest == DRAM_EAST ? DRAM_WEST : DRAM_EAST;
        end
        2: dest = fixed_dest;
        default: begin
          dest = $urandom_range(CHIPLETS - 2);
          if (dest >= id) dest++;
        end
      endcase
      return dest;
    endfunction

    // Build a request (or, for a response stream, an unsolicited answer)
    function packet make_packet(int dest, logic [2:0] opcode, int length, logic [39:0] address);
      packet p;
      bit has_data;
      p = new();
      p.serial = sb.next_serial();
      p.origin = id;
      p.vc = (opcode == OP_READ || opcode == OP_WRITE) ? VC_REQUEST : VC_RESPONSE;
      p.ready_ns = 0.0;
      p.data.push_back(make_head(dest, id, opcode, length, p.serial[7:0], address,
                                 p.vc == VC_REQUEST ? 4'ha : sb.generation[dest]));
      has_data = opcode == OP_WRITE || opcode == OP_READ_DATA;
      if (has_data) begin
        p.types.push_back(TYPE_HEAD);
        for (int w = 0; w <= length; w++) begin
          p.types.push_back(w == length ? TYPE_TAIL : TYPE_BODY);
          p.data.push_back({p.serial[31:0], 8'hc0 | 8'(id), 8'(w), 16'ha5a5});
        end
      end else begin
        p.types.push_back(TYPE_HEAD_TAIL);
      end
      return p;
    endfunction

    // Address of a generated request: a page of its own, first word of the page
    function logic [39:0] fresh_address();
      int number;
      number = sb.next_serial();
      return {id[2:0], number[24:0], 12'h000};
    endfunction

    function void make_traffic();
      int dest;
      int length;
      logic [2:0] opcode;
      packet p;
      if (!enabled) return;
      if (out_q[responses_only ? 1 : 0].size() >= queue_limit) return;
      if ($urandom_range(99) >= request_percent) return;
      dest = pick_dest();
      length = $urandom_range(max_length, min_length);
      if (responses_only) opcode = OP_READ_DATA;
      else opcode = $urandom_range(99) < write_percent ? OP_WRITE : OP_READ;
      p = make_packet(dest, opcode, length, fresh_address());
      enqueue(p);
    endfunction

    // Queue a packet; raw flits keep their order across both VCs
    function void enqueue(packet p);
      int q;
      q = p.raw ? 0 : int'(p.vc);
      if (q == 1) response_flits += p.types.size() - p.sent;
      out_q[q].push_back(p);
    endfunction

    function bit idle();
      return out_q[0].size() == 0 && out_q[1].size() == 0;
    endfunction

    // Send one flit of a queue whose front packet holds a credit
    function void send();
      bit ready[2];
      int pick;
      packet p;
      for (int q = 0; q < 2; q++) begin
        ready[q] = out_q[q].size() > 0 && out_q[q][0].ready_ns <= $realtime
                   && credits[int'(out_q[q][0].vc)] > 0;
      end
      if (ready[0] && ready[1]) pick = $urandom_range(1);
      else if (ready[0]) pick = 0;
      else if (ready[1]) pick = 1;
      else return;

      p = out_q[pick][0];
      sb.flit_sent(id, p, p.sent);
      send_valid = 1;
      send_vc = p.vc;
      send_type = p.types[p.sent];
      send_data = p.data[p.sent];
      credits[int'(p.vc)]--;
      p.sent++;
      sent_flits++;
      if (pick == 1) response_flits--;
      if (p.sent == p.types.size()) void'(out_q[pick].pop_front());
    endfunction
  endclass

endpackage
