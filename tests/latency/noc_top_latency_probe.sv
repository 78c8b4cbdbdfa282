// Header latency at the top's chiplet ports

module noc_top_latency_probe
  import noc_pkg::*;
#(
  parameter int CHIPLETS = TILE_COUNT,
  parameter real DRAIN_LIMIT_NS = 3000.0
) (
  input logic        fab_clk,
  input logic        cpl_clk [CHIPLETS],
  input logic        cpl_rst_n [CHIPLETS],
  input logic        rx_valid [CHIPLETS],
  input logic        rx_vc [CHIPLETS],
  input logic [1:0]  rx_type [CHIPLETS],
  input logic [63:0] rx_data [CHIPLETS],
  input logic        tx_valid [CHIPLETS],
  input logic        tx_vc [CHIPLETS],
  input logic [1:0]  tx_type [CHIPLETS],
  input logic [63:0] tx_data [CHIPLETS],
  input var realtime window_start_ns,
  input var realtime window_end_ns
);

  typedef struct {
    realtime sent_ns;
    bit      counted;
  } injection;

  // Headers in flight, keyed by VC and the head's bits below the generation field
  injection in_flight [logic [60:0]][$];

  real     fab_period_ns;
  int      outstanding;
  longint  headers [2];
  real     latency_sum_ns [2];
  realtime latency_max_ns [2];
  int      unmatched;
  bit      reported;
  realtime drain_start_ns;

  initial begin
    fab_period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", fab_period_ns));
    outstanding = 0;
    unmatched = 0;
    reported = 1'b0;
    drain_start_ns = -1.0;
    for (int v = 0; v < 2; v++) begin
      headers[v] = 0;
      latency_sum_ns[v] = 0.0;
      latency_max_ns[v] = 0.0;
    end
  end

  function automatic bit in_window(realtime now_ns);
    return window_start_ns > 0.0 && now_ns >= window_start_ns && (window_end_ns == 0.0 || now_ns < window_end_ns);
  endfunction

  for (genvar n = 0; n < CHIPLETS; n++) begin : g_port

    // Record each head that the chiplet puts on its input port
    always @(posedge cpl_clk[n]) begin
      if (cpl_rst_n[n] && rx_valid[n] === 1'b1 && rx_type[n][0] === 1'b1) begin
        injection entry;
        entry.sent_ns = $realtime;
        entry.counted = in_window($realtime);
        in_flight[{rx_vc[n], rx_data[n][59:0]}].push_back(entry);
        if (entry.counted) outstanding++;
      end
    end

    // Match each head delivered on the output port with its injection
    always @(posedge cpl_clk[n]) begin
      if (cpl_rst_n[n] && tx_valid[n] === 1'b1 && tx_type[n][0] === 1'b1) begin
        logic [60:0] key;
        injection entry;
        realtime latency_ns;
        key = {tx_vc[n], tx_data[n][59:0]};
        if (!in_flight.exists(key) || in_flight[key].size() == 0) begin
          unmatched++;
          $display("[%9.1f ns] latency probe: head %016h on VC %0d at chiplet %0d was never injected", $realtime,
                   tx_data[n], tx_vc[n], n);
        end else begin
          entry = in_flight[key].pop_front();
          if (in_flight[key].size() == 0) in_flight.delete(key);
          if (entry.counted) begin
            latency_ns = $realtime - entry.sent_ns;
            headers[tx_vc[n]]++;
            latency_sum_ns[tx_vc[n]] += latency_ns;
            if (latency_ns > latency_max_ns[tx_vc[n]]) latency_max_ns[tx_vc[n]] = latency_ns;
            outstanding--;
          end
        end
      end
    end
  end

  // Report once every head of the window has been delivered
  always @(posedge fab_clk) begin
    if (!reported && window_end_ns > 0.0) begin
      if (drain_start_ns < 0.0) drain_start_ns = $realtime;
      if (outstanding == 0) begin
        report();
      end else if ($realtime - drain_start_ns > DRAIN_LIMIT_NS) begin
        $display("[%9.1f ns] latency probe: %0d heads of the window still in flight after %0.0f ns", $realtime,
                 outstanding, DRAIN_LIMIT_NS);
        reported = 1'b1;
      end
    end
  end

  task automatic report();
    longint total;
    real mean_ns;
    realtime max_ns;
    reported = 1'b1;
    total = headers[0] + headers[1];
    for (int v = 0; v < 2; v++) begin
      $display("[%9.1f ns] latency probe: VC %0d, %0d heads, mean %0.2f ns, worst %0.2f ns", $realtime, v, headers[v],
               headers[v] > 0 ? latency_sum_ns[v] / real'(headers[v]) : 0.0, latency_max_ns[v]);
    end
    if (total == 0) begin
      $display("[%9.1f ns] latency probe: no head was injected in the window", $realtime);
      return;
    end
    mean_ns = (latency_sum_ns[0] + latency_sum_ns[1]) / real'(total);
    max_ns = latency_max_ns[0] > latency_max_ns[1] ? latency_max_ns[0] : latency_max_ns[1];
    $display("FIGURE header_count %0d", total);
    $display("FIGURE header_unmatched %0d", unmatched);
    $display("FIGURE header_latency_mean_ns %0.2f", mean_ns);
    $display("FIGURE header_latency_max_ns %0.2f", max_ns);
    $display("FIGURE header_latency_mean_cycles %0.2f", mean_ns / fab_period_ns);
    $display("FIGURE header_latency_max_cycles %0.2f", max_ns / fab_period_ns);
  endtask

endmodule

// Watch the top's chiplet ports from the bench, outside the design
bind noc_top_tb noc_top_latency_probe latency_probe (
  .fab_clk(fab_clk),
  .cpl_clk(cpl_clk),
  .cpl_rst_n(cpl_rst_n),
  .rx_valid(cpl_rx_valid),
  .rx_vc(cpl_rx_vc),
  .rx_type(cpl_rx_type),
  .rx_data(cpl_rx_data),
  .tx_valid(cpl_tx_valid),
  .tx_vc(cpl_tx_vc),
  .tx_type(cpl_tx_type),
  .tx_data(cpl_tx_data),
  .window_start_ns(load_start_ns),
  .window_end_ns(load_end_ns)
);
