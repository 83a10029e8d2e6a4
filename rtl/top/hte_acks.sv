// Write acknowledge path

module hte_acks
  import hte_pkg::*;
(
  input  logic             clk,
  input  logic [LANES-1:0] station_rst_n,
  input  logic [LANES-1:0] wr_done,
  output logic [LANES-1:0] done_west
);

  // Lane N's acknowledge passes the stations N down to 0, one register in each, which is the
  // depth of the glean bus from lane N. A glean that a lane sends before its wr_done then
  // reaches the west end first.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [lane:0] stage;

    always_ff @(posedge clk) begin
      if (!station_rst_n[lane]) begin
        stage[lane] <= 1'b0;
      end else begin
        stage[lane] <= wr_done[lane];
      end
    end

    for (genvar station = 0; station < lane; station++) begin : g_station
      always_ff @(posedge clk) begin
        if (!station_rst_n[station]) begin
          stage[station] <= 1'b0;
        end else begin
          stage[station] <= stage[station+1];
        end
      end
    end

    assign done_west[lane] = stage[0];
  end

endmodule
