// ---------------------------------------------------------------
// hlr_input_buffer.sv  Pixel input register and skid buffer
// ---------------------------------------------------------------

module hlr_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        frame_release,

  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [47:0] pix_in_data,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,

  output logic        p0_valid,
  output logic [47:0] p0_data,
  output logic        p0_eol,
  output logic        p0_eof
);

  // ---------------------------------------------------------------
  // Port handshake
  // ---------------------------------------------------------------

  logic        running;
  logic        accept;
  logic        frame_hold;
  logic        frame_hold_next;
  logic [49:0] port_word;

  assign accept    = pix_in_valid & pix_in_ready;
  assign port_word = {pix_in_eof, pix_in_eol, pix_in_data};

  // Logic out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Hold after an accepted end of frame
  assign frame_hold_next = (frame_hold & ~frame_release) | (accept & pix_in_eof);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_hold <= 1'b0;
    end else begin
      frame_hold <= frame_hold_next;
    end
  end

  // ---------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------

  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_read_slot;
  logic        skid_write_slot;
  logic        skid_pop;
  logic        skid_push;
  logic        skid_empty;
  logic [49:0] skid_word0;
  logic [49:0] skid_word1;
  logic [49:0] skid_head;
  logic [1:0]  skid_clk;

  // A pixel bypasses the buffer only when it is empty and P0 loads
  assign skid_empty = (skid_count == 2'd0);
  assign skid_pop   = advance & ~skid_empty;
  assign skid_push  = accept & ~(advance & skid_empty);
  assign skid_head  = skid_read_slot ? skid_word1 : skid_word0;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count      <= 2'd0;
      skid_read_slot  <= 1'b0;
      skid_write_slot <= 1'b0;
    end else begin
      skid_count      <= skid_count_next;
      skid_read_slot  <= skid_read_slot ^ skid_pop;
      skid_write_slot <= skid_write_slot ^ skid_push;
    end
  end

  // Slot storage
  hlr_clock_gate u_gate_skid0 (
    .clk         (clk),
    .enable      (skid_push & ~skid_write_slot),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[0])
  );

  hlr_clock_gate u_gate_skid1 (
    .clk         (clk),
    .enable      (skid_push & skid_write_slot),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_word0 <= port_word;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_word1 <= port_word;
  end

  // Ready stays high while one more pixel fits in the buffer, because the
  // pixel accepted in the next cycle may meet a stall.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_in_ready <= 1'b0;
    end else begin
      pix_in_ready <= running & ~frame_hold_next & (skid_count_next <= 2'd1);
    end
  end

  // ---------------------------------------------------------------
  // Input register P0
  // ---------------------------------------------------------------

  logic p0_clk;

  hlr_clock_gate u_gate_p0 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_eol   <= 1'b0;
      p0_eof   <= 1'b0;
    end else if (skid_empty) begin
      p0_valid <= accept;
      p0_eol   <= pix_in_eol;
      p0_eof   <= pix_in_eof;
    end else begin
      p0_valid <= 1'b1;
      p0_eol   <= skid_head[48];
      p0_eof   <= skid_head[49];
    end
  end

  always_ff @(posedge p0_clk) begin
    if (skid_empty) begin
      p0_data <= pix_in_data;
    end else begin
      p0_data <= skid_head[47:0];
    end
  end

endmodule
