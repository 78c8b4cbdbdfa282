// Local port across the chiplet boundary

module noc_local_port
  import noc_pkg::*;
#(
  parameter int LOCAL_DEPTH = 14,
  parameter int FIFO_DEPTH = 8,
  parameter int SINK_DEPTH = 4,
  parameter int PAGE_COPIES = 4,
  localparam int HELD_W = $clog2(LOCAL_DEPTH + 1),
  localparam int SINK_COUNT_W = $clog2(SINK_DEPTH + 1)
) (
  input  logic                    fabric_clk,
  input  logic                    fabric_rst,
  input  logic                    chiplet_rst_at_fabric,
  input  logic                    chiplet_clk,
  input  logic                    chiplet_rst,
  input  logic                    fabric_rst_at_chiplet,
  input  logic                    test_enable,
  input  logic                    lcl_rx_valid,
  input  logic                    lcl_rx_vc,
  input  logic [1:0]              lcl_rx_type,
  input  logic [FLIT_W-1:0]       lcl_rx_data,
  output logic [VC_COUNT-1:0]     lcl_rx_credit,
  output logic                    lcl_tx_valid,
  output logic                    lcl_tx_vc,
  output logic [1:0]              lcl_tx_type,
  output logic [FLIT_W-1:0]       lcl_tx_data,
  input  logic [VC_COUNT-1:0]     lcl_tx_credit,
  output logic                    lcl_link_up,
  input  logic                    lout_valid,
  input  logic                    lout_vc,
  input  logic [1:0]              lout_type,
  input  logic [FLIT_W-1:0]       lout_data,
  output logic [VC_COUNT-1:0]     lout_credit,
  output logic                    lout_credit_clear,
  input  logic                    lin_valid,
  input  logic                    lin_vc,
  input  logic [VC_COUNT-1:0]     lin_credit,
  output logic                    boundary_rst,
  output logic                    link_up,
  output logic [GEN_W-1:0]        generation,
  output logic                    lir_valid,
  output logic                    lir_vc,
  output logic [1:0]              lir_type,
  output logic [FLIT_W-1:0]       lir_data,
  output logic [PAGE_COPIES-1:0][PAGE_W-1:0] lir_page,
  output logic [VC_COUNT-1:0]     slot_free,
  output logic [VC_COUNT-1:0]     slot_credited,
  input  logic [VC_COUNT-1:0]     slot_taken,
  input  logic [HELD_W-1:0]       held_count,
  input  logic [VC_COUNT-1:0]     staged,
  input  logic                    closing,
  output logic                    sink_push,
  input  logic [SINK_COUNT_W-1:0] sink_count,
  input  logic                    sink_busy
);

  localparam int FLIT_BITS = FLIT_W + 3;
  localparam int FIFO_COUNT_W = $clog2(FIFO_DEPTH) + 1;
  localparam int SLOT_W = $clog2(LOCAL_DEPTH + 1) + 1;
  localparam int CHIPLET_W = 6;

  logic chiplet_boundary_rst;
  logic fabric_hold;
  logic fabric_clear;
  logic chiplet_hold;
  logic chiplet_clear;
  logic fabric_far_released;
  logic chiplet_far_released;
  logic link_clear;
  logic accept;
  logic chiplet_closing;
  logic ingress_write;
  logic ingress_read;
  logic ingress_ready;
  logic [FLIT_BITS-1:0] ingress_data;
  logic [FIFO_COUNT_W-1:0] ingress_used;
  logic egress_write;
  logic egress_read;
  logic egress_ready;
  logic [FLIT_BITS-1:0] egress_data;
  logic [FIFO_COUNT_W-1:0] egress_used;
  logic [VC_COUNT-1:0] grant;
  logic [VC_COUNT-1:0][CHIPLET_W-1:0] chiplet_credits;

  // Combine each domain's own reset with the far domain's
  assign boundary_rst = fabric_rst || chiplet_rst_at_fabric;
  assign chiplet_boundary_rst = chiplet_rst || fabric_rst_at_chiplet;

  // Clear the pointers of each side only once the other side is in reset too
  noc_pointer_reset u_fabric_pointer_reset (
    .clk(fabric_clk),
    .rst(boundary_rst),
    .far_rst({chiplet_rst, fabric_rst_at_chiplet}),
    .hold(fabric_hold),
    .clear(fabric_clear),
    .far_released(fabric_far_released)
  );

  noc_pointer_reset u_chiplet_pointer_reset (
    .clk(chiplet_clk),
    .rst(chiplet_boundary_rst),
    .far_rst({fabric_rst, chiplet_rst_at_fabric}),
    .hold(chiplet_hold),
    .clear(chiplet_clear),
    .far_released(chiplet_far_released)
  );

  noc_link_control u_link (
    .fabric_clk(fabric_clk),
    .fabric_boundary_rst(boundary_rst),
    .fabric_closing(closing),
    .fabric_far_released(fabric_far_released),
    .fabric_link_up(link_up),
    .fabric_link_clear(link_clear),
    .fabric_accept(accept),
    .chiplet_clk(chiplet_clk),
    .chiplet_boundary_rst(chiplet_boundary_rst),
    .chiplet_closing(chiplet_closing),
    .chiplet_far_released(chiplet_far_released),
    .chiplet_link_up(lcl_link_up)
  );

  // Write chiplet flits into the ingress FIFO while the link is up
  assign ingress_write = lcl_rx_valid && lcl_link_up;

  noc_async_fifo #(
    .WIDTH(FLIT_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_ingress_fifo (
    .write_clk(chiplet_clk),
    .write_rst(chiplet_boundary_rst),
    .write_hold(chiplet_hold),
    .write_clear(chiplet_clear),
    .test_enable(test_enable),
    .write(ingress_write),
    .write_data({lcl_rx_vc, lcl_rx_type, lcl_rx_data}),
    .write_used(ingress_used),
    .read_clk(fabric_clk),
    .read_rst(boundary_rst),
    .read_hold(fabric_hold),
    .read_clear(fabric_clear),
    .read(ingress_read),
    .read_ready(ingress_ready),
    .read_data(ingress_data)
  );

  // Read every flit into the local input register as soon as it is seen
  assign ingress_read = ingress_ready && accept;

  always_ff @(posedge fabric_clk) begin
    if (boundary_rst) begin
      lir_valid <= 1'b0;
    end else begin
      lir_valid <= ingress_read;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (ingress_read) begin
      {lir_vc, lir_type, lir_data} <= ingress_data;
    end
  end

  // Copy the page bits for the range table
  // Each copy drives the bounds of a few entries. One register for all 32 bounds made the
  // page compare wait behind a net of some 70 loads.
  always_ff @(posedge fabric_clk) begin
    if (ingress_read) begin
      lir_page <= {PAGE_COPIES{ingress_data[HEAD_ADDR_LSB + 12 +: PAGE_W]}};
    end
  end

  // Promise local input slots from live occupancy
  noc_slot_ledger #(
    .DEPTH(LOCAL_DEPTH)
  ) u_ledger (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .boundary_rst(boundary_rst),
    .link_up(link_up),
    .lin_valid(lin_valid),
    .lin_vc(lin_vc),
    .lin_credit(lin_credit),
    .held_count(held_count),
    .staged(staged),
    .sink_busy(sink_busy),
    .taken(slot_taken),
    .grant(grant),
    .slot_free(slot_free),
    .credited(slot_credited)
  );

  // Release slot credits to the chiplet one pulse per cycle and VC
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_slot
    // verilator lint_off UNUSEDSIGNAL
    logic [SLOT_W-1:0] granted;
    logic [CHIPLET_W-1:0] chiplet_sent;
    // verilator lint_on UNUSEDSIGNAL
    logic [SLOT_W-1:0] granted_at_chiplet;
    logic [SLOT_W-1:0] released;
    logic release_now;

    noc_gray_count #(
      .WIDTH(SLOT_W)
    ) u_granted (
      .source_clk(fabric_clk),
      .source_hold(fabric_hold),
      .source_clear(fabric_clear),
      .increment(grant[v]),
      .source_count(granted),
      .target_clk(chiplet_clk),
      .target_rst(chiplet_boundary_rst),
      .target_count(granted_at_chiplet)
    );

    assign release_now = lcl_link_up && released != granted_at_chiplet;

    always_ff @(posedge chiplet_clk) begin
      if (chiplet_boundary_rst) begin
        released <= '0;
        lcl_rx_credit[v] <= 1'b0;
      end else begin
        released <= released + SLOT_W'(release_now);
        lcl_rx_credit[v] <= release_now;
      end
    end

    // Count the chiplet's buffer credits while the link is up
    noc_gray_count #(
      .WIDTH(CHIPLET_W)
    ) u_chiplet_credit (
      .source_clk(chiplet_clk),
      .source_hold(chiplet_hold),
      .source_clear(chiplet_clear),
      .increment(lcl_tx_credit[v] && lcl_link_up),
      .source_count(chiplet_sent),
      .target_clk(fabric_clk),
      .target_rst(boundary_rst),
      .target_count(chiplet_credits[v])
    );
  end

  // Take the local output into the egress FIFO, or discard it while the link is down
  noc_egress_control #(
    .FIFO_DEPTH(FIFO_DEPTH),
    .SINK_DEPTH(SINK_DEPTH),
    .CHIPLET_W(CHIPLET_W)
  ) u_egress_control (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .boundary_rst(boundary_rst),
    .link_up(link_up),
    .link_clear(link_clear),
    .lout_valid(lout_valid),
    .lout_vc(lout_vc),
    .lout_type(lout_type),
    .lout_length(lout_data[HEAD_LENGTH_LSB +: 3]),
    .lout_generation(lout_data[HEAD_GEN_LSB +: GEN_W]),
    .lout_credit(lout_credit),
    .lout_credit_clear(lout_credit_clear),
    .fifo_used(egress_used),
    .fifo_write(egress_write),
    .chiplet_credits(chiplet_credits),
    .sink_count(sink_count),
    .sink_push(sink_push),
    .generation(generation)
  );

  noc_async_fifo #(
    .WIDTH(FLIT_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_egress_fifo (
    .write_clk(fabric_clk),
    .write_rst(boundary_rst),
    .write_hold(fabric_hold),
    .write_clear(fabric_clear),
    .test_enable(test_enable),
    .write(egress_write),
    .write_data({lout_vc, lout_type, lout_data}),
    .write_used(egress_used),
    .read_clk(chiplet_clk),
    .read_rst(chiplet_boundary_rst),
    .read_hold(chiplet_hold),
    .read_clear(chiplet_clear),
    .read(egress_read),
    .read_ready(egress_ready),
    .read_data(egress_data)
  );

  noc_chiplet_tx u_chiplet_tx (
    .clk(chiplet_clk),
    .rst(chiplet_rst),
    .boundary_rst(chiplet_boundary_rst),
    .link_up(lcl_link_up),
    .fifo_ready(egress_ready),
    .fifo_vc(egress_data[FLIT_W+2]),
    .fifo_type(egress_data[FLIT_W +: 2]),
    .fifo_data(egress_data[FLIT_W-1:0]),
    .fifo_read(egress_read),
    .closing(chiplet_closing),
    .tx_valid(lcl_tx_valid),
    .tx_vc(lcl_tx_vc),
    .tx_type(lcl_tx_type),
    .tx_data(lcl_tx_data)
  );

  // Check that the ingress FIFO never overflows at the chiplet's full rate
  assert property (@(posedge chiplet_clk) disable iff (chiplet_boundary_rst)
      ingress_write |-> ingress_used < FIFO_COUNT_W'(FIFO_DEPTH));

endmodule
