// ---------------------------------------------------------------
// hlr_passthrough.sv  Frame-store write bus register stages
// ---------------------------------------------------------------

module hlr_passthrough (
  input  logic         clk,
  input  logic         port_rst_n,

  input  logic [127:0] fs_in_data,
  input  logic         fs_in_valid,
  input  logic         fs_in_last,

  output logic [127:0] fs_out_data,
  output logic         fs_out_valid,
  output logic         fs_out_last
);

  logic [127:0] first_data;
  logic         first_valid;
  logic         first_last;

  // Data and last stages
  always_ff @(posedge clk) begin
    first_data  <= fs_in_data;
    first_last  <= fs_in_last;
    fs_out_data <= first_data;
    fs_out_last <= first_last;
  end

  // Valid stages, cleared at the port reset edge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      first_valid  <= 1'b0;
      fs_out_valid <= 1'b0;
    end else begin
      first_valid  <= fs_in_valid;
      fs_out_valid <= first_valid;
    end
  end

endmodule
