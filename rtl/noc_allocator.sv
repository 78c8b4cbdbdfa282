// VC and switch allocator

module noc_allocator
  import noc_pkg::*;
#(
  parameter int VC_DEPTH = 8,

  // Local output credits are bounded by the egress side, well under 16
  parameter int LOCAL_CREDIT_W = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic [TURN_COUNT-1:0][VC_COUNT-1:0]      head_request,
  input  logic [TURN_COUNT-1:0][VC_COUNT-1:0]      body_request,
  input  logic [PORT_COUNT-1:0][VC_COUNT-1:0][1:0] front_type,
  input  logic [PORT_COUNT-1:0][VC_COUNT-1:0]      credit_return,
  input  logic                                     local_credit_clear,
  input  logic                                     errq_valid,
  output logic [PORT_COUNT-1:0][VC_COUNT-1:0]      vc_select,
  output logic [TURN_COUNT-1:0]                    grant,
  output logic                                     errq_grant,
  output logic [PORT_COUNT-1:0][VC_COUNT-1:0]      pop
);

  logic [PORT_COUNT-1:0][VC_COUNT-1:0] credit_ready;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0] owned;
  logic [TURN_COUNT-1:0][VC_COUNT-1:0] owner_turn;
  logic [TURN_COUNT-1:0][VC_COUNT-1:0] eligible;
  logic [TURN_COUNT-1:0] turn_request;
  logic [PORT_COUNT-1:0][1:0] selected_type;

  // Qualify every turn from registered state only
  for (genvar t = 0; t < TURN_COUNT; t++) begin : g_turn
    localparam int O = turn_output(t);

    assign eligible[t] = credit_ready[O] & (head_request[t] & ~owned[O] | body_request[t] & owner_turn[t]);
  end

  // Pick one VC per input port
  for (genvar i = 0; i < PORT_COUNT; i++) begin : g_input
    localparam int BASE = turn_base(i);
    localparam int ROUTES = $countones(turn_mask(i));

    logic [VC_COUNT-1:0] vc_eligible;
    logic won;

    always_comb begin
      vc_eligible = '0;
      for (int j = 0; j < ROUTES; j++) begin
        vc_eligible |= eligible[BASE + j];
      end
    end

    noc_rr_arbiter #(
      .WIDTH(VC_COUNT)
    ) u_vc_arbiter (
      .clk(clk),
      .rst(rst),
      .request(vc_eligible),
      .advance(won),
      .grant(vc_select[i])
    );

    for (genvar j = 0; j < ROUTES; j++) begin : g_route
      assign turn_request[BASE + j] = |(vc_select[i] & eligible[BASE + j]);
    end

    assign won = |grant[BASE +: ROUTES];
    assign pop[i] = vc_select[i] & {VC_COUNT{won}};

    always_comb begin
      selected_type[i] = '0;
      for (int v = 0; v < VC_COUNT; v++) begin
        selected_type[i] |= {2{vc_select[i][v]}} & front_type[i][v];
      end
    end
  end

  // Arbitrate each output port among its turns
  for (genvar o = 0; o < PORT_COUNT; o++) begin : g_output
    localparam int FEEDS = feed_count(o);
    localparam bit IS_LOCAL = o == PORT_L;
    localparam int REQUESTERS = FEEDS + int'(IS_LOCAL);
    localparam int COUNT_W = IS_LOCAL ? LOCAL_CREDIT_W : $clog2(VC_DEPTH + 1);
    localparam int CREDIT_START = IS_LOCAL ? 0 : VC_DEPTH;

    logic [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0] winner;
    logic [FEEDS-1:0] feed_winner;
    logic [FEEDS-1:0][VC_COUNT-1:0] feed_vc;
    logic [FEEDS-1:0][VC_COUNT-1:0] feed_opens;
    logic [FEEDS-1:0][VC_COUNT-1:0] feed_changes;
    logic [VC_COUNT-1:0] take;
    logic [VC_COUNT-1:0] opens;
    logic [VC_COUNT-1:0] changes;

    for (genvar j = 0; j < FEEDS; j++) begin : g_feed
      localparam int T = feed_turn(o, j);
      localparam int I = turn_input(T);

      assign request[j] = turn_request[T];
      assign grant[T] = winner[j];
      assign feed_vc[j] = vc_select[I];

      // Decode ownership changes beside the arbiter, from the selected flit type
      assign feed_opens[j] = vc_select[I] & {VC_COUNT{selected_type[I] == TYPE_HEAD}};
      assign feed_changes[j] = vc_select[I] & {VC_COUNT{selected_type[I] == TYPE_HEAD || selected_type[I] == TYPE_TAIL}};
    end

    // Let the error queue ask for response VC 1 like one more input
    if (IS_LOCAL) begin : g_queue
      assign request[FEEDS] = errq_valid & credit_ready[o][VC_RESPONSE] & ~owned[o][VC_RESPONSE];
      assign errq_grant = winner[FEEDS];
    end

    noc_rr_arbiter #(
      .WIDTH(REQUESTERS)
    ) u_port_arbiter (
      .clk(clk),
      .rst(rst),
      .request(request),
      .advance(|request),
      .grant(winner)
    );

    assign feed_winner = winner[FEEDS-1:0];

    always_comb begin
      take = '0;
      opens = '0;
      changes = '0;
      for (int j = 0; j < FEEDS; j++) begin
        take |= {VC_COUNT{feed_winner[j]}} & feed_vc[j];
        opens |= {VC_COUNT{feed_winner[j]}} & feed_opens[j];
        changes |= {VC_COUNT{feed_winner[j]}} & feed_changes[j];
      end
      if (IS_LOCAL) begin
        take[VC_RESPONSE] |= winner[FEEDS];
      end
    end

    for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
      logic [COUNT_W-1:0] credit_count;
      logic credit_nonzero;
      logic [FEEDS-1:0] owner;
      logic [COUNT_W-1:0] hold_count;
      logic [COUNT_W-1:0] take_count;
      logic hold_nonzero;
      logic take_nonzero;

      assign credit_ready[o][v] = credit_nonzero | credit_return[o][v];

      // Count both outcomes of the grant ahead of it
      assign hold_count = credit_return[o][v] ? credit_count + 1'b1 : credit_count;
      assign take_count = credit_return[o][v] ? credit_count : credit_count - 1'b1;
      assign hold_nonzero = credit_nonzero | credit_return[o][v];
      assign take_nonzero = credit_return[o][v] ? credit_nonzero : credit_count > COUNT_W'(1);

      for (genvar j = 0; j < FEEDS; j++) begin : g_owner
        assign owner_turn[feed_turn(o, j)][v] = owner[j];
      end

      // Count credits, a returned credit is usable in the cycle it is registered
      always_ff @(posedge clk) begin
        if (rst || (IS_LOCAL && local_credit_clear)) begin
          credit_count <= COUNT_W'(CREDIT_START);
          credit_nonzero <= CREDIT_START != 0;
        end else begin
          credit_count <= take[v] ? take_count : hold_count;
          credit_nonzero <= take[v] ? take_nonzero : hold_nonzero;
        end
      end

      // Hold the output VC from head to tail, the owned flag saves a gate level
      always_ff @(posedge clk) begin
        if (rst) begin
          owner <= '0;
          owned[o][v] <= 1'b0;
        end else if (changes[v]) begin
          owner <= {FEEDS{opens[v]}} & feed_winner;
          owned[o][v] <= opens[v];
        end
      end

      // Check credits and ownership
      assert property (@(posedge clk) disable iff (rst) take[v] |-> credit_ready[o][v]);
      assert property (@(posedge clk) disable iff (rst) credit_nonzero == (credit_count != '0));
      assert property (@(posedge clk) disable iff (rst) $onehot0(owner));
      assert property (@(posedge clk) disable iff (rst) owned[o][v] == |owner);
      if (IS_LOCAL) begin : g_local_check
        assert property (@(posedge clk) disable iff (rst) !(credit_return[o][v] && !take[v] && credit_count == '1));
      end else begin : g_mesh_check
        assert property (@(posedge clk) disable iff (rst) credit_count <= COUNT_W'(VC_DEPTH));
      end
    end
  end

endmodule
