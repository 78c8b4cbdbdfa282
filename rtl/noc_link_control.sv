// Link-up handshake across the boundary

module noc_link_control #(
  parameter int CLEAR_CYCLES = 2
) (
  input  logic fabric_clk,
  input  logic fabric_boundary_rst,
  input  logic fabric_closing,
  input  logic fabric_far_released,
  output logic fabric_link_up,
  output logic fabric_link_clear,
  output logic fabric_accept,
  input  logic chiplet_clk,
  input  logic chiplet_boundary_rst,
  input  logic chiplet_closing,
  input  logic chiplet_far_released,
  output logic chiplet_link_up
);

  typedef enum logic [1:0] {
    LINK_WAIT,
    LINK_CLEAR,
    LINK_UP
  } link_state_t;

  localparam int CLEAR_W = $clog2(CLEAR_CYCLES + 1);

  link_state_t state;
  logic [CLEAR_W-1:0] clear_count;
  logic fabric_ready;
  logic chiplet_ready;
  logic fabric_ready_at_chiplet;
  logic chiplet_ready_at_fabric;
  logic chiplet_seen_down;
  logic fabric_seen_down;

  // Exchange the two ready flags, each straight from its flop
  noc_sync #(
    .WIDTH(1)
  ) u_chiplet_ready_sync (
    .clk(fabric_clk),
    .rst(1'b0),
    .data_in(chiplet_ready),
    .data_out(chiplet_ready_at_fabric)
  );

  noc_sync #(
    .WIDTH(1)
  ) u_fabric_ready_sync (
    .clk(chiplet_clk),
    .rst(1'b0),
    .data_in(fabric_ready),
    .data_out(fabric_ready_at_chiplet)
  );

  // Step the fabric side through wait, credit clear and up
  // The far side's flag must be seen low after this reset before its high is trusted,
  // because the far side may not have taken the same reset yet. Each flag rises only
  // after its side has seen the far side leave the reset, so its low outlasts the far
  // side's release and cannot slip past the far synchronizer unseen.
  always_ff @(posedge fabric_clk) begin
    if (fabric_boundary_rst) begin
      state <= LINK_WAIT;
      clear_count <= '0;
      chiplet_seen_down <= 1'b0;
      fabric_ready <= 1'b0;
    end else begin
      if (!chiplet_ready_at_fabric) begin
        chiplet_seen_down <= 1'b1;
      end
      case (state)
        LINK_WAIT: begin
          if (!fabric_closing && fabric_far_released && chiplet_seen_down && chiplet_ready_at_fabric) begin
            state <= LINK_CLEAR;
          end
        end
        LINK_CLEAR: begin
          clear_count <= clear_count + 1'b1;
          if (clear_count == CLEAR_W'(CLEAR_CYCLES - 1)) begin
            state <= LINK_UP;
            fabric_ready <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign fabric_link_up = state == LINK_UP && !fabric_boundary_rst;
  assign fabric_link_clear = state == LINK_CLEAR;
  assign fabric_accept = state != LINK_WAIT && !fabric_boundary_rst;

  // Raise the chiplet side once its tails are out and the fabric side has left reset
  always_ff @(posedge chiplet_clk) begin
    if (chiplet_boundary_rst) begin
      chiplet_ready <= 1'b0;
      fabric_seen_down <= 1'b0;
      chiplet_link_up <= 1'b0;
    end else begin
      if (!chiplet_closing && chiplet_far_released) begin
        chiplet_ready <= 1'b1;
      end
      if (!fabric_ready_at_chiplet) begin
        fabric_seen_down <= 1'b1;
      end
      chiplet_link_up <= chiplet_ready && fabric_seen_down && fabric_ready_at_chiplet;
    end
  end

endmodule
