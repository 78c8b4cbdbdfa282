// Mesh link pipeline register

module noc_link_reg (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_vc,
  input  logic [1:0]  in_type,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_vc,
  output logic [1:0]  out_type,
  output logic [63:0] out_data
);

  // Retime every flit wire
  // No reset here: the sending tile clears its output register in the first cycle of
  // reset, so this stage is clear one cycle later, well inside the minimum reset length.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_vc <= in_vc;
    out_type <= in_type;
    out_data <= in_data;
  end

endmodule
