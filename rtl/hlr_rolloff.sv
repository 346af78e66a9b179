// ---------------------------------------------------------------
// hlr_rolloff.sv  Highlight rolloff through the level curve
// ---------------------------------------------------------------

module hlr_rolloff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        p4_valid,
  input  logic [15:0] p2_y,
  input  logic [16:0] p2_co,
  input  logic [16:0] p2_cg,
  input  logic [15:0] p2_knee,
  input  logic [15:0] p2_gain,
  output logic [15:0] p8_y,
  output logic [16:0] p8_co,
  output logic [16:0] p8_cg,
  input  logic        curve_req,
  input  logic        curve_write,
  input  logic [7:0]  curve_address,
  input  logic [31:0] curve_write_data,
  input  logic [31:0] curve_bit_mask,
  output logic        curve_ack,
  output logic [31:0] curve_read_data
);

  // ---------------------------------------------------------------
  // P3  Excess above the knee
  // ---------------------------------------------------------------

  // The base is the knee above it and Y below it
  logic [15:0] excess;
  logic        above;
  logic [15:0] base;

  assign excess = p2_y - p2_knee;
  assign above  = p2_y > p2_knee;
  assign base   = above ? p2_knee : p2_y;

  logic        clk_p3_excess;
  logic        clk_p3_pass;
  logic [15:0] p3_excess;
  logic [15:0] p3_gain;
  logic        p3_above;
  logic [15:0] p3_base;
  logic [16:0] p3_co;
  logic [16:0] p3_cg;

  hlr_clock_gate u_gate_p3_excess (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p3_excess)
  );

  hlr_clock_gate u_gate_p3_pass (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p3_pass)
  );

  always_ff @(posedge clk_p3_excess or negedge rst_n) begin
    if (!rst_n) begin
      p3_excess <= '0;
      p3_gain   <= '0;
      p3_above  <= 1'b0;
    end else begin
      p3_excess <= excess;
      p3_gain   <= p2_gain;
      p3_above  <= above;
    end
  end

  always_ff @(posedge clk_p3_pass or negedge rst_n) begin
    if (!rst_n) begin
      p3_base <= '0;
      p3_co   <= '0;
      p3_cg   <= '0;
    end else begin
      p3_base <= base;
      p3_co   <= p2_co;
      p3_cg   <= p2_cg;
    end
  end

  // ---------------------------------------------------------------
  // P4  Excess times gain, partial products
  // ---------------------------------------------------------------

  // The excess is multiplied unmasked. Below the knee the curve address is
  // forced to 0, so the product there does not matter.
  logic [23:0] scaled_low;
  logic [23:0] scaled_high;

  assign scaled_low  = {8'd0, p3_excess} * {16'd0, p3_gain[7:0]};
  assign scaled_high = {8'd0, p3_excess} * {16'd0, p3_gain[15:8]};

  logic        clk_p4_product;
  logic        clk_p4_pass;
  logic [23:0] p4_scaled_low;
  logic [23:0] p4_scaled_high;
  logic        p4_above;
  logic [15:0] p4_base;
  logic [16:0] p4_co;
  logic [16:0] p4_cg;

  hlr_clock_gate u_gate_p4_product (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p4_product)
  );

  hlr_clock_gate u_gate_p4_pass (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p4_pass)
  );

  always_ff @(posedge clk_p4_product or negedge rst_n) begin
    if (!rst_n) begin
      p4_scaled_low  <= '0;
      p4_scaled_high <= '0;
      p4_above       <= 1'b0;
    end else begin
      p4_scaled_low  <= scaled_low;
      p4_scaled_high <= scaled_high;
      p4_above       <= p3_above;
    end
  end

  always_ff @(posedge clk_p4_pass or negedge rst_n) begin
    if (!rst_n) begin
      p4_base <= '0;
      p4_co   <= '0;
      p4_cg   <= '0;
    end else begin
      p4_base <= p3_base;
      p4_co   <= p3_co;
      p4_cg   <= p3_cg;
    end
  end

  // ---------------------------------------------------------------
  // Curve address
  // ---------------------------------------------------------------

  // idx = min(65535, rnd(E * G, 12)) >> 8 = min(255, (E * G + 2048) >> 20).
  // The macro registers the address itself, so the rounding and saturation
  // run in the cycle before the read.
  logic [11:0] scaled_top;
  logic [7:0]  address;

  assign scaled_top = 12'(({p4_scaled_high, 8'd0} + {8'd0, p4_scaled_low} + 32'd2048) >> 20);

  always_comb begin
    if (!p4_above) begin
      address = 8'd0;
    end else if (scaled_top[11:8] != 4'd0) begin
      address = 8'hFF;
    end else begin
      address = scaled_top[7:0];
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
  assign pixel_read   = advance & p4_valid;
  assign axi_wait     = curve_req & ~curve_ack & ~read_pending;
  assign sram_select  = pixel_read | axi_wait;
  assign sram_write   = ~pixel_read & axi_wait & curve_write;
  assign sram_address = pixel_read ? address : curve_address;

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
  // P5  Curve read
  // ---------------------------------------------------------------

  logic        clk_p5;
  logic        p5_above;
  logic [15:0] p5_base;
  logic [16:0] p5_co;
  logic [16:0] p5_cg;

  hlr_clock_gate u_gate_p5 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p5)
  );

  always_ff @(posedge clk_p5 or negedge rst_n) begin
    if (!rst_n) begin
      p5_above <= 1'b0;
      p5_base  <= '0;
      p5_co    <= '0;
      p5_cg    <= '0;
    end else begin
      p5_above <= p4_above;
      p5_base  <= p4_base;
      p5_co    <= p4_co;
      p5_cg    <= p4_cg;
    end
  end

  // ---------------------------------------------------------------
  // P6  Curve capture
  // ---------------------------------------------------------------

  // The capture takes the macro output straight after a pixel read, and
  // the hold register after a stall.
  logic [31:0] word;

  assign word = pixel_read_last ? sram_data : hold_data;

  logic        clk_p6_word;
  logic        clk_p6_pass;
  logic [31:0] p6_word;
  logic        p6_above;
  logic [15:0] p6_base;
  logic [16:0] p6_co;
  logic [16:0] p6_cg;

  hlr_clock_gate u_gate_p6_word (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p6_word)
  );

  hlr_clock_gate u_gate_p6_pass (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p6_pass)
  );

  always_ff @(posedge clk_p6_word or negedge rst_n) begin
    if (!rst_n) begin
      p6_word <= '0;
    end else begin
      p6_word <= word;
    end
  end

  always_ff @(posedge clk_p6_pass or negedge rst_n) begin
    if (!rst_n) begin
      p6_above <= 1'b0;
      p6_base  <= '0;
      p6_co    <= '0;
      p6_cg    <= '0;
    end else begin
      p6_above <= p5_above;
      p6_base  <= p5_base;
      p6_co    <= p5_co;
      p6_cg    <= p5_cg;
    end
  end

  // ---------------------------------------------------------------
  // P7  Level and chroma factor, partial products
  // ---------------------------------------------------------------

  logic [15:0] level;
  logic [15:0] factor;
  logic [15:0] headroom;

  assign level    = p6_word[31:16];
  assign factor   = p6_word[15:0];
  assign headroom = ~p6_base;

  logic [23:0] level_low;
  logic [23:0] level_high;
  logic [24:0] co_low;
  logic [24:0] co_high;
  logic [24:0] cg_low;
  logic [24:0] cg_high;

  assign level_low  = {8'd0, headroom} * {16'd0, level[7:0]};
  assign level_high = {8'd0, headroom} * {16'd0, level[15:8]};
  assign co_low     = 25'($signed({{8{p6_co[16]}}, p6_co}) * $signed({17'd0, factor[7:0]}));
  assign co_high    = 25'($signed({{8{p6_co[16]}}, p6_co}) * $signed({17'd0, factor[15:8]}));
  assign cg_low     = 25'($signed({{8{p6_cg[16]}}, p6_cg}) * $signed({17'd0, factor[7:0]}));
  assign cg_high    = 25'($signed({{8{p6_cg[16]}}, p6_cg}) * $signed({17'd0, factor[15:8]}));

  logic        clk_p7_level;
  logic        clk_p7_co;
  logic        clk_p7_cg;
  logic        clk_p7_pass;
  logic [23:0] p7_level_low;
  logic [23:0] p7_level_high;
  logic [24:0] p7_co_low;
  logic [24:0] p7_co_high;
  logic [24:0] p7_cg_low;
  logic [24:0] p7_cg_high;
  logic        p7_above;
  logic [15:0] p7_base;
  logic [16:0] p7_co;
  logic [16:0] p7_cg;

  hlr_clock_gate u_gate_p7_level (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p7_level)
  );

  hlr_clock_gate u_gate_p7_co (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p7_co)
  );

  hlr_clock_gate u_gate_p7_cg (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p7_cg)
  );

  hlr_clock_gate u_gate_p7_pass (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p7_pass)
  );

  always_ff @(posedge clk_p7_level or negedge rst_n) begin
    if (!rst_n) begin
      p7_level_low  <= '0;
      p7_level_high <= '0;
      p7_above      <= 1'b0;
    end else begin
      p7_level_low  <= level_low;
      p7_level_high <= level_high;
      p7_above      <= p6_above;
    end
  end

  always_ff @(posedge clk_p7_co or negedge rst_n) begin
    if (!rst_n) begin
      p7_co_low  <= '0;
      p7_co_high <= '0;
    end else begin
      p7_co_low  <= co_low;
      p7_co_high <= co_high;
    end
  end

  always_ff @(posedge clk_p7_cg or negedge rst_n) begin
    if (!rst_n) begin
      p7_cg_low  <= '0;
      p7_cg_high <= '0;
    end else begin
      p7_cg_low  <= cg_low;
      p7_cg_high <= cg_high;
    end
  end

  always_ff @(posedge clk_p7_pass or negedge rst_n) begin
    if (!rst_n) begin
      p7_base <= '0;
      p7_co   <= '0;
      p7_cg   <= '0;
    end else begin
      p7_base <= p6_base;
      p7_co   <= p6_co;
      p7_cg   <= p6_cg;
    end
  end

  // ---------------------------------------------------------------
  // P8  Rounding, saturation and selection
  // ---------------------------------------------------------------

  // Y' = (K * 2**16 + (65535 - K) * LEVEL + 2**15) >> 16 stays within u16.
  logic [15:0] level_y;

  assign level_y = 16'(({p7_base, 16'd0} + {p7_level_high, 8'd0} + {8'd0, p7_level_low} + 32'd32768) >> 16);

  // The product has the sign of Co, so ties away from zero take an offset
  // one lower for a negative Co.
  logic [18:0] co_round;
  logic [18:0] cg_round;
  logic [16:0] factor_co;
  logic [16:0] factor_cg;

  assign co_round = 19'(({p7_co_high[24], p7_co_high, 8'd0} + {{9{p7_co_low[24]}}, p7_co_low} + 34'd16384 - 34'(p7_co[16])) >> 15);
  assign cg_round = 19'(({p7_cg_high[24], p7_cg_high, 8'd0} + {{9{p7_cg_low[24]}}, p7_cg_low} + 34'd16384 - 34'(p7_cg[16])) >> 15);

  always_comb begin
    if ($signed(co_round) > 19'sd65535) begin
      factor_co = 17'h0FFFF;
    end else if ($signed(co_round) < -19'sd65536) begin
      factor_co = 17'h10000;
    end else begin
      factor_co = co_round[16:0];
    end
  end

  always_comb begin
    if ($signed(cg_round) > 19'sd65535) begin
      factor_cg = 17'h0FFFF;
    end else if ($signed(cg_round) < -19'sd65536) begin
      factor_cg = 17'h10000;
    end else begin
      factor_cg = cg_round[16:0];
    end
  end

  // Below the knee the base is Y
  logic [15:0] y_next;
  logic [16:0] co_next;
  logic [16:0] cg_next;

  assign y_next  = p7_above ? level_y : p7_base;
  assign co_next = p7_above ? factor_co : p7_co;
  assign cg_next = p7_above ? factor_cg : p7_cg;

  logic clk_p8;

  hlr_clock_gate u_gate_p8 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_p8)
  );

  always_ff @(posedge clk_p8 or negedge rst_n) begin
    if (!rst_n) begin
      p8_y  <= '0;
      p8_co <= '0;
      p8_cg <= '0;
    end else begin
      p8_y  <= y_next;
      p8_co <= co_next;
      p8_cg <= cg_next;
    end
  end

endmodule
