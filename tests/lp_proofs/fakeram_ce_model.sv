// Proof model of the 256x64 SRAM macro, accessed only at a clock edge with ce_in high.
module fakeram_ce_model (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [63:0] read_data,  // word that the array returns at this edge
  input  logic [63:0] undefined,  // free value for any edge that reads nothing
  output logic [63:0] rd_out
);

  // The array itself is left out. The miter proves that both wrappers give their macros the
  // same accesses in the same cycles, so both arrays hold the same words and one free
  // read_data serves both. A write or an edge with ce_in low leaves rd_out free.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_data;
    end else begin
      rd_out <= undefined;
    end
  end

endmodule
