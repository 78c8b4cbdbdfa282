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
  logic collect;
  logic record_clk;
  logic [7:0] lost;
  logic [7:0] lost_next;
  logic [7:0] carried;
  logic [7:0] lost_field;
  logic [52:0] stored;

  // Take a record when the register is empty or being read this cycle
  // An acknowledge while the register is empty collects the lost count alone.
  assign load = log_valid && (!record_valid || ack);
  assign collect = ack && !record_valid;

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
  always_comb begin
    if (load || collect) begin
      lost_next = '0;
    end else if (log_valid && lost != '1) begin
      lost_next = lost + 1'b1;
    end else begin
      lost_next = lost;
    end
  end

  assign carried = collect ? '0 : lost;

  // Show the held record's count, or the running count while the register is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= '0;
      lost_field <= '0;
    end else begin
      lost <= lost_next;
      if (load) begin
        lost_field <= carried;
      end else if (!record_valid || ack) begin
        lost_field <= lost_next;
      end
    end
  end

  // Store the record behind a clock gate
  noc_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    stored <= log_data;
  end

  assign record_data = {3'b000, lost_field, stored};

endmodule
