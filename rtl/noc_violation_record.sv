// Violation record register

module noc_violation_record (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        log_valid,
  input  logic [52:0] log_data,
  input  logic        ack,
  output logic        record_valid,
  output logic [63:0] record_data
);

  logic load;
  logic record_clk;
  logic [7:0] lost;
  logic [60:0] stored;

  // Take a record when the register is empty or being read this cycle
  assign load = log_valid && (!record_valid || ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (load) begin
      record_valid <= 1'b1;
    end else if (ack) begin
      record_valid <= 1'b0;
    end
  end

  // Count records that find the register full, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= '0;
    end else if (load) begin
      lost <= '0;
    end else if (log_valid && lost != '1) begin
      lost <= lost + 1'b1;
    end
  end

  // Store the record with the lost count behind a clock gate
  noc_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    stored <= {lost, log_data};
  end

  assign record_data = {3'b000, stored};

endmodule
