// ---------------------------------------------------------------
// hlr_reset_sync.sv  Reset synchronizer, assertion and release
// ---------------------------------------------------------------

module hlr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic port_reset_n,
  output logic logic_reset_n
);

  logic [2:0] stage;

  // Assertion is synchronized too, so the port handshake registers are
  // cleared at the same edge at which the logic behind them enters reset.
  always_ff @(posedge clk) begin
    stage[0] <= reset_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // Scan bypass
  assign port_reset_n  = scan_mode ? reset_n : stage[1];
  assign logic_reset_n = scan_mode ? reset_n : stage[2];

endmodule
