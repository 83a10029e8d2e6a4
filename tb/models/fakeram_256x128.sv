// SRAM macro model

// Enables of every macro, for the bench's idle checks. The count lives in a package because the netlists keep no
// instance names that the bench could reach.
package fakeram_activity_pkg;

  longint enables = 0;

  function automatic void count_enable();
    enables++;
  endfunction

endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // write the new word and read the old one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  // count the enables
  always @(posedge clk) begin
    if (ce_in === 1'b1) fakeram_activity_pkg::count_enable();
  end

endmodule
