// Router crossbar

module noc_crossbar
  import noc_pkg::*;
(
  input  logic [PORT_COUNT-1:0][VC_COUNT-1:0]             vc_select,
  input  logic [PORT_COUNT-1:0][VC_COUNT-1:0][1:0]        front_type,
  input  logic [PORT_COUNT-1:0][VC_COUNT-1:0][FLIT_W-1:0] front_data,
  input  logic [TURN_COUNT-1:0]                           grant,
  input  logic                                            errq_grant,
  input  logic [FLIT_W-1:0]                               errq_data,
  output logic [PORT_COUNT-1:0]                           flit_valid,
  output logic [PORT_COUNT-1:0]                           flit_vc,
  output logic [PORT_COUNT-1:0][1:0]                      flit_type,
  output logic [PORT_COUNT-1:0][FLIT_W-1:0]               flit_data
);

  logic [PORT_COUNT-1:0][1:0] selected_type;
  logic [PORT_COUNT-1:0][FLIT_W-1:0] selected_data;

  // Select the granted VC at each input before the grants settle
  always_comb begin
    selected_type = '0;
    selected_data = '0;
    for (int i = 0; i < PORT_COUNT; i++) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        selected_type[i] |= {2{vc_select[i][v]}} & front_type[i][v];
        selected_data[i] |= {FLIT_W{vc_select[i][v]}} & front_data[i][v];
      end
    end
  end

  // Combine the legal turns into each output with one-hot grants
  for (genvar o = 0; o < PORT_COUNT; o++) begin : g_output
    localparam int FEEDS = feed_count(o);

    logic [FEEDS-1:0] feed_grant;
    logic [FEEDS-1:0] feed_vc;
    logic [FEEDS-1:0][1:0] feed_type;
    logic [FEEDS-1:0][FLIT_W-1:0] feed_data;
    logic any_feed;
    logic [1:0] type_sum;
    logic [FLIT_W-1:0] data_sum;

    for (genvar j = 0; j < FEEDS; j++) begin : g_feed
      localparam int T = feed_turn(o, j);
      localparam int I = turn_input(T);

      assign feed_grant[j] = grant[T];
      assign feed_vc[j] = vc_select[I][VC_RESPONSE];
      assign feed_type[j] = selected_type[I];
      assign feed_data[j] = selected_data[I];
    end

    always_comb begin
      type_sum = '0;
      data_sum = '0;
      for (int j = 0; j < FEEDS; j++) begin
        type_sum |= {2{feed_grant[j]}} & feed_type[j];
        data_sum |= {FLIT_W{feed_grant[j]}} & feed_data[j];
      end
    end

    assign any_feed = |feed_grant;

    // Add the error queue as a head-and-tail response on the local output
    if (o == PORT_L) begin : g_queue
      assign flit_valid[o] = any_feed | errq_grant;
      assign flit_vc[o] = |(feed_grant & feed_vc) | errq_grant;
      assign flit_type[o] = type_sum | {2{errq_grant}} & TYPE_HEAD_TAIL;
      assign flit_data[o] = data_sum | {FLIT_W{errq_grant}} & errq_data;
    end else begin : g_mesh
      assign flit_valid[o] = any_feed;
      assign flit_vc[o] = |(feed_grant & feed_vc);
      assign flit_type[o] = type_sum;
      assign flit_data[o] = data_sum;
    end
  end

endmodule
