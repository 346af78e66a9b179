// ---------------------------------------------------------------
// hlr_opponent.sv  YCoCg-R lifting transform
// ---------------------------------------------------------------

module hlr_opponent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [47:0] p0_data,
  output logic [15:0] p2_y,
  output logic [16:0] p2_co,
  output logic [16:0] p2_cg
);

  // ---------------------------------------------------------------
  // P1  Co and t
  // ---------------------------------------------------------------

  // t = B + ((R - B) >>> 1) is the floor of the mean of R and B, and
  // Y = t + ((G - t) >>> 1) the floor of the mean of G and t.
  logic [15:0] red;
  logic [15:0] green;
  logic [15:0] blue;
  logic [15:0] mean_red_blue;

  assign red           = p0_data[47:32];
  assign green         = p0_data[31:16];
  assign blue          = p0_data[15:0];
  assign mean_red_blue = 16'(({1'b0, red} + {1'b0, blue}) >> 1);

  logic        clk_p1;
  logic [16:0] p1_co;
  logic [15:0] p1_t;
  logic [15:0] p1_green;

  hlr_clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p1)
  );

  always_ff @(posedge clk_p1 or negedge rst_n) begin
    if (!rst_n) begin
      p1_co    <= '0;
      p1_t     <= '0;
      p1_green <= '0;
    end else begin
      p1_co    <= {1'b0, red} - {1'b0, blue};
      p1_t     <= mean_red_blue;
      p1_green <= green;
    end
  end

  // ---------------------------------------------------------------
  // P2  Cg and Y
  // ---------------------------------------------------------------

  logic [15:0] mean_green_t;

  assign mean_green_t = 16'(({1'b0, p1_green} + {1'b0, p1_t}) >> 1);

  logic clk_p2;

  hlr_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p2)
  );

  always_ff @(posedge clk_p2 or negedge rst_n) begin
    if (!rst_n) begin
      p2_y  <= '0;
      p2_co <= '0;
      p2_cg <= '0;
    end else begin
      p2_y  <= mean_green_t;
      p2_co <= p1_co;
      p2_cg <= {1'b0, p1_green} - {1'b0, p1_t};
    end
  end

endmodule
