// ---------------------------------------------------------------
// hlr_encoder_lane.sv  Encoding curve of one channel
// ---------------------------------------------------------------

module hlr_encoder_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        p18_valid,
  input  logic [15:0] p17_x,
  output logic [11:0] p22_code,
  input  logic        curve_req,
  input  logic        curve_write,
  input  logic [7:0]  curve_address,
  input  logic [31:0] curve_write_data,
  input  logic [31:0] curve_bit_mask,
  output logic        curve_ack,
  output logic [31:0] curve_read_data
);

  // ---------------------------------------------------------------
  // P18  Segment index
  // ---------------------------------------------------------------

  // Group 0 covers 0 to 511 and group e covers 2**(e+8) to 2**(e+9) - 1,
  // each in 32 segments.
  logic [2:0] group;
  logic [3:0] width;
  logic [4:0] mantissa;
  logic [9:0] fraction;

  always_comb begin
    group = 3'd0;
    for (int position = 9; position < 16; position++) begin
      if (p17_x[position]) begin
        group = 3'(position - 8);
      end
    end
  end

  assign width    = (group == 3'd0) ? 4'd4 : {1'b0, group} + 4'd3;
  assign mantissa = 5'(p17_x >> width);
  assign fraction = 10'(p17_x << (4'd10 - width));

  logic       clk_p18;
  logic [7:0] p18_address;
  logic [9:0] p18_fraction;

  hlr_clock_gate u_gate_p18 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p18)
  );

  always_ff @(posedge clk_p18 or negedge rst_n) begin
    if (!rst_n) begin
      p18_address  <= '0;
      p18_fraction <= '0;
    end else begin
      p18_address  <= {group, mantissa};
      p18_fraction <= fraction;
    end
  end

  // ---------------------------------------------------------------
  // Curve SRAM and AXI curve port
  // ---------------------------------------------------------------

  // A pixel read is issued in every advancing cycle that holds a pixel.
  // An AXI access takes a cycle without one, one access at a time.
  logic        read_pending;
  logic        axi_wait;
  logic        sram_select;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_data;

  logic pixel_read;
  assign pixel_read   = advance & p18_valid;
  assign axi_wait     = curve_req & ~curve_ack & ~read_pending;
  assign sram_select  = pixel_read | axi_wait;
  assign sram_write   = ~pixel_read & axi_wait & curve_write;
  assign sram_address = pixel_read ? p18_address : curve_address;

  hlr_sram_256x32 u_curve (
    .clk          (clk),
    .select       (sram_select),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (curve_write_data),
    .bit_mask     (curve_bit_mask),
    .read_data    (sram_data)
  );

  // A write is acknowledged in the cycle after its issue. Read data is
  // captured at the macro pins and acknowledged one cycle later, unless the
  // request was withdrawn, so a cancelled read never answers a new request.
  logic pixel_read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_read_last <= 1'b0;
      read_pending    <= 1'b0;
      curve_ack       <= 1'b0;
    end else begin
      pixel_read_last <= pixel_read;
      read_pending    <= ~pixel_read & axi_wait & ~curve_write;
      curve_ack       <= (~pixel_read & axi_wait & curve_write) | (read_pending & curve_req);
    end
  end

  logic clk_read;

  hlr_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      curve_read_data <= '0;
    end else begin
      curve_read_data <= sram_data;
    end
  end

  // Hold register, loaded in the first stalled cycle after a pixel read
  logic        hold_load;
  logic        clk_hold;
  logic [31:0] hold_data;

  assign hold_load = ~advance & pixel_read_last;

  hlr_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else begin
      hold_data <= sram_data;
    end
  end

  // ---------------------------------------------------------------
  // P19  Curve read
  // ---------------------------------------------------------------

  logic       clk_p19;
  logic [9:0] p19_fraction;

  hlr_clock_gate u_gate_p19 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p19)
  );

  always_ff @(posedge clk_p19 or negedge rst_n) begin
    if (!rst_n) begin
      p19_fraction <= '0;
    end else begin
      p19_fraction <= p18_fraction;
    end
  end

  // ---------------------------------------------------------------
  // P20  Curve capture
  // ---------------------------------------------------------------

  // The capture takes the macro output straight after a pixel read, and
  // the hold register after a stall.
  logic [31:0] word;

  assign word = pixel_read_last ? sram_data : hold_data;

  logic        clk_p20;
  logic [31:0] p20_word;
  logic [9:0]  p20_fraction;

  hlr_clock_gate u_gate_p20 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p20)
  );

  always_ff @(posedge clk_p20 or negedge rst_n) begin
    if (!rst_n) begin
      p20_word     <= '0;
      p20_fraction <= '0;
    end else begin
      p20_word     <= word;
      p20_fraction <= p19_fraction;
    end
  end

  // ---------------------------------------------------------------
  // P21  Slope times offset
  // ---------------------------------------------------------------

  logic [25:0] product;

  assign product = $signed({{10{p20_word[15]}}, p20_word[15:0]}) * $signed({16'd0, p20_fraction});

  logic        clk_p21;
  logic [25:0] p21_product;
  logic [15:0] p21_base;

  hlr_clock_gate u_gate_p21 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p21)
  );

  always_ff @(posedge clk_p21 or negedge rst_n) begin
    if (!rst_n) begin
      p21_product <= '0;
      p21_base    <= '0;
    end else begin
      p21_product <= product;
      p21_base    <= p20_word[31:16];
    end
  end

  // ---------------------------------------------------------------
  // P22  Rounding and saturation
  // ---------------------------------------------------------------

  // A negative S rounds to a code of 0 or below, so the tie offset of a
  // negative S does not change the saturated code.
  logic [13:0] rounded;
  logic [11:0] code;

  assign rounded = 14'(({2'b00, p21_base, 10'd0} + {{2{p21_product[25]}}, p21_product} + 28'd8192) >> 14);

  always_comb begin
    if (rounded[13]) begin
      code = 12'd0;
    end else if (rounded[12]) begin
      code = 12'hFFF;
    end else begin
      code = rounded[11:0];
    end
  end

  logic clk_p22;

  hlr_clock_gate u_gate_p22 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p22)
  );

  always_ff @(posedge clk_p22 or negedge rst_n) begin
    if (!rst_n) begin
      p22_code <= '0;
    end else begin
      p22_code <= code;
    end
  end

endmodule
