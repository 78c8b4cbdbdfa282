// Policy range table and parallel compare

module noc_range_table
  import noc_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int PAGE_COPIES = 4,
  localparam int INDEX_W = $clog2(ENTRIES),
  localparam int TREE_W = 2 ** $clog2(PAGE_W)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               commit,
  input  logic [INDEX_W-1:0] commit_entry,
  input  logic [PAGE_W-1:0]  commit_base,
  input  logic [PAGE_W-1:0]  commit_limit,
  input  logic [7:0]         commit_mask,
  input  logic [2:0]         commit_destination,
  input  logic               commit_read,
  input  logic               commit_write,
  input  logic               commit_valid,
  input  logic [PAGE_COPIES-1:0][PAGE_W-1:0] page,
  input  logic [2:0]         source,
  input  logic [2:0]         destination,
  input  logic               write_request,
  output logic [ENTRIES-1:0] above_base,
  output logic [ENTRIES-1:0] below_limit,
  output logic [ENTRIES-1:0] rule_match
);

  logic [7:0] source_select;

  // Compare two pages in a balanced tree of bit pairs
  // Synthesis builds a plain compare as a carry chain, which is too slow behind the
  // fan-out of the page bits to all entries.
  function automatic logic at_most(logic [PAGE_W-1:0] low, logic [PAGE_W-1:0] high);
    logic [TREE_W-1:0] greater;
    logic [TREE_W-1:0] equal;
    greater = '0;
    equal = '1;
    for (int i = 0; i < PAGE_W; i++) begin
      greater[i] = low[i] && !high[i];
      equal[i] = low[i] == high[i];
    end
    for (int width = 1; width < TREE_W; width *= 2) begin
      for (int i = 0; i < TREE_W; i += 2 * width) begin
        greater[i] = greater[i + width] || equal[i + width] && greater[i];
        equal[i] = equal[i + width] && equal[i];
      end
    end
    return !greater[0];
  endfunction

  // Decode the source once for every entry's mask
  always_comb begin
    source_select = '0;
    source_select[source] = 1'b1;
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clk;
    logic [PAGE_W-1:0] base;
    logic [PAGE_W-1:0] limit;
    logic [7:0] source_mask;
    logic [2:0] entry_destination;
    logic read_enable;
    logic write_enable;
    logic valid;

    // Load the whole entry in one cycle, and clear it in reset
    noc_clock_gate u_gate (
      .clk(clk),
      .enable(commit && commit_entry == INDEX_W'(k) || rst),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base <= commit_base;
      limit <= commit_limit;
      source_mask <= commit_mask;
      entry_destination <= commit_destination;
      read_enable <= commit_read;
      write_enable <= commit_write;
      valid <= commit_valid && !rst;
    end

    // Compare the header against this entry, the two page bounds apart
    assign above_base[k] = at_most(base, page[k * PAGE_COPIES / ENTRIES]);
    assign below_limit[k] = at_most(page[k * PAGE_COPIES / ENTRIES], limit);
    assign rule_match[k] = valid
        && |(source_mask & source_select)
        && entry_destination == destination
        && (write_request ? write_enable : read_enable);
  end

endmodule
