// ---------------------------------------------------------------
// hlr_encoder.sv  Inverse transform and three encoding lanes
// ---------------------------------------------------------------

module hlr_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        p18_valid,
  input  logic [15:0] pb_y,
  input  logic [16:0] pb_co,
  input  logic [16:0] pb_cg,
  output logic [11:0] pe_code_r,
  output logic [11:0] pe_code_g,
  output logic [11:0] pe_code_b,
  input  logic        curve_r_req,
  input  logic        curve_r_write,
  input  logic [7:0]  curve_r_address,
  input  logic [31:0] curve_r_write_data,
  input  logic [31:0] curve_r_bit_mask,
  output logic        curve_r_ack,
  output logic [31:0] curve_r_read_data,
  input  logic        curve_g_req,
  input  logic        curve_g_write,
  input  logic [7:0]  curve_g_address,
  input  logic [31:0] curve_g_write_data,
  input  logic [31:0] curve_g_bit_mask,
  output logic        curve_g_ack,
  output logic [31:0] curve_g_read_data,
  input  logic        curve_b_req,
  input  logic        curve_b_write,
  input  logic [7:0]  curve_b_address,
  input  logic [31:0] curve_b_write_data,
  input  logic [31:0] curve_b_bit_mask,
  output logic        curve_b_ack,
  output logic [31:0] curve_b_read_data
);

  // ---------------------------------------------------------------
  // P17  Inverse transform and saturation
  // ---------------------------------------------------------------

  // With h = x >>> 1 and b = x & 1, the lifting steps reduce to
  //   R = Y - h(Cg) + h(Co) + b(Co)
  //   G = Y + h(Cg) + b(Cg)
  //   B = Y - h(Cg) - h(Co)
  // so each channel is one sum, computed at full width.
  logic [18:0] y_wide;
  logic [18:0] half_co;
  logic [18:0] half_cg;
  logic [18:0] red_wide;
  logic [18:0] green_wide;
  logic [18:0] blue_wide;

  assign y_wide     = {3'b000, pb_y};
  assign half_co    = {{3{pb_co[16]}}, pb_co[16:1]};
  assign half_cg    = {{3{pb_cg[16]}}, pb_cg[16:1]};
  assign red_wide   = y_wide - half_cg + half_co + 19'(pb_co[0]);
  assign green_wide = y_wide + half_cg + 19'(pb_cg[0]);
  assign blue_wide  = y_wide - half_cg - half_co;

  logic [15:0] red;
  logic [15:0] green;
  logic [15:0] blue;

  always_comb begin
    if (red_wide[18]) begin
      red = 16'd0;
    end else if (red_wide[17:16] != 2'd0) begin
      red = 16'hFFFF;
    end else begin
      red = red_wide[15:0];
    end
  end

  always_comb begin
    if (green_wide[18]) begin
      green = 16'd0;
    end else if (green_wide[17:16] != 2'd0) begin
      green = 16'hFFFF;
    end else begin
      green = green_wide[15:0];
    end
  end

  always_comb begin
    if (blue_wide[18]) begin
      blue = 16'd0;
    end else if (blue_wide[17:16] != 2'd0) begin
      blue = 16'hFFFF;
    end else begin
      blue = blue_wide[15:0];
    end
  end

  logic        clk_p17;
  logic [15:0] p17_red;
  logic [15:0] p17_green;
  logic [15:0] p17_blue;

  hlr_clock_gate u_gate_p17 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p17)
  );

  always_ff @(posedge clk_p17 or negedge rst_n) begin
    if (!rst_n) begin
      p17_red   <= '0;
      p17_green <= '0;
      p17_blue  <= '0;
    end else begin
      p17_red   <= red;
      p17_green <= green;
      p17_blue  <= blue;
    end
  end

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------

  hlr_encoder_lane u_lane_r (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .p18_valid        (p18_valid),
    .p17_x            (p17_red),
    .p22_code         (pe_code_r),
    .curve_req        (curve_r_req),
    .curve_write      (curve_r_write),
    .curve_address    (curve_r_address),
    .curve_write_data (curve_r_write_data),
    .curve_bit_mask   (curve_r_bit_mask),
    .curve_ack        (curve_r_ack),
    .curve_read_data  (curve_r_read_data)
  );

  hlr_encoder_lane u_lane_g (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .p18_valid        (p18_valid),
    .p17_x            (p17_green),
    .p22_code         (pe_code_g),
    .curve_req        (curve_g_req),
    .curve_write      (curve_g_write),
    .curve_address    (curve_g_address),
    .curve_write_data (curve_g_write_data),
    .curve_bit_mask   (curve_g_bit_mask),
    .curve_ack        (curve_g_ack),
    .curve_read_data  (curve_g_read_data)
  );

  hlr_encoder_lane u_lane_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .p18_valid        (p18_valid),
    .p17_x            (p17_blue),
    .p22_code         (pe_code_b),
    .curve_req        (curve_b_req),
    .curve_write      (curve_b_write),
    .curve_address    (curve_b_address),
    .curve_write_data (curve_b_write_data),
    .curve_bit_mask   (curve_b_bit_mask),
    .curve_ack        (curve_b_ack),
    .curve_read_data  (curve_b_read_data)
  );

endmodule
