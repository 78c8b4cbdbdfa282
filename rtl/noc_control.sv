// Fabric control block

module noc_control (
  input  logic              clk,
  input  logic [1:0]        log_clk,
  input  logic              fab_rst_n,
  input  logic              scan_en,

  input  logic              ahb_hsel,
  input  logic              ahb_hwrite,
  input  logic              ahb_hready,
  // Byte lanes, HTRANS[0] and HSIZE are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic [2:0]        ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]       ahb_hwdata,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic              irq_violation,

  output logic              rst,
  output logic [7:0]        tile_wr_en,
  output logic [6:0]        tile_wr_addr,
  output logic [31:0]       tile_wr_data,
  output logic              tile_epoch,

  input  logic [7:0]        rec_valid,
  input  logic [7:0][63:0]  rec_data,
  output logic [7:0]        rec_ack
);

  localparam int LOG_DEPTH = 16;

  logic rst_n;

  // Synchronize the fabric reset
  noc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(fab_rst_n),
    .rst_n_out(rst_n)
  );

  assign rst = !rst_n;

  // AHB address phase

  logic        transfer;
  logic        register_hit;
  logic [5:0]  register_select;
  logic        data_write;
  logic [15:2] data_address;
  logic [5:0]  read_select;

  // Decode the register word of a read
  // Bits are CTRL, STATUS, LOST, EPOCH_PERIOD, LOG_LO and LOG_HI.
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign register_hit = ahb_haddr[15:5] == 11'h100;

  always_comb begin
    register_select = '0;
    if (register_hit && ahb_haddr[4:2] <= 3'd5) begin
      register_select[ahb_haddr[4:2]] = 1'b1;
    end
  end

  // Hold the address phase for the data phase
  // The AHB-Lite inputs meet a register within a few gates, and the read multiplexer runs
  // from registered selects.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_write <= 1'b0;
      data_address <= '0;
      read_select <= '0;
    end else begin
      data_write <= transfer && ahb_hwrite;
      data_address <= ahb_haddr[15:2];
      read_select <= transfer && !ahb_hwrite ? register_select : '0;
    end
  end

  // AHB data phase

  logic        policy_hit;
  logic        policy_all_hit;
  logic        data_register_hit;
  logic        ctrl_sel;
  logic        lost_sel;
  logic        epoch_sel;
  logic        lock;
  logic        guarded_write;

  // Decode the word address of a write
  assign policy_hit = data_address[15:12] == 4'h0;
  assign policy_all_hit = data_address[15:9] == 7'h08;
  assign data_register_hit = data_address[15:5] == 11'h100;

  assign ctrl_sel = data_register_hit && data_address[4:2] == 3'd0;
  assign lost_sel = data_register_hit && data_address[4:2] == 3'd2;
  assign epoch_sel = data_register_hit && data_address[4:2] == 3'd3;

  // Drop a write to POLICY, POLICY_ALL or EPOCH_PERIOD while the policy lock is set
  // The lock entered the RTL from release 1.4's metal-only ECO revision, whose behaviour it keeps.
  // A blocked write still completes with an OKAY response.
  assign guarded_write = data_write && !lock;

  logic [7:0] pending_policy;
  logic [6:0] pending_word;
  logic       pending_ctrl;
  logic       pending_lost;
  logic       pending_epoch;

  // Choose one tile or all
  always_comb begin
    pending_policy = '0;
    if (guarded_write && policy_hit) begin
      pending_policy[data_address[11:9]] = 1'b1;
    end
    if (guarded_write && policy_all_hit) begin
      pending_policy = '1;
    end
  end

  assign pending_word = data_address[8:2];
  assign pending_ctrl = data_write && ctrl_sel;
  assign pending_lost = data_write && lost_sel;
  assign pending_epoch = guarded_write && epoch_sel;

  // Policy fan-out

  logic [7:0]  stage_wr_en;
  logic [6:0]  stage_wr_addr;
  logic [31:0] stage_wr_data;
  logic        stage_clk;

  // Register the strobes of every tile
  // The south row's relays, one beside each tile, add the second stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_wr_en <= '0;
    end else begin
      stage_wr_en <= pending_policy;
    end
  end

  // Load the write word only on a policy write
  // Reset is in the gate's enable, so the word is cleared while the fabric is in reset.
  noc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(rst || pending_policy != '0),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_wr_addr <= rst ? '0 : pending_word;
    stage_wr_data <= rst ? '0 : ahb_hwdata;
  end

  assign tile_wr_en = stage_wr_en;
  assign tile_wr_addr = stage_wr_addr;
  assign tile_wr_data = stage_wr_data;

  // Epoch timer

  logic [31:0] epoch_period;
  logic [31:0] epoch_count;
  logic        epoch_pulse;
  logic        epoch_expired;

  assign epoch_expired = epoch_period != '0 && epoch_count == '0;

  // Restart the count on every write of the period
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_period <= '0;
      epoch_count <= '0;
      epoch_pulse <= 1'b0;
    end else begin
      if (pending_epoch) begin
        epoch_period <= ahb_hwdata;
        epoch_count <= ahb_hwdata;
      end else if (epoch_expired) begin
        epoch_count <= epoch_period;
      end else if (epoch_count != '0) begin
        epoch_count <= epoch_count - 32'd1;
      end
      epoch_pulse <= epoch_expired && !pending_epoch;
    end
  end

  assign tile_epoch = epoch_pulse;

  // Record merge

  logic [7:0] request;
  logic [7:0] after_last;
  logic [7:0] after_saved;
  logic [7:0] request_after;
  logic [7:0] grant;

  // Find the tiles after the last grant, from registers only
  always_comb begin
    after_last = after_saved;
    if (rec_ack != '0) begin
      for (int tile = 0; tile < 8; tile++) begin
        after_last[tile] = (rec_ack & ((8'd1 << tile) - 8'd1)) != '0;
      end
    end
  end

  // Note the tiles whose register is empty but whose lost count is not
  // The count is taken by an acknowledge of the empty register, so that records lost at a
  // tile reach LOST without waiting for the tile's next record.
  // The waiting and capture flags run on the log's clocks, which are the same clock in
  // function, to keep the top's scan groups within 2% of one size.
  logic [7:0] count_waiting;

  always_ff @(posedge log_clk[0]) begin
    if (rst) begin
      count_waiting <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        count_waiting[tile] <= !rec_valid[tile] && !rec_ack[tile] && rec_data[tile][60:53] != '0;
      end
    end
  end

  // Skip a tile acknowledged this cycle, since its next valid is not known yet
  assign request = (rec_valid | count_waiting) & ~rec_ack;
  assign request_after = request & after_last;

  // Grant the first requester after the last grant, wrapping round
  // The valid pins arrive late from the tiles, so they only meet the two priority picks.
  assign grant = request_after != '0 ? request_after & (~request_after + 8'd1) : request & (~request + 8'd1);

  // Acknowledge from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_ack <= '0;
      after_saved <= 8'hfe;
    end else begin
      rec_ack <= grant;
      after_saved <= after_last;
    end
  end

  logic [63:0] selected_record;
  logic [2:0]  selected_tile;
  logic        capture_valid;
  logic        capture_count;
  logic [63:0] capture_record;
  logic        capture_clk;

  // Select the acknowledged tile's record
  always_comb begin
    selected_record = '0;
    selected_tile = '0;
    for (int tile = 0; tile < 8; tile++) begin
      if (rec_ack[tile]) begin
        selected_record = selected_record | rec_data[tile];
        selected_tile = selected_tile | tile[2:0];
      end
    end
  end

  // Capture the record with its tile number
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= (rec_ack & rec_valid) != '0;
    end
  end

  always_ff @(posedge log_clk[1]) begin
    if (rst) begin
      capture_count <= 1'b0;
    end else begin
      capture_count <= rec_ack != '0;
    end
  end

  // Load the record only when a tile is acknowledged
  noc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(rec_ack != '0),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_record <= {selected_tile, selected_record[60:0]};
  end

  // Violation log

  logic [4:0]  log_count;
  logic [3:0]  log_head;
  logic [3:0]  log_tail;
  logic        log_empty;
  logic        log_full;
  logic        log_pop;
  logic        log_store;
  logic        log_drop;

  // Store unless full, or full and popped in the same cycle
  assign log_empty = log_count == '0;
  assign log_full = log_count == 5'(LOG_DEPTH);
  assign log_pop = read_select[5] && !log_empty;
  assign log_store = capture_valid && (!log_full || log_pop);
  assign log_drop = capture_valid && !log_store;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      log_count <= '0;
      log_head <= '0;
      log_tail <= '0;
    end else begin
      log_count <= log_count + 5'(log_store) - 5'(log_pop);
      log_head <= log_head + 4'(log_pop);
      log_tail <= log_tail + 4'(log_store);
    end
  end

  logic [LOG_DEPTH-1:0]        entry_clk;
  logic [LOG_DEPTH-1:0][63:0]  entry;

  // Write one gated entry per stored record
  // Entries 0 to 7 and 8 to 15 run on separate scan group clocks to balance the groups.
  for (genvar index = 0; index < LOG_DEPTH; index++) begin : g_entry
    noc_clock_gate u_entry_gate (
      .clk(log_clk[index / 8]),
      .enable(log_store && log_tail == 4'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= capture_record;
    end

    assign entry[index] = stored;
  end

  logic [63:0] oldest;
  logic [4:0]  count_after_pop;
  logic [4:0]  count_next;

  // Keep the oldest record in a register, 0 when empty
  // It is loaded with what the log's head will hold after this cycle's pop and store, so that
  // the read multiplexer in the data phase starts from registers alone.
  assign count_after_pop = log_count - 5'(log_pop);
  assign count_next = count_after_pop + 5'(log_store);

  always_ff @(posedge clk) begin
    if (rst || count_next == '0) begin
      oldest <= '0;
    end else if (count_after_pop == '0) begin
      oldest <= capture_record;
    end else begin
      oldest <= entry[log_head + 4'(log_pop)];
    end
  end

  // Lost count

  logic [31:0] lost;
  logic [7:0]  lost_at_tile;
  logic [32:0] lost_sum;
  logic [32:0] lost_sum_dropped;
  logic [31:0] lost_next;

  // Add the tile's lost count, and one more if the log drops the record
  // Both sums are formed ahead of the drop, which arrives late from the address decode.
  assign lost_at_tile = capture_count ? capture_record[60:53] : '0;
  assign lost_sum = {1'b0, lost} + 33'(lost_at_tile);
  assign lost_sum_dropped = {1'b0, lost} + 33'(lost_at_tile) + 33'd1;

  // Saturate, and keep this cycle's additions over a clear
  always_comb begin
    if (pending_lost) begin
      lost_next = 32'(lost_at_tile) + 32'(log_drop);
    end else if (log_drop) begin
      lost_next = lost_sum_dropped[32] ? '1 : lost_sum_dropped[31:0];
    end else begin
      lost_next = lost_sum[32] ? '1 : lost_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= '0;
    end else begin
      lost <= lost_next;
    end
  end

  // Control register and interrupt

  logic irq_enable;

  // Raise the interrupt while enabled and the log holds a record
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 1'b0;
      irq_violation <= 1'b0;
    end else begin
      if (pending_ctrl) begin
        irq_enable <= ahb_hwdata[0];
      end
      irq_violation <= irq_enable && !log_empty;
    end
  end

  // Set the policy lock on a CTRL write with bit 1, and clear it only on the fabric reset
  always_ff @(posedge clk) begin
    if (rst) begin
      lock <= 1'b0;
    end else if (data_write && ctrl_sel && ahb_hwdata[1]) begin
      lock <= 1'b1;
    end
  end

  // Read data

  // Drive the selected word in the data phase, and 0 in any other
  // A write in the previous data phase has already reached its register. CTRL holds the
  // interrupt enable in bit 0 and the policy lock in bit 1.
  assign ahb_hrdata = ({32{read_select[0]}} & {30'b0, lock, irq_enable})
                    | ({32{read_select[1]}} & {27'b0, log_count})
                    | ({32{read_select[2]}} & lost)
                    | ({32{read_select[3]}} & epoch_period)
                    | ({32{read_select[4]}} & oldest[31:0])
                    | ({32{read_select[5]}} & oldest[63:32]);

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Checks

  // An acknowledgement only meets a valid record or a count that was waiting
  ack_needs_valid : assert property (@(posedge clk) disable iff (rst)
    (rec_ack & ~rec_valid & ~$past(count_waiting)) == '0);

  // One tile at a time
  ack_one_hot : assert property (@(posedge clk) disable iff (rst)
    (rec_ack & (rec_ack - 8'd1)) == '0);

  // The log never overfills
  log_bounded : assert property (@(posedge clk) disable iff (rst)
    log_count <= 5'(LOG_DEPTH));

endmodule
