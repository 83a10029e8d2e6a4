// Core reset synchronizer

module hte_reset (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  logic       synced_n;
  logic [3:0] hold_count;

  // synchronize the pin
  hte_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .data_in (rst_n_pin),
    .data_out(synced_n)
  );

  // Hold the reset for 16 cycles after the pin rises. Pipelines that flow west are reset one
  // station later than their source lane, so a short pulse could otherwise leave stale words in
  // them; 16 cycles covers the band and the lanes' own output registers.
  always_ff @(posedge clk) begin
    if (!synced_n) begin
      hold_count <= '0;
    end else if (hold_count != 4'd15) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    rst_n <= synced_n && (hold_count == 4'd15);
  end

endmodule
