// Security monitor on the local input

module noc_monitor
  import noc_pkg::*;
#(
  parameter int LOCAL_DEPTH = 14,
  parameter int SINK_DEPTH = 4,
  parameter int PAGE_COPIES = 4,
  localparam int HELD_W = $clog2(LOCAL_DEPTH + 1),
  localparam int SINK_COUNT_W = $clog2(SINK_DEPTH + 1)
) (
  input  logic                    clk,
  input  logic                    table_clk,
  input  logic                    rst,
  input  logic                    boundary_rst,
  input  logic                    test_enable,
  input  logic [2:0]              tile_id,
  input  logic [GEN_W-1:0]        generation,
  input  logic                    link_up,
  input  logic                    lir_valid,
  input  logic                    lir_vc,
  input  logic [1:0]              lir_type,
  input  logic [FLIT_W-1:0]       lir_data,
  input  logic [PAGE_COPIES-1:0][PAGE_W-1:0] lir_page,
  input  logic [VC_COUNT-1:0]     slot_free,
  input  logic [VC_COUNT-1:0]     slot_credited,
  output logic [VC_COUNT-1:0]     slot_taken,
  output logic [HELD_W-1:0]       held_count,
  output logic [VC_COUNT-1:0]     staged,
  output logic                    closing,
  input  logic                    sink_push,
  input  logic [FLIT_W-1:0]       sink_head,
  output logic [SINK_COUNT_W-1:0] sink_count,
  output logic                    sink_busy,
  output logic                    lin_valid,
  output logic                    lin_vc,
  output logic [1:0]              lin_type,
  output logic [FLIT_W-1:0]       lin_data,
  output logic                    errq_valid,
  output logic [FLIT_W-1:0]       errq_data,
  input  logic                    errq_pop,
  input  logic                    cfg_wr_en,
  input  logic [6:0]              cfg_wr_addr,
  input  logic [31:0]             cfg_wr_data,
  input  logic                    cfg_epoch,
  output logic                    cfg_rec_valid,
  output logic [63:0]             cfg_rec_data,
  input  logic                    cfg_rec_ack
);

  localparam int ENTRIES = 16;
  localparam int ERROR_W = GEN_W + ADDR_W + 8 + 3 + 3;
  localparam int HEAD_FIELDS_W = ADDR_W + 3 + 3;

  // Keep the response fields of a request head, with source and destination swapped
  function automatic logic [ERROR_W-1:0] error_fields(logic [FLIT_W-1:0] request, logic [GEN_W-1:0] stamp);
    // verilator lint_off UNUSEDSIGNAL
    logic [FLIT_W-1:0] head;
    // verilator lint_on UNUSEDSIGNAL
    head = request;
    return {stamp, head[HEAD_ADDR_LSB +: ADDR_W], head[HEAD_TAG_LSB +: 8],
        head[HEAD_DEST_LSB +: 3], head[HEAD_SRC_LSB +: 3]};
  endfunction

  // Single-flit ERROR response with length 0
  function automatic logic [FLIT_W-1:0] error_flit(logic [ERROR_W-1:0] fields);
    return {fields[ERROR_W-1 -: GEN_W + ADDR_W + 8], 3'd0, OP_ERROR, fields[5:0]};
  endfunction

  // Register the configuration port
  // The port leaves half a cycle, too little for the decode into the staging and bucket
  // registers, so a write takes effect one cycle after it is seen.
  logic config_clk;
  logic write_valid;
  logic [6:0] write_address;
  logic [31:0] write_word;
  logic epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      epoch <= 1'b0;
    end else begin
      write_valid <= cfg_wr_en;
      epoch <= cfg_epoch;
    end
  end

  noc_clock_gate u_config_gate (
    .clk(clk),
    .enable(cfg_wr_en),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    write_address <= cfg_wr_addr;
    write_word <= cfg_wr_data;
  end

  // Decode the write
  logic range_write;
  logic bucket_write;
  logic stage_clk;
  logic [PAGE_W-1:0] stage_base;
  logic [PAGE_W-1:0] stage_limit;
  logic [31:0] stage_bucket;
  logic entry_commit;
  logic bucket_commit;
  logic stage_load;

  assign range_write = write_valid && !write_address[6];
  assign bucket_write = write_valid && write_address[6];
  assign entry_commit = range_write && write_address[1:0] == 2'd2;
  assign bucket_commit = bucket_write && write_address[0];
  assign stage_load = range_write && !write_address[1] || bucket_write && !write_address[0];

  // Stage the words that commit later, and clear them in reset
  noc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load || rst),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_base <= '0;
      stage_limit <= '0;
      stage_bucket <= '0;
    end else if (write_address[6]) begin
      stage_bucket <= write_word;
    end else if (write_address[0]) begin
      stage_limit <= write_word[PAGE_W-1:0];
    end else begin
      stage_base <= write_word[PAGE_W-1:0];
    end
  end

  // M1: compare the header in the local input register with every entry
  // The page bounds and the rest of each entry are registered apart and joined in M2, as
  // one compare of all three would not fit the cycle behind the page bits' fan-out.
  logic [ENTRIES-1:0] above_base;
  logic [ENTRIES-1:0] below_limit;
  logic [ENTRIES-1:0] rule_match;
  logic [2:0] lir_opcode;
  logic lir_single;
  logic lir_class_bad;
  logic lir_boundary_bad;

  assign lir_opcode = lir_data[HEAD_OPCODE_LSB +: 3];

  noc_range_table #(
    .ENTRIES(ENTRIES),
    .PAGE_COPIES(PAGE_COPIES)
  ) u_table (
    .clk(table_clk),
    .rst(rst),
    .test_enable(test_enable),
    .commit(entry_commit),
    .commit_entry(write_address[5:2]),
    .commit_base(stage_base),
    .commit_limit(stage_limit),
    .commit_mask(write_word[7:0]),
    .commit_destination(write_word[10:8]),
    .commit_read(write_word[16]),
    .commit_write(write_word[17]),
    .commit_valid(write_word[31]),
    .page(lir_page),
    .source(lir_data[HEAD_SRC_LSB +: 3]),
    .destination(lir_data[HEAD_DEST_LSB +: 3]),
    .write_request(lir_opcode == OP_WRITE),
    .above_base(above_base),
    .below_limit(below_limit),
    .rule_match(rule_match)
  );

  // Check the opcode against the VC, and the head's tail bit against the opcode
  assign lir_single = lir_opcode == OP_READ || lir_opcode == OP_WRITE_ACK || lir_opcode == OP_ERROR;
  assign lir_class_bad = (lir_vc == VC_REQUEST
      ? !(lir_opcode == OP_READ || lir_opcode == OP_WRITE)
      : !(lir_opcode == OP_READ_DATA || lir_opcode == OP_WRITE_ACK || lir_opcode == OP_ERROR))
      || lir_type[1] != lir_single;

  // Check the page crossing and the word alignment
  assign lir_boundary_bad = 10'(lir_data[HEAD_ADDR_LSB + 3 +: 9]) + 10'(lir_data[HEAD_LENGTH_LSB +: 3]) > 10'd511
      || lir_data[HEAD_ADDR_LSB +: 3] != 3'd0;

  logic m1_valid;
  logic m1_vc;
  logic [1:0] m1_type;
  logic [FLIT_W-1:0] m1_data;
  logic [ENTRIES-1:0] m1_above_base;
  logic [ENTRIES-1:0] m1_below_limit;
  logic [ENTRIES-1:0] m1_rule_match;
  logic m1_class_bad;
  logic m1_source_bad;
  logic m1_self_bad;
  logic m1_boundary_bad;

  always_ff @(posedge clk) begin
    if (rst || boundary_rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= lir_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lir_valid) begin
      m1_vc <= lir_vc;
      m1_type <= lir_type;
      m1_data <= lir_data;
      m1_above_base <= above_base;
      m1_below_limit <= below_limit;
      m1_rule_match <= rule_match;
      m1_class_bad <= lir_class_bad;
      m1_source_bad <= lir_data[HEAD_SRC_LSB +: 3] != tile_id;
      m1_self_bad <= lir_data[HEAD_DEST_LSB +: 3] == tile_id;
      m1_boundary_bad <= lir_boundary_bad;
    end
  end

  // M2: decide, in the order of the reason codes
  logic m2_flit;
  logic m2_head;
  logic m2_tail;
  logic m2_request;
  logic range_hit;
  logic rate_empty;
  logic [VC_COUNT-1:0] packet_open;
  logic [VC_COUNT-1:0] packet_drop;
  logic [VC_COUNT-1:0] overrun;
  logic [VC_COUNT-1:0][2:0] words_left;
  logic [VC_COUNT-1:0][HEAD_FIELDS_W-1:0] open_head;
  logic framing_bad;
  logic overrun_first;
  logic last_word;
  logic [2:0] reason;
  logic deny;
  logic pass;
  logic take_token;
  logic errq_push;
  logic [1:0] pass_type;
  logic [2:0] record_opcode;
  logic [HEAD_FIELDS_W-1:0] record_fields;

  assign m2_flit = m1_valid && !boundary_rst && slot_credited[m1_vc];
  assign m2_head = m1_type[0];
  assign m2_tail = m1_type[1];
  assign m2_request = m1_vc == VC_REQUEST;
  assign framing_bad = m2_head == packet_open[m1_vc];
  assign range_hit = |(m1_above_base & m1_below_limit & m1_rule_match);

  // Find the last data word of an open packet, and the first flit beyond it
  assign last_word = packet_open[m1_vc] && !packet_drop[m1_vc] && words_left[m1_vc] == '0;
  assign overrun_first = !m2_head && overrun[m1_vc];

  always_comb begin
    reason = '0;
    if (framing_bad || overrun_first) begin
      reason = REASON_FRAMING;
    end else if (m2_head) begin
      if (m1_class_bad) begin
        reason = REASON_CLASS;
      end else if (m1_source_bad) begin
        reason = REASON_SOURCE;
      end else if (m1_self_bad) begin
        reason = REASON_SELF;
      end else if (m2_request && m1_boundary_bad) begin
        reason = REASON_BOUNDARY;
      end else if (m2_request && !range_hit) begin
        reason = REASON_NO_ENTRY;
      end else if (m2_request && rate_empty) begin
        reason = REASON_RATE;
      end
    end
  end

  assign deny = m2_flit && reason != '0;
  assign pass = m2_flit && reason == '0 && (m2_head || !packet_drop[m1_vc]);
  assign take_token = m2_flit && m2_head && m2_request && reason == '0;
  assign errq_push = deny && m2_head && m2_request;

  // Return the promised slot of every credited flit, dropped or not
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_taken
    assign slot_taken[v] = m2_flit && m1_vc == v[0];
  end

  // Follow each VC's packet on the chiplet stream
  // A denied head opens its packet in drop state, a framing fault leaves the state alone.
  // Only WRITE and READ_DATA heads pass the class check as HEAD, so every allowed packet
  // is counted. The word after the last one puts the packet in drop state up to the
  // chiplet's own tail, and the first flit dropped that way is logged.
  always_ff @(posedge clk) begin
    if (rst || boundary_rst) begin
      packet_open <= '0;
      packet_drop <= '0;
      overrun <= '0;
      words_left <= '0;
    end else if (m2_flit && !framing_bad) begin
      if (m2_head && !m2_tail) begin
        packet_open[m1_vc] <= 1'b1;
        packet_drop[m1_vc] <= deny;
        words_left[m1_vc] <= m1_data[HEAD_LENGTH_LSB +: 3];
      end else if (m2_tail) begin
        packet_open[m1_vc] <= 1'b0;
        packet_drop[m1_vc] <= 1'b0;
        overrun[m1_vc] <= 1'b0;
      end else if (packet_drop[m1_vc]) begin
        overrun[m1_vc] <= 1'b0;
      end else if (last_word) begin
        packet_drop[m1_vc] <= 1'b1;
        overrun[m1_vc] <= 1'b1;
      end else begin
        words_left[m1_vc] <= words_left[m1_vc] - 3'd1;
      end
    end
  end

  // Keep the head fields of each open packet for its overrun record
  always_ff @(posedge clk) begin
    if (m2_flit && m2_head && !m2_tail && !packet_open[m1_vc]) begin
      open_head[m1_vc] <= {m1_data[HEAD_ADDR_LSB +: ADDR_W], m1_data[HEAD_SRC_LSB +: 3], m1_data[HEAD_DEST_LSB +: 3]};
    end
  end

  // Cut the packet at its length
  assign pass_type = last_word ? TYPE_TAIL : m1_type;

  noc_token_bucket u_bucket (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .commit(bucket_commit),
    .commit_refill(stage_bucket[15:0]),
    .commit_depth(stage_bucket[31:16]),
    .commit_count(write_word[15:0]),
    .commit_enable(write_word[31]),
    .epoch(epoch),
    .take(take_token),
    .empty(rate_empty)
  );

  // Queue the ERROR response of a denied request for the local output
  logic [ERROR_W-1:0] errq_front;

  noc_error_queue #(
    .DEPTH(LOCAL_DEPTH),
    .WIDTH(ERROR_W)
  ) u_error_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push(errq_push),
    .push_data(error_fields(m1_data, generation)),
    .pop(errq_pop),
    .valid(errq_valid),
    .front(errq_front),
    .count(held_count)
  );

  assign errq_data = error_flit(errq_front);

  // Log every denial, an overrun with the fields of its packet's head
  // The opcode of an overrun follows from its VC, since only WRITE and READ_DATA are counted.
  always_comb begin
    if (overrun_first) begin
      record_opcode = m2_request ? OP_WRITE : OP_READ_DATA;
      record_fields = open_head[m1_vc];
    end else begin
      record_opcode = m1_data[HEAD_OPCODE_LSB +: 3];
      record_fields = {m1_data[HEAD_ADDR_LSB +: ADDR_W], m1_data[HEAD_SRC_LSB +: 3], m1_data[HEAD_DEST_LSB +: 3]};
    end
  end

  noc_violation_record u_record (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .log_valid(deny),
    .log_data({reason, m1_vc, record_opcode, record_fields[5:3], record_fields[2:0],
        record_fields[HEAD_FIELDS_W-1 -: ADDR_W]}),
    .ack(cfg_rec_ack),
    .record_valid(cfg_rec_valid),
    .record_data(cfg_rec_data)
  );

  // Queue request heads that reached a link that is down
  logic sink_valid;
  logic [ERROR_W-1:0] sink_front;
  logic sink_write;

  noc_error_queue #(
    .DEPTH(SINK_DEPTH),
    .WIDTH(ERROR_W)
  ) u_sink_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push(sink_push),
    .push_data(error_fields(sink_head, sink_head[HEAD_GEN_LSB +: GEN_W])),
    .pop(sink_write),
    .valid(sink_valid),
    .front(sink_front),
    .count(sink_count)
  );

  assign sink_busy = sink_valid;

  // Stage each VC's flits one deep, and hold back the word before a packet's last
  // A packet that a boundary reset cuts then always misses that word and reaches its
  // receiver shorter than its length, which tells it from a whole packet whatever the data.
  // An arriving flit writes the staged one of its VC and takes its place, so the local
  // input still takes at most one flit a cycle, and a staged flit that isn't held goes
  // out in the next cycle without an arrival.
  logic [VC_COUNT-1:0] stage_valid;
  logic [VC_COUNT-1:0] stage_hold;
  logic [VC_COUNT-1:0][1:0] stage_type;
  logic [VC_COUNT-1:0][FLIT_W-1:0] stage_data;
  logic [VC_COUNT-1:0] stage_ready;
  logic [FLIT_W-1:0] pass_data;
  logic pass_hold;
  logic pass_direct;
  logic release_write;
  logic release_vc;

  always_comb begin
    pass_data = m1_data;
    if (m2_head && m2_request) begin
      pass_data[HEAD_GEN_LSB +: GEN_W] = generation;
    end
  end

  assign pass_hold = pass_type == TYPE_HEAD ? m1_data[HEAD_LENGTH_LSB +: 3] == '0
      : pass_type == TYPE_BODY && words_left[m1_vc] == 3'd1;
  assign pass_direct = !stage_valid[m1_vc] && !pass_hold;
  assign stage_ready = stage_valid & ~stage_hold;
  assign release_write = !pass && |stage_ready;
  assign release_vc = !stage_ready[VC_REQUEST];
  assign staged = stage_valid;

  // Keep only a finished packet's tail across a boundary reset
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (boundary_rst) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        if (stage_type[v] != TYPE_TAIL || release_write && release_vc == v[0]) begin
          stage_valid[v] <= 1'b0;
        end
      end
    end else if (pass) begin
      stage_valid[m1_vc] <= !pass_direct;
    end else if (release_write) begin
      stage_valid[release_vc] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass && !pass_direct) begin
      stage_hold[m1_vc] <= pass_hold;
      stage_type[m1_vc] <= pass_type;
      stage_data[m1_vc] <= pass_data;
    end
  end

  // Write the local input: arrivals first, then staged flits, closing tails and link-down errors
  // The tails close packets that a boundary reset cut, and each needs a free slot.
  logic [VC_COUNT-1:0] lin_open;
  logic [VC_COUNT-1:0] close_ready;
  logic close_write;
  logic close_vc;
  logic write;
  logic write_vc;
  logic [1:0] write_type;
  logic [FLIT_W-1:0] write_data;

  assign close_ready = lin_open & ~stage_valid & slot_free & {VC_COUNT{!link_up}};
  assign close_write = !pass && !release_write && |close_ready;
  assign close_vc = !close_ready[VC_REQUEST];
  assign sink_write = !pass && !release_write && !close_write && sink_valid && slot_free[VC_RESPONSE];
  assign write = pass && (stage_valid[m1_vc] || !pass_hold) || release_write || close_write || sink_write;
  assign closing = |lin_open;

  always_comb begin
    if (pass && pass_direct) begin
      write_vc = m1_vc;
      write_type = pass_type;
      write_data = pass_data;
    end else if (pass || release_write) begin
      write_vc = pass ? m1_vc : release_vc;
      write_type = stage_type[write_vc];
      write_data = stage_data[write_vc];
    end else if (close_write) begin
      write_vc = close_vc;
      write_type = TYPE_TAIL;
      write_data = '1;
    end else begin
      write_vc = VC_RESPONSE;
      write_type = TYPE_HEAD_TAIL;
      write_data = error_flit(sink_front);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lin_valid <= 1'b0;
      lin_open <= '0;
    end else begin
      lin_valid <= write;
      if (write) begin
        if (write_type == TYPE_HEAD) begin
          lin_open[write_vc] <= 1'b1;
        end else if (write_type == TYPE_TAIL) begin
          lin_open[write_vc] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      lin_vc <= write_vc;
      lin_type <= write_type;
      lin_data <= write_data;
    end
  end

  // Check that tails and link-down errors only take free slots
  assert property (@(posedge clk) disable iff (rst) write |-> pass || release_write || slot_free[write_vc]);
  assert property (@(posedge clk) disable iff (rst) sink_write |-> !stage_valid[VC_RESPONSE]);
  assert property (@(posedge clk) disable iff (rst) pass && stage_valid[m1_vc] && stage_hold[m1_vc] |-> pass_type[1]);
  assert property (@(posedge clk) disable iff (rst || boundary_rst) m1_valid |-> slot_credited[m1_vc]);

endmodule
