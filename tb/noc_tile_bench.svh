// Tile testbench body

  import noc_pkg::*;
  import noc_tile_tb_pkg::*;

  localparam int LOCAL_DEPTH = 14;
  localparam int CHIPLET_DEPTH = 8;
  localparam int CPL_HALF_PS = 500;
  localparam int CPL_PHASE_PS = 311;
  localparam int VECTOR_WORDS = 8192;

  // tile ports
  logic fab_clk;
  logic fab_rst_n;
  logic cpl_clk;
  logic cpl_rst_n;
  logic shift_clk0;
  logic shift_clk1;
  logic shift_clk2;
  logic shift_clk3;
  logic test_mode;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic mesh_n_rx_valid, mesh_e_rx_valid, mesh_s_rx_valid, mesh_w_rx_valid;
  logic mesh_n_rx_vc, mesh_e_rx_vc, mesh_s_rx_vc, mesh_w_rx_vc;
  logic [1:0] mesh_n_rx_type, mesh_e_rx_type, mesh_s_rx_type, mesh_w_rx_type;
  logic [63:0] mesh_n_rx_data, mesh_e_rx_data, mesh_s_rx_data, mesh_w_rx_data;
  logic [1:0] mesh_n_rx_credit, mesh_e_rx_credit, mesh_s_rx_credit, mesh_w_rx_credit;
  logic mesh_n_tx_valid, mesh_e_tx_valid, mesh_s_tx_valid, mesh_w_tx_valid;
  logic mesh_n_tx_vc, mesh_e_tx_vc, mesh_s_tx_vc, mesh_w_tx_vc;
  logic [1:0] mesh_n_tx_type, mesh_e_tx_type, mesh_s_tx_type, mesh_w_tx_type;
  logic [63:0] mesh_n_tx_data, mesh_e_tx_data, mesh_s_tx_data, mesh_w_tx_data;
  logic [1:0] mesh_n_tx_credit, mesh_e_tx_credit, mesh_s_tx_credit, mesh_w_tx_credit;

  logic lcl_rx_valid;
  logic lcl_rx_vc;
  logic [1:0] lcl_rx_type;
  logic [63:0] lcl_rx_data;
  logic [1:0] lcl_rx_credit;
  logic lcl_tx_valid;
  logic lcl_tx_vc;
  logic [1:0] lcl_tx_type;
  logic [63:0] lcl_tx_data;
  logic [1:0] lcl_tx_credit;
  logic lcl_link_up;

  logic [2:0] cfg_tile_id;
  logic cfg_wr_en;
  logic [6:0] cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic cfg_epoch;
  logic cfg_rec_valid;
  logic [63:0] cfg_rec_data;
  logic cfg_rec_ack;

  // every output, to check that none moves while the tile's clocks are stopped
  localparam int OUTPUT_BITS = 4 * 70 + 68 + 2 + 1 + 65;
  logic [OUTPUT_BITS-1:0] tile_outputs;

  assign tile_outputs = {mesh_n_tx_valid, mesh_n_tx_vc, mesh_n_tx_type, mesh_n_tx_data, mesh_n_rx_credit,
                         mesh_e_tx_valid, mesh_e_tx_vc, mesh_e_tx_type, mesh_e_tx_data, mesh_e_rx_credit,
                         mesh_s_tx_valid, mesh_s_tx_vc, mesh_s_tx_type, mesh_s_tx_data, mesh_s_rx_credit,
                         mesh_w_tx_valid, mesh_w_tx_vc, mesh_w_tx_type, mesh_w_tx_data, mesh_w_rx_credit,
                         lcl_tx_valid, lcl_tx_vc, lcl_tx_type, lcl_tx_data, lcl_rx_credit, lcl_link_up,
                         cfg_rec_valid, cfg_rec_data};

  // mesh ports as arrays, index = port number
  logic rx_valid [4];
  logic rx_vc [4];
  logic [1:0] rx_type [4];
  logic [63:0] rx_data [4];
  logic [1:0] tx_credit [4];
  logic [1:0] rx_credit [4];
  logic tx_valid [4];
  logic tx_vc [4];
  logic [1:0] tx_type [4];
  logic [63:0] tx_data [4];

  assign mesh_n_rx_valid = rx_valid[PORT_N];
  assign mesh_e_rx_valid = rx_valid[PORT_E];
  assign mesh_s_rx_valid = rx_valid[PORT_S];
  assign mesh_w_rx_valid = rx_valid[PORT_W];
  assign mesh_n_rx_vc = rx_vc[PORT_N];
  assign mesh_e_rx_vc = rx_vc[PORT_E];
  assign mesh_s_rx_vc = rx_vc[PORT_S];
  assign mesh_w_rx_vc = rx_vc[PORT_W];
  assign mesh_n_rx_type = rx_type[PORT_N];
  assign mesh_e_rx_type = rx_type[PORT_E];
  assign mesh_s_rx_type = rx_type[PORT_S];
  assign mesh_w_rx_type = rx_type[PORT_W];
  assign mesh_n_rx_data = rx_data[PORT_N];
  assign mesh_e_rx_data = rx_data[PORT_E];
  assign mesh_s_rx_data = rx_data[PORT_S];
  assign mesh_w_rx_data = rx_data[PORT_W];
  assign mesh_n_tx_credit = tx_credit[PORT_N];
  assign mesh_e_tx_credit = tx_credit[PORT_E];
  assign mesh_s_tx_credit = tx_credit[PORT_S];
  assign mesh_w_tx_credit = tx_credit[PORT_W];

  assign rx_credit[PORT_N] = mesh_n_rx_credit;
  assign rx_credit[PORT_E] = mesh_e_rx_credit;
  assign rx_credit[PORT_S] = mesh_s_rx_credit;
  assign rx_credit[PORT_W] = mesh_w_rx_credit;
  assign tx_valid[PORT_N] = mesh_n_tx_valid;
  assign tx_valid[PORT_E] = mesh_e_tx_valid;
  assign tx_valid[PORT_S] = mesh_s_tx_valid;
  assign tx_valid[PORT_W] = mesh_w_tx_valid;
  assign tx_vc[PORT_N] = mesh_n_tx_vc;
  assign tx_vc[PORT_E] = mesh_e_tx_vc;
  assign tx_vc[PORT_S] = mesh_s_tx_vc;
  assign tx_vc[PORT_W] = mesh_w_tx_vc;
  assign tx_type[PORT_N] = mesh_n_tx_type;
  assign tx_type[PORT_E] = mesh_e_tx_type;
  assign tx_type[PORT_S] = mesh_s_tx_type;
  assign tx_type[PORT_W] = mesh_w_tx_type;
  assign tx_data[PORT_N] = mesh_n_tx_data;
  assign tx_data[PORT_E] = mesh_e_tx_data;
  assign tx_data[PORT_S] = mesh_s_tx_data;
  assign tx_data[PORT_W] = mesh_w_tx_data;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int fab_half_ps;
  bit judge;
  longint fab_cycle;
  longint cpl_cycle;

  // clocks
  // The fabric half period is a whole number of picoseconds and the chiplet clock starts on an odd
  // picosecond, so no chiplet edge ever coincides with a fabric edge and crossing times are exact.
  logic tile_fab_clk;
  logic tile_cpl_clk;
  bit frozen;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.833;
    fab_half_ps = $rtoi(period * 500.0 + 0.5);
    tile_fab_clk = 1'b0;
    forever begin
      #(fab_half_ps / 1000.0);
      tile_fab_clk = ~tile_fab_clk;
    end
  end

  initial begin
    tile_cpl_clk = 1'b0;
    #(CPL_PHASE_PS / 1000.0);
    forever begin
      #(CPL_HALF_PS / 1000.0);
      tile_cpl_clk = ~tile_cpl_clk;
    end
  end

  // Run the bench's models on copies of the tile's clocks that stop while the tile is frozen,
  // so that the models pause with it.
  assign fab_clk = tile_fab_clk && !frozen;
  assign cpl_clk = tile_cpl_clk && !frozen;

  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;
  always @(posedge cpl_clk) cpl_cycle <= cpl_cycle + 1;

  // reset synchronizer models, asynchronous assertion and two-edge release
  logic fab_sync_first, fab_sync_second, fab_reset_at_edge;
  logic cpl_sync_first, cpl_sync_second, cpl_reset_at_edge;
  int fab_pin_low_cpl_edges;

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_sync_first <= 1'b0;
      fab_sync_second <= 1'b0;
    end else begin
      fab_sync_first <= 1'b1;
      fab_sync_second <= fab_sync_first;
    end
  end

  always @(posedge fab_clk) fab_reset_at_edge <= fab_sync_second !== 1'b1;

  always @(posedge cpl_clk or negedge cpl_rst_n) begin
    if (!cpl_rst_n) begin
      cpl_sync_first <= 1'b0;
      cpl_sync_second <= 1'b0;
    end else begin
      cpl_sync_first <= 1'b1;
      cpl_sync_second <= cpl_sync_first;
    end
  end

  always @(posedge cpl_clk) begin
    cpl_reset_at_edge <= cpl_sync_second !== 1'b1;
    fab_pin_low_cpl_edges <= fab_rst_n ? 0 : fab_pin_low_cpl_edges + 1;
  end

  scoreboard sb = new();

  // ------------------------------------------------------------------
  // mesh neighbours
  // ------------------------------------------------------------------

  // traffic settings per mesh input
  int mesh_rate [4];
  int mesh_dest_mode [4];
  logic [2:0] mesh_fixed_dest [4];
  int mesh_vc_mode [4];
  bit mesh_long [4];
  bit mesh_first_access [4];
  bit mesh_early_access [4];
  int sink_stall_pct [4];
  bit sink_hold [4];

  localparam int DEST_UNIFORM = 0;
  localparam int DEST_FIXED = 1;
  localparam int DEST_NOT_LOCAL = 2;
  localparam int DEST_LOCAL = 3;

  // upstream model: credit input register, allocation, output register, link register
  flit_item up_q [4][2][$];
  int up_count [4][2];
  logic [1:0] up_credit_in [4];
  logic up_out_valid [4];
  flit_item up_out [4];
  logic up_link_valid [4];
  flit_item up_link [4];
  int up_last_vc [4];
  longint flits_in [4];
  longint up_sent_cycle [4];
  bit fab_was_reset;

  // downstream model: link register, buffer, credit output register
  logic sink_stage1_valid [4];
  logic sink_stage1_vc [4];
  logic sink_stage2_valid [4];
  logic sink_stage2_vc [4];
  int sink_occupancy [4][2];
  logic [1:0] sink_credit_reg [4];
  int sink_last_vc [4];

  // record sink
  bit record_ack_enable;

  // hop timing probe
  longint hop_sent_cycle;
  logic [63:0] hop_head;
  int hop_cycles;

  function automatic logic [2:0] pick_dest(int port);
    logic [2:0] candidates[$];
    logic [2:0] dest;
    if (mesh_dest_mode[port] == DEST_FIXED) return mesh_fixed_dest[port];
    for (int d = 0; d < 8; d++) begin
      dest = 3'(d);
      case (port)
        PORT_W: if (dest[1:0] < sb.tile_id[1:0]) continue;
        PORT_E: if (dest[1:0] > sb.tile_id[1:0]) continue;
        PORT_N: if (dest[1:0] != sb.tile_id[1:0] || dest[2] > sb.tile_id[2]) continue;
        default: if (dest[1:0] != sb.tile_id[1:0] || dest[2] < sb.tile_id[2]) continue;
      endcase
      if (mesh_dest_mode[port] == DEST_NOT_LOCAL && dest == sb.tile_id) continue;
      if (mesh_dest_mode[port] == DEST_LOCAL && dest != sb.tile_id) continue;
      candidates.push_back(dest);
    end
    if (candidates.size() == 0) return sb.tile_id;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic logic [2:0] other_tile();
    logic [2:0] source;
    source = 3'($urandom_range(7));
    if (source == sb.tile_id) source = source + 3'd1;
    return source;
  endfunction

  // build one packet at a mesh input and its expectation
  function automatic packet mesh_packet(int port, logic vc, logic [2:0] dest, logic [2:0] opcode, int length,
                                        logic [3:0] head_generation, bit expected, int extra_words = 0);
    packet e;
    flit_item f;
    int serial;
    int flits;
    serial = sb.next_serial();
    e = new();
    e.serial = serial;
    e.source = port;
    e.vc = vc;
    e.output_port = route(sb.tile_id, dest);
    flits = (opcode == OP_WRITE || opcode == OP_READ_DATA) ? length + 2 + extra_words : 1;
    for (int i = 0; i < flits; i++) begin
      f = new();
      f.vc = vc;
      if (i == 0) begin
        f.flit_type = flits == 1 ? TYPE_HEAD_TAIL : TYPE_HEAD;
        f.data = make_head(dest, other_tile(), opcode, 3'(length), serial[7:0],
                           {3'(port), serial[24:0], 12'h0}, head_generation);
      end else begin
        f.flit_type = i == flits - 1 ? TYPE_TAIL : TYPE_BODY;
        f.data = body_data(serial, i);
      end
      e.flit_type.push_back(f.flit_type);
      e.flit_data.push_back(f.data);
      up_q[port][vc].push_back(f);
    end
    if (expected) begin
      if (e.output_port == PORT_L && sb.local_window) begin
        e.optional = 1'b1;
        e.may_cut = 1'b1;
      end
      sb.push_expect(e);
      if (e.output_port == PORT_L && vc == 1'b0 && (sb.local_window || sb.answer_certain)) begin
        e.optional = 1'b1;
        sb.add_answer(e);
        e.exactly_one = sb.answer_certain;
      end
    end
    return e;
  endfunction

  function automatic void mesh_generate(int port, int vc_slot);
    logic vc;
    logic [2:0] dest;
    logic [2:0] opcode;
    int length;
    int pick;
    if (mesh_vc_mode[port] == 1) vc = 1'b0;
    else if (mesh_vc_mode[port] == 2) vc = 1'b1;
    else vc = 1'(vc_slot);
    if (mesh_vc_mode[port] != 0 && vc != 1'(vc_slot)) return;
    dest = pick_dest(port);
    if (vc == 1'b1 && dest == sb.tile_id && !sb.generation_known) return;
    length = mesh_long[port] ? 7 : $urandom_range(7);
    pick = $urandom_range(99);
    if (vc == 1'b0) opcode = (mesh_long[port] || pick < 60) ? OP_WRITE : OP_READ;
    else opcode = (mesh_long[port] || pick < 60) ? OP_READ_DATA : (pick < 80 ? OP_WRITE_ACK : OP_ERROR);
    if (opcode == OP_ERROR) length = 0;
    void'(mesh_packet(port, vc, dest, opcode, length,
                      (vc == 1'b1 && dest == sb.tile_id) ? sb.generation : 4'($urandom_range(15)), 1'b1));
  endfunction

  // fabric-side models, one step per fabric cycle at the falling edge
  always @(negedge fab_clk) begin
    logic in_reset;
    in_reset = fab_sync_second !== 1'b1;
    sb.cycle = fab_cycle;

    // forget what the fabric reset wiped, before new traffic is made
    if (fab_reset_at_edge) begin
      sb.flush_fabric();
    end

    // drive the mesh inputs for this cycle
    for (int p = 0; p < 4; p++) begin
      if (!in_reset && fab_was_reset && mesh_first_access[p] && !up_link_valid[p]) begin
        if (up_q[p][0].size() == 0) mesh_generate(p, 0);
        if (up_q[p][0].size() != 0) begin
          up_link[p] = up_q[p][0].pop_front();
          up_link_valid[p] = 1'b1;
          up_count[p][0]--;
          mesh_first_access[p] = 1'b0;
          sb.note($sformatf("mesh %s: flit in the first cycle after the fabric reset", port_name(p)));
        end
      end
      rx_valid[p] = up_link_valid[p];
      rx_vc[p] = 1'b0;
      rx_type[p] = 2'd0;
      rx_data[p] = 64'd0;
      if (up_link_valid[p]) begin
        rx_vc[p] = up_link[p].vc;
        rx_type[p] = up_link[p].flit_type;
        rx_data[p] = up_link[p].data;
      end
      tx_credit[p] = sink_credit_reg[p];

      // offer a flit and a credit in the last cycle of the synchronized reset, which the tile ignores
      if (in_reset && fab_sync_first === 1'b1 && mesh_early_access[p]) begin
        rx_valid[p] = 1'b1;
        rx_vc[p] = 1'b0;
        rx_type[p] = TYPE_HEAD_TAIL;
        rx_data[p] = make_head(pick_dest(p), other_tile(), OP_READ, 3'd0, 8'hee, 40'hee_eeee_e000, 4'd0);
        tx_credit[p] = 2'b11;
        mesh_early_access[p] = 1'b0;
        sb.note($sformatf("mesh %s: flit and credits in the last cycle of the fabric reset", port_name(p)));
      end
      if (up_link_valid[p]) begin
        flits_in[p]++;
        if (up_link[p].data == hop_head && up_link[p].flit_type[0]) hop_sent_cycle = fab_cycle;
      end
    end
    fab_was_reset = in_reset;

    // check that the fabric outputs stay quiet while the fabric is in reset
    if (judge && fab_reset_at_edge) begin
      for (int p = 0; p < 4; p++) begin
        if (tx_valid[p] !== 1'b0 || rx_credit[p] !== 2'b00) begin
          sb.fail($sformatf("mesh %s active while the fabric is in reset", port_name(p)));
        end
      end
      if (cfg_rec_valid !== 1'b0) sb.fail("cfg_rec_valid high while the fabric is in reset");
    end

    // take the tile's mesh outputs
    for (int p = 0; p < 4; p++) begin
      if (judge && !fab_reset_at_edge && tx_valid[p] === 1'b1) begin
        sb.check_flit(p, tx_vc[p], tx_type[p], tx_data[p]);
        if (tx_type[p][0] && tx_data[p] == hop_head && hop_sent_cycle >= 0) begin
          hop_cycles = int'(fab_cycle - hop_sent_cycle);
          hop_sent_cycle = -1;
        end
      end else if (judge && !fab_reset_at_edge && tx_valid[p] !== 1'b0) begin
        sb.fail($sformatf("mesh %s tx_valid is %b", port_name(p), tx_valid[p]));
      end
    end

    // take a record
    // The acknowledge is decided here with the check, because a test that changes
    // record_ack_enable at this edge would otherwise let a record go unchecked.
    cfg_rec_ack = 1'b0;
    if (cfg_rec_valid === 1'b1 && record_ack_enable) begin
      cfg_rec_ack = 1'b1;
      if (judge && !fab_reset_at_edge) sb.check_record(cfg_rec_data);
    end

    // step the neighbour models
    for (int p = 0; p < 4; p++) begin
      if (in_reset) begin
        for (int v = 0; v < 2; v++) begin
          up_q[p][v].delete();
          up_count[p][v] = VC_DEPTH;
          sink_occupancy[p][v] = 0;
        end
        up_credit_in[p] = 2'b00;
        up_out_valid[p] = 1'b0;
        up_link_valid[p] = 1'b0;
        sink_stage1_valid[p] = 1'b0;
        sink_stage2_valid[p] = 1'b0;
        sink_credit_reg[p] = 2'b00;
        continue;
      end

      // downstream buffer takes the flit from the link register, then frees one slot
      begin
        int departed;
        if (sink_stage2_valid[p]) begin
          sink_occupancy[p][sink_stage2_vc[p]]++;
          if (sink_occupancy[p][sink_stage2_vc[p]] > VC_DEPTH) begin
            sb.fail_kind("mesh credit", $sformatf("mesh %s VC%0d: tile sent without a credit, %0d flits in a buffer of %0d", port_name(p), sink_stage2_vc[p], sink_occupancy[p][sink_stage2_vc[p]], VC_DEPTH));
          end
        end
        departed = -1;
        if (!sink_hold[p] && $urandom_range(99) >= sink_stall_pct[p]) begin
          for (int k = 1; k <= 2; k++) begin
            int v;
            v = (sink_last_vc[p] + k) % 2;
            if (departed < 0 && sink_occupancy[p][v] > 0) departed = v;
          end
        end
        sink_credit_reg[p] = 2'b00;
        if (departed >= 0) begin
          sink_occupancy[p][departed]--;
          sink_credit_reg[p][departed] = 1'b1;
          sink_last_vc[p] = departed;
        end
        sink_stage2_valid[p] = sink_stage1_valid[p];
        sink_stage2_vc[p] = sink_stage1_vc[p];
        sink_stage1_valid[p] = tx_valid[p] === 1'b1;
        sink_stage1_vc[p] = tx_vc[p];
      end

      // upstream allocation from the counter and the credit input register
      begin
        int chosen;
        int available [2];
        for (int v = 0; v < 2; v++) begin
          available[v] = up_count[p][v] + up_credit_in[p][v];
          if (up_q[p][v].size() == 0 && $urandom_range(99) < mesh_rate[p]) mesh_generate(p, v);
        end
        chosen = -1;
        for (int k = 1; k <= 2; k++) begin
          int v;
          v = (up_last_vc[p] + k) % 2;
          if (chosen < 0 && available[v] > 0 && up_q[p][v].size() != 0) chosen = v;
        end
        up_link_valid[p] = up_out_valid[p];
        up_link[p] = up_out[p];
        up_out_valid[p] = 1'b0;
        if (chosen >= 0) begin
          up_out[p] = up_q[p][chosen].pop_front();
          up_out_valid[p] = 1'b1;
          available[chosen]--;
          up_last_vc[p] = chosen;
        end
        for (int v = 0; v < 2; v++) begin
          up_count[p][v] = available[v];
          if (up_count[p][v] > VC_DEPTH) begin
            sb.fail($sformatf("mesh %s VC%0d: tile returned more credits than its depth", port_name(p), v));
            up_count[p][v] = VC_DEPTH;
          end
        end
        if ($isunknown(rx_credit[p])) begin
          sb.fail($sformatf("mesh %s rx_credit is %b", port_name(p), rx_credit[p]));
          up_credit_in[p] = 2'b00;
        end else begin
          up_credit_in[p] = rx_credit[p];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // chiplet
  // ------------------------------------------------------------------

  flit_item cpl_q [2][$];
  int cpl_credit [2];
  logic cpl_out_valid;
  flit_item cpl_out;
  int cpl_last_vc;
  int cpl_rate;
  int cpl_vc_mode;
  bit cpl_long;
  bit cpl_responder;
  bit cpl_drain_hold [2];
  int cpl_buffer [2];
  int cpl_tx_outstanding [2];
  int cpl_tx_owed [2];
  logic [1:0] cpl_tx_credit_reg;
  bit cpl_link_seen;
  bit cpl_junk_pending;
  bit cpl_pause;
  longint cpl_flits_sent [2];
  longint cpl_link_up_cycles;
  longint cpl_link_rise_cycle;
  flit_item cpl_pending_write;
  bit cpl_write_armed;

  // latency probe
  longint probe_first_edge;
  int probe_latency_max;
  logic [63:0] probe_head;
  bit probe_active;

  // timed configuration write against a head in the local input register
  bit race_pending;
  bit race_epoch;
  longint race_cycle;
  logic [6:0] race_addr;
  logic [31:0] race_data;

  function automatic void cpl_generate(int vc_slot);
    flit_item f;
    logic [2:0] dest;
    logic [2:0] opcode;
    int length;
    int serial;
    int flits;
    logic vc;
    vc = 1'(vc_slot);
    if (cpl_vc_mode == 1 && vc != 1'b0) return;
    if (cpl_vc_mode == 2 && vc != 1'b1) return;
    dest = other_tile();
    serial = sb.next_serial();
    length = cpl_long ? 7 : $urandom_range(7);
    if (vc == 1'b0) opcode = (cpl_long || $urandom_range(1)) ? OP_WRITE : OP_READ;
    else opcode = (cpl_long || $urandom_range(1)) ? OP_READ_DATA : OP_WRITE_ACK;
    flits = (opcode == OP_WRITE || opcode == OP_READ_DATA) ? length + 2 : 1;
    for (int i = 0; i < flits; i++) begin
      f = new();
      f.vc = vc;
      if (i == 0) begin
        f.flit_type = flits == 1 ? TYPE_HEAD_TAIL : TYPE_HEAD;
        f.data = make_head(dest, sb.tile_id, opcode, 3'(length), serial[7:0], {3'd4, serial[24:0], 12'h0},
                           4'($urandom_range(15)));
      end else begin
        f.flit_type = i == flits - 1 ? TYPE_TAIL : TYPE_BODY;
        f.data = body_data(serial, i);
      end
      cpl_q[vc].push_back(f);
    end
  endfunction

  function automatic void cpl_answer(logic [63:0] request);
    flit_item f;
    int length;
    length = request[11:9];
    for (int i = 0; i < length + 2; i++) begin
      f = new();
      f.vc = 1'b1;
      if (i == 0) begin
        f.flit_type = TYPE_HEAD;
        f.data = make_head(request[5:3], sb.tile_id, OP_READ_DATA, request[11:9], request[19:12], request[59:20],
                           request[63:60]);
      end else begin
        f.flit_type = i == length + 1 ? TYPE_TAIL : TYPE_BODY;
        f.data = body_data(32'hc0000000 | request[19:12], i);
      end
      cpl_q[1].push_back(f);
    end
  endfunction

  // chiplet-side models, one step per chiplet cycle at the falling edge
  always @(negedge cpl_clk) begin
    bit link_up;
    bit in_reset;
    in_reset = cpl_rst_n !== 1'b1 || cpl_sync_second !== 1'b1;

    // drive the local port for this cycle
    lcl_rx_valid = cpl_out_valid;
    lcl_rx_vc = 1'b0;
    lcl_rx_type = 2'd0;
    lcl_rx_data = 64'd0;
    if (cpl_out_valid) begin
      lcl_rx_vc = cpl_out.vc;
      lcl_rx_type = cpl_out.flit_type;
      lcl_rx_data = cpl_out.data;
    end
    lcl_tx_credit = cpl_tx_credit_reg;
    cpl_write_armed = cpl_out_valid;
    cpl_pending_write = cpl_out;
    if (cpl_out_valid) cpl_flits_sent[cpl_out.vc]++;

    link_up = lcl_link_up === 1'b1;
    if (judge && lcl_link_up !== 1'b0 && lcl_link_up !== 1'b1 && !cpl_reset_at_edge) begin
      sb.fail("lcl_link_up is unknown");
    end

    // check that the local port stays closed while its logic is in reset
    if (judge && cpl_reset_at_edge) begin
      if (lcl_link_up !== 1'b0 || lcl_rx_credit !== 2'b00 || lcl_tx_valid !== 1'b0) begin
        sb.fail("local port active while the chiplet domain is in reset");
      end
    end
    if (judge && fab_pin_low_cpl_edges >= 4 && lcl_link_up !== 1'b0) begin
      sb.fail("lcl_link_up high while the fabric is in reset");
    end
    if (judge && !cpl_reset_at_edge && !link_up && lcl_rx_credit !== 2'b00) begin
      sb.fail("slot credit released while lcl_link_up is low");
    end

    if (in_reset || !judge) begin
      for (int v = 0; v < 2; v++) begin
        cpl_q[v].delete();
        cpl_credit[v] = 0;
        cpl_buffer[v] = 0;
        cpl_tx_outstanding[v] = 0;
        cpl_tx_owed[v] = 0;
      end
      cpl_out_valid = 1'b0;
      cpl_tx_credit_reg = 2'b00;
      cpl_link_seen = 1'b0;
    end else begin
      // egress: take a flit from the tile
      if (lcl_tx_valid === 1'b1) begin
        if (!link_up) begin
          if (lcl_tx_type != TYPE_TAIL || lcl_tx_data != ERROR_TAIL) begin
            sb.fail($sformatf("flit %h on lcl_tx while lcl_link_up is low", lcl_tx_data));
          end
          sb.check_flit(PORT_L, lcl_tx_vc, lcl_tx_type, lcl_tx_data);
        end else begin
          if (cpl_tx_outstanding[lcl_tx_vc] <= 0) begin
            sb.fail($sformatf("lcl_tx VC%0d: flit sent without a chiplet credit", lcl_tx_vc));
          end
          cpl_tx_outstanding[lcl_tx_vc]--;
          cpl_buffer[lcl_tx_vc]++;
          sb.check_flit(PORT_L, lcl_tx_vc, lcl_tx_type, lcl_tx_data);
          if (cpl_responder && lcl_tx_vc == 1'b0 && lcl_tx_type == TYPE_HEAD_TAIL && lcl_tx_data[8:6] == OP_READ) begin
            cpl_answer(lcl_tx_data);
          end
        end
      end else if (judge && lcl_tx_valid !== 1'b0) begin
        sb.fail($sformatf("lcl_tx_valid is %b", lcl_tx_valid));
      end

      // link state: credits are cleared while the link is down
      if (!link_up) begin
        if (cpl_link_seen) begin
          sb.note("chiplet sees lcl_link_up low");
          for (int v = 0; v < 2; v++) begin
            if (cpl_q[v].size() != 0 && !cpl_q[v][0].flit_type[0]) begin
              while (cpl_q[v].size() != 0 && !cpl_q[v][0].flit_type[0]) void'(cpl_q[v].pop_front());
            end
          end
          sb.reset_monitor_state(1'b0);
        end
        for (int v = 0; v < 2; v++) begin
          cpl_credit[v] = 0;
          cpl_buffer[v] = 0;
          cpl_tx_outstanding[v] = 0;
          cpl_tx_owed[v] = 0;
        end
        cpl_link_seen = 1'b0;
        cpl_tx_credit_reg = 2'b00;
      end else begin
        if (!cpl_link_seen) begin
          sb.note("chiplet sees lcl_link_up high");
          cpl_link_rise_cycle = cpl_cycle;
          for (int v = 0; v < 2; v++) cpl_tx_owed[v] = CHIPLET_DEPTH;
          if (!fab_rst_n || !cpl_rst_n) sb.fail("lcl_link_up high while a reset pin is low");
        end
        cpl_link_seen = 1'b1;
        cpl_link_up_cycles++;
        if (sb.local_window && fab_rst_n && cpl_rst_n) sb.local_window = 1'b0;
        for (int v = 0; v < 2; v++) begin
          if (lcl_rx_credit[v] === 1'b1) cpl_credit[v]++;
          if (cpl_credit[v] > LOCAL_DEPTH) begin
            sb.fail_kind("slot credits", $sformatf("chiplet holds %0d slot credits on VC%0d, above LOCAL_DEPTH", cpl_credit[v], v));
            cpl_credit[v] = LOCAL_DEPTH;
          end
        end

        // egress buffer drains and returns credits
        cpl_tx_credit_reg = 2'b00;
        for (int v = 0; v < 2; v++) begin
          if (cpl_buffer[v] > 0 && !cpl_drain_hold[v]) begin
            cpl_buffer[v]--;
            cpl_tx_owed[v]++;
          end
          if (cpl_tx_owed[v] > 0) begin
            cpl_tx_owed[v]--;
            cpl_tx_outstanding[v]++;
            cpl_tx_credit_reg[v] = 1'b1;
          end
        end
      end

      // ingress: choose the next flit for the output register
      cpl_out_valid = 1'b0;
      if (cpl_junk_pending && !link_up) begin
        cpl_out = new();
        cpl_out.vc = 1'b0;
        cpl_out.flit_type = TYPE_HEAD_TAIL;
        cpl_out.data = make_head(other_tile(), sb.tile_id, OP_READ, 3'd0, 8'hee, 40'hee_eeee_e000, 4'd0);
        cpl_out_valid = 1'b1;
        cpl_junk_pending = 1'b0;
    cpl_pause = 1'b0;
        sb.note("chiplet presents a flit while lcl_link_up is low");
      end else if (link_up && !cpl_pause) begin
        int chosen;
        chosen = -1;
        for (int v = 0; v < 2; v++) begin
          if (cpl_q[v].size() == 0 && !cpl_responder && $urandom_range(99) < cpl_rate) cpl_generate(v);
        end
        for (int k = 1; k <= 2; k++) begin
          int v;
          v = (cpl_last_vc + k) % 2;
          if (chosen < 0 && cpl_credit[v] > 0 && cpl_q[v].size() != 0) chosen = v;
        end
        if (chosen >= 0) begin
          cpl_out = cpl_q[chosen].pop_front();
          cpl_out_valid = 1'b1;
          cpl_credit[chosen]--;
          cpl_last_vc = chosen;
          if (cpl_out.use_vector) sb.vector_flit(cpl_out);
          else sb.reference_flit(cpl_out, sb.local_window);
        end
      end
    end
  end

  // sb.note the ingress FIFO write edge of each flit
  always @(posedge cpl_clk) begin
    if (cpl_write_armed && cpl_pending_write != null) begin
      if (cpl_pending_write.latency_probe) begin
        probe_first_edge = fab_cycle + 1;
        probe_head = cpl_pending_write.data;
        probe_active = 1'b1;
      end
      if (cpl_pending_write.has_race) begin
        race_cycle = fab_cycle + 1 + 2 - cpl_pending_write.race_before + cpl_pending_write.race_after;
        race_addr = cpl_pending_write.race_addr;
        race_data = cpl_pending_write.race_data;
        race_epoch = cpl_pending_write.race_epoch;
        race_pending = 1'b1;
      end
      cpl_write_armed = 1'b0;
    end
  end

  // measure the header latency of a probe at the mesh outputs
  always @(negedge fab_clk) begin
    if (probe_active && judge) begin
      for (int p = 0; p < 4; p++) begin
        if (tx_valid[p] === 1'b1 && tx_type[p][0] && tx_data[p][59:0] == probe_head[59:0]) begin
          int latency;
          latency = int'(fab_cycle - probe_first_edge) - 2;
          sb.note($sformatf("probe head on %s: %0d cycles from the local input register to the output register",
                         port_name(p), latency));
          if (latency > probe_latency_max) probe_latency_max = latency;
          probe_active = 1'b0;
        end
      end
    end
  end

  // apply a timed configuration write
  bit race_strobe;

  always @(negedge fab_clk) begin
    if (race_strobe) begin
      cfg_wr_en = 1'b0;
      cfg_epoch = 1'b0;
      race_strobe = 1'b0;
    end
    if (race_pending && fab_cycle >= race_cycle) begin
      if (fab_cycle > race_cycle) sb.fail("timed configuration write came too late");
      if (race_epoch) begin
        cfg_epoch = 1'b1;
        sb.bucket_refill_epoch();
      end else begin
        cfg_wr_en = 1'b1;
        cfg_wr_addr = race_addr;
        cfg_wr_data = race_data;
        sb.shadow_write(race_addr, race_data);
      end
      race_pending = 1'b0;
      race_strobe = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // configuration driver
  // ------------------------------------------------------------------

  task automatic cfg_write(logic [6:0] address, logic [31:0] data);
    @(negedge fab_clk);
    cfg_wr_en = 1'b1;
    cfg_wr_addr = address;
    cfg_wr_data = data;
    sb.shadow_write(address, data);
    @(negedge fab_clk);
    cfg_wr_en = 1'b0;
  endtask

  task automatic cfg_entry(int entry, logic [27:0] base, logic [27:0] limit, logic [7:0] mask, logic [2:0] dest,
                           bit read, bit write, bit valid);
    cfg_write(7'(entry * 4), {4'd0, base});
    cfg_write(7'(entry * 4 + 1), {4'd0, limit});
    cfg_write(7'(entry * 4 + 2), {valid, 13'd0, write, read, 5'd0, dest, mask});
  endtask

  task automatic cfg_bucket(int refill, int depth, int count, bit enable);
    cfg_write(7'h40, {16'(depth), 16'(refill)});
    cfg_write(7'h41, {enable, 15'd0, 16'(count)});
  endtask

  task automatic epoch_pulse();
    @(negedge fab_clk);
    cfg_epoch = 1'b1;
    sb.bucket_refill_epoch();
    @(negedge fab_clk);
    cfg_epoch = 1'b0;
  endtask

  // one entry per destination, every page, read and write
  task automatic allow_all();
    for (int d = 0; d < 8; d++) begin
      cfg_entry(d, 28'h0, 28'hfff_ffff, 8'hff, 3'(d), 1'b1, 1'b1, 1'b1);
    end
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  real reset_min_ns;

  function automatic void on_fabric_reset();
    sb.local_window = 1'b1;
    sb.loosen_local(1'b1);
    sb.reset_monitor_state(1'b1);
    if (!cpl_rst_n) begin
      sb.generation_known = 1'b0;
    end else begin
      sb.generation = 4'd0;
      sb.generation_known = 1'b1;
    end
  endfunction

  function automatic void on_chiplet_reset();
    sb.local_window = 1'b1;
    sb.loosen_local(1'b0);
    sb.reset_monitor_state(1'b0);
    for (int v = 0; v < 2; v++) begin
      sb.open_packet[PORT_L][v] = null;
      sb.open_unknown[PORT_L][v] = 1'b0;
    end
    if (!fab_rst_n) begin
      sb.generation_known = 1'b0;
    end else if (sb.generation_known) begin
      sb.generation = sb.generation + 4'd1;
    end
  endfunction

  // keep pin edges away from both clocks' edges
  // $realtime is copied into a real before the cast, because Verilator truncates it to whole
  // nanoseconds inside longint'().
  task automatic clear_of_edges();
    real now_ns;
    longint now_ps;
    int fab_phase;
    int cpl_phase;
    for (int i = 0; i < 60; i++) begin
      now_ns = $realtime;
      now_ps = longint'(now_ns * 1000.0);
      fab_phase = int'((now_ps + 4 * fab_half_ps - fab_half_ps) % (2 * fab_half_ps));
      cpl_phase = int'((now_ps + 4000 - CPL_PHASE_PS - CPL_HALF_PS) % (2 * CPL_HALF_PS));
      if (fab_phase > 60 && fab_phase < 2 * fab_half_ps - 60 && cpl_phase > 60 && cpl_phase < 2 * CPL_HALF_PS - 60) begin
        return;
      end
      #0.037;
    end
  endtask

  task automatic pulse_reset(bit fabric, bit chiplet, real low_ns);
    clear_of_edges();
    if (fabric) fab_rst_n = 1'b0;
    if (chiplet) cpl_rst_n = 1'b0;
    if (fabric) on_fabric_reset();
    if (chiplet) on_chiplet_reset();
    sb.note($sformatf("reset asserted:%s%s for %0.3f ns", fabric ? " fabric" : "", chiplet ? " chiplet" : "", low_ns));
    #(low_ns);
    clear_of_edges();
    if (fabric) fab_rst_n = 1'b1;
    if (chiplet) cpl_rst_n = 1'b1;
  endtask

  // wait until both clocks are low and at least 60 ps from their edges
  task automatic both_clocks_low();
    real now_ns;
    longint now_ps;
    int fab_phase;
    int cpl_phase;
    for (int i = 0; i < 2000; i++) begin
      now_ns = $realtime;
      now_ps = longint'(now_ns * 1000.0);
      fab_phase = int'((now_ps + fab_half_ps) % (2 * fab_half_ps));
      cpl_phase = int'((now_ps + 4000 - CPL_PHASE_PS - CPL_HALF_PS) % (2 * CPL_HALF_PS));
      if (fab_phase > fab_half_ps + 60 && fab_phase < 2 * fab_half_ps - 60 && cpl_phase > CPL_HALF_PS + 60
          && cpl_phase < 2 * CPL_HALF_PS - 60) begin
        return;
      end
      #0.011;
    end
    sb.fail("found no time at which both clocks are low");
  endtask

  // select the shift clocks, held low, while both functional clocks run: no flop may move
  logic [OUTPUT_BITS-1:0] frozen_outputs;

  task automatic freeze_tile(real hold_ns);
    both_clocks_low();
    frozen = 1'b1;
    test_mode = 1'b1;
    frozen_outputs = tile_outputs;
    sb.note($sformatf("test_mode high with the shift clocks low for %0.1f ns", hold_ns));
    #(hold_ns);
    both_clocks_low();
    test_mode = 1'b0;
    frozen = 1'b0;
  endtask

  always @(negedge tile_fab_clk or negedge tile_cpl_clk) begin
    if (frozen && judge && tile_outputs !== frozen_outputs) begin
      sb.fail_kind("frozen", "a tile output moved while test_mode selected the stopped shift clocks");
    end
  end

  task automatic wait_fab(int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!(lcl_link_up === 1'b1 && cpl_link_seen) && waited < limit) begin
      @(negedge fab_clk);
      waited++;
    end
    if (waited >= limit) sb.fail("lcl_link_up never rose");
  endtask

  // stop new traffic and wait until every expected packet has left
  task automatic drain(int limit, bit check_credits);
    int waited;
    for (int p = 0; p < 4; p++) mesh_rate[p] = 0;
    cpl_rate = 0;
    waited = 0;
    while (waited < limit) begin
      @(negedge fab_clk);
      waited++;
      if (sb.pending_required() == 0 && cpl_q[0].size() == 0 && cpl_q[1].size() == 0 && !cpl_out_valid
          && !race_pending) begin
        bit idle;
        idle = 1'b1;
        for (int p = 0; p < 4; p++) begin
          if (up_q[p][0].size() != 0 || up_q[p][1].size() != 0 || up_out_valid[p] || up_link_valid[p]) idle = 1'b0;
        end
        if (idle) break;
      end
    end
    if (waited >= limit) begin
      sb.fail($sformatf("traffic did not drain within %0d cycles", limit));
      sb.report_pending();
      return;
    end

    // Packets made optional by a reset may still be on their way out, so wait until the
    // outputs have been quiet for a while and every credit is back before judging.
    while (waited < limit && !(tile_quiet() && fab_cycle - sb.last_flit_cycle >= 40)) begin
      @(negedge fab_clk);
      waited++;
    end
    if (sb.pending_required() != 0) sb.report_pending();
    if (check_credits) check_idle_credits();
  endtask

  function automatic bit tile_quiet();
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < 2; v++) begin
        if (up_count[p][v] != VC_DEPTH || sink_occupancy[p][v] != 0) return 1'b0;
        if (sb.open_packet[p][v] != null || sb.open_unknown[p][v]) return 1'b0;
      end
    end
    for (int v = 0; v < 2; v++) begin
      if (sb.open_packet[PORT_L][v] != null || sb.open_unknown[PORT_L][v]) return 1'b0;
      if (lcl_link_up === 1'b1 && cpl_credit[v] != LOCAL_DEPTH) return 1'b0;
    end
    return 1'b1;
  endfunction

  // every credit is back once the tile is idle
  task automatic check_idle_credits();
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < 2; v++) begin
        if (up_count[p][v] != VC_DEPTH) begin
          sb.fail($sformatf("mesh %s VC%0d: %0d of %0d credits returned when idle", port_name(p), v, up_count[p][v],
                         VC_DEPTH));
        end
        if (sink_occupancy[p][v] != 0) sb.fail($sformatf("mesh %s VC%0d: sink not empty", port_name(p), v));
      end
    end
    if (lcl_link_up === 1'b1) begin
      for (int v = 0; v < 2; v++) begin
        if (cpl_credit[v] != LOCAL_DEPTH) begin
          sb.fail($sformatf("chiplet holds %0d slot credits on VC%0d when idle, expected LOCAL_DEPTH %0d",
                         cpl_credit[v], v, LOCAL_DEPTH));
        end
      end
    end
  endtask


  // set every model to a quiet state
  task automatic init_bench();
    sb.errors = 0;
    judge = 1'b0;
    frozen = 1'b0;
    fab_cycle = 0;
    cpl_cycle = 0;
    sb.serial_next = 0;
    sb.generation = 4'd0;
    sb.generation_known = 1'b0;
    sb.local_window = 1'b0;
    sb.answer_certain = 1'b0;
    sb.records_taken = 0;
    sb.stamped_heads = 0;
    hop_sent_cycle = -1;
    hop_cycles = -1;
    hop_head = '0;
    probe_active = 1'b0;
    probe_latency_max = -1;
    probe_first_edge = 0;
    race_pending = 1'b0;
    race_epoch = 1'b0;
    race_strobe = 1'b0;
    race_cycle = -10;
    record_ack_enable = 1'b1;
    cfg_rec_ack = 1'b0;
    fab_was_reset = 1'b1;
    cpl_out_valid = 1'b0;
    cpl_write_armed = 1'b0;
    cpl_pending_write = null;
    cpl_last_vc = 0;
    cpl_rate = 0;
    cpl_vc_mode = 0;
    cpl_long = 1'b0;
    cpl_responder = 1'b0;
    cpl_junk_pending = 1'b0;
    cpl_tx_credit_reg = 2'b00;
    cpl_link_seen = 1'b0;
    cpl_link_up_cycles = 0;
    cpl_link_rise_cycle = 0;
    for (int v = 0; v < 2; v++) begin
      cpl_credit[v] = 0;
      cpl_drain_hold[v] = 1'b0;
      cpl_buffer[v] = 0;
      cpl_tx_outstanding[v] = 0;
      cpl_tx_owed[v] = 0;
      cpl_flits_sent[v] = 0;
    end
    for (int o = 0; o < 5; o++) begin
      sb.flits_out[o] = 0;
      for (int v = 0; v < 2; v++) begin
        sb.open_packet[o][v] = null;
        sb.open_unknown[o][v] = 1'b0;
        sb.open_index[o][v] = 0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      mesh_rate[p] = 0;
      mesh_dest_mode[p] = DEST_UNIFORM;
      mesh_fixed_dest[p] = 3'd0;
      mesh_vc_mode[p] = 0;
      mesh_long[p] = 1'b0;
      mesh_first_access[p] = 1'b0;
      mesh_early_access[p] = 1'b0;
      sink_stall_pct[p] = 0;
      sink_hold[p] = 1'b0;
      up_credit_in[p] = 2'b00;
      up_out_valid[p] = 1'b0;
      up_link_valid[p] = 1'b0;
      up_last_vc[p] = 0;
      sink_stage1_valid[p] = 1'b0;
      sink_stage2_valid[p] = 1'b0;
      sink_stage1_vc[p] = 1'b0;
      sink_stage2_vc[p] = 1'b0;
      sink_credit_reg[p] = 2'b00;
      sink_last_vc[p] = 0;
      flits_in[p] = 0;
      up_sent_cycle[p] = 0;
      for (int v = 0; v < 2; v++) begin
        up_count[p][v] = VC_DEPTH;
        sink_occupancy[p][v] = 0;
      end
      rx_valid[p] = 1'b0;
      rx_vc[p] = 1'b0;
      rx_type[p] = 2'd0;
      rx_data[p] = 64'd0;
      tx_credit[p] = 2'b00;
    end
    sb.reset_monitor_state(1'b1);
    for (int e = 0; e < 16; e++) begin
      sb.table_base[e] = '0;
      sb.table_limit[e] = '0;
      sb.table_mask[e] = '0;
      sb.table_dest[e] = '0;
      sb.table_read[e] = 1'b0;
      sb.table_write[e] = 1'b0;
    end
    lcl_rx_valid = 1'b0;
    lcl_rx_vc = 1'b0;
    lcl_rx_type = 2'd0;
    lcl_rx_data = 64'd0;
    lcl_tx_credit = 2'b00;
    cfg_wr_en = 1'b0;
    cfg_wr_addr = '0;
    cfg_wr_data = '0;
    cfg_epoch = 1'b0;
    shift_clk0 = 1'b0;
    shift_clk1 = 1'b0;
    shift_clk2 = 1'b0;
    shift_clk3 = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // both resets from power-up, then wait for the link
  task automatic power_up(logic [2:0] id);
    sb.tile_id = id;
    cfg_tile_id = id;
    fab_rst_n = 1'b0;
    cpl_rst_n = 1'b0;
    #(reset_min_ns);
    wait_fab(2);
    judge = 1'b1;
    sb.reset_monitor_state(1'b1);
    clear_of_edges();
    fab_rst_n = 1'b1;
    cpl_rst_n = 1'b1;
    sb.generation = 4'd0;
    sb.generation_known = 1'b1;
    wait_link_up(400);
    sb.note($sformatf("tile %0d (x %0d, y %0d) out of reset, link up", id, id[1:0], id[2]));
  endtask
