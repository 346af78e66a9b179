// ---------------------------------------------------------------
// hlr_passthrough.sv  Frame-store write bus register stages
// ---------------------------------------------------------------

module hlr_passthrough (
  input  logic         clk,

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

  // Valid stages, with no reset: the bus passes in a core reset too, and
  // both stages refill from fs_in_valid within two edges of the clock
  always_ff @(posedge clk) begin
    first_valid  <= fs_in_valid;
    fs_out_valid <= first_valid;
  end

endmodule
