// ---------------------------------------------------------------
// hlr_upsampler.sv  Bilinear knee and gain at every pixel
// ---------------------------------------------------------------

module hlr_upsampler
  import hlr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // Pixel leaving P0
  input  logic        p0_valid,
  input  logic        p0_eol,
  input  logic        p0_eof,

  // Knee and gain of the pixel at P2
  output logic [15:0] p2_knee,
  output logic [15:0] p2_gain,

  // Knee table, data two cycles after the request
  output logic        table_read,
  output logic [7:0]  table_address,
  input  logic [47:0] table_read_data,
  input  logic        table_valid,
  input  logic [3:0]  grid_columns,
  input  logic [3:0]  grid_rows,

  // Frame handshake
  input  logic        fetch_start,
  output logic        frame_release
);

  // Channel 0 carries the knee, channel 1 the gain. A column value is
  // Kt(c, r0) * (128 - wy) + Kt(c, r1) * wy, u23.
  localparam logic [22:0] FULL_KNEE = 23'(65535 * 128);
  localparam logic [22:0] FULL_GAIN = 23'(4096 * 128);

  // ---------------------------------------------------------------
  // Position of the pixel at P0
  // ---------------------------------------------------------------

  logic        position_clk;
  logic [10:0] position_x;
  logic [10:0] position_y;
  logic [3:0]  span;
  logic [3:0]  last_column;
  logic [3:0]  last_row;
  logic        line_start;
  logic        segment_start;
  logic        reload;
  logic        p1_valid;
  logic        p1_reload;

  assign last_column   = grid_columns - 4'd1;
  assign last_row      = grid_rows - 4'd1;
  assign span          = 4'((position_x - 11'd64) >> 7);
  assign line_start    = position_x == 11'd0;
  assign segment_start = (position_x[6:0] == 7'd64) & (position_x[10:7] != 4'd0);

  // Horizontal weight wx is zero, so the pixel restarts from the segment base
  assign reload = (position_x <= 11'd64) | (position_x[6:0] == 7'd64) | (span >= last_column);

  hlr_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // Line and segment state of the pixel entering P1. These registers
  // sit behind the stall gates, so advance reaches only gate enables
  // and the three event flags below.
  logic        next_clk;
  logic        line_begin;
  logic        segment_begin;
  logic [10:0] line_y;
  logic [3:0]  segment_column;
  logic [22:0] line_first  [2];
  logic [22:0] line_second [2];
  logic [22:0] next_first  [2];
  logic [22:0] next_second [2];

  assign line_begin    = p0_valid & line_start;
  assign segment_begin = p0_valid & segment_start;

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_x     <= '0;
      position_y     <= '0;
      p1_valid       <= 1'b0;
      p1_reload      <= 1'b0;
      line_y         <= '0;
      segment_column <= '0;
    end else begin
      p1_valid  <= p0_valid;
      p1_reload <= reload;
      if (p0_valid) begin
        if (p0_eof) begin
          position_x <= '0;
          position_y <= '0;
        end else if (p0_eol) begin
          position_x <= '0;
          position_y <= (position_y == 11'(MAX_HEIGHT - 1)) ? position_y : 11'(position_y + 11'd1);
        end else begin
          position_x <= (position_x == 11'(MAX_WIDTH - 1)) ? position_x : 11'(position_x + 11'd1);
        end
      end
      if (line_begin) begin
        line_y         <= position_y;
        segment_column <= 4'd2;
      end else if (segment_begin) begin
        segment_column <= (segment_column == 4'hF) ? segment_column : 4'(segment_column + 4'd1);
      end
    end
  end

  // Columns c0 and c1 of the next segment of this line
  hlr_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_first[0] <= FULL_KNEE;
      next_first[1] <= FULL_GAIN;
    end else if (line_begin) begin
      next_first[0] <= line_second[0];
      next_first[1] <= line_second[1];
    end else if (segment_begin) begin
      next_first[0] <= next_second[0];
      next_first[1] <= next_second[1];
    end
  end

  // ---------------------------------------------------------------
  // Events for the fetch sequencer, one cycle after the pixel moves
  // ---------------------------------------------------------------

  logic line_event;
  logic segment_event;
  logic frame_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_event    <= 1'b0;
      segment_event <= 1'b0;
      frame_event   <= 1'b0;
    end else begin
      line_event    <= advance & line_begin;
      segment_event <= advance & segment_begin;
      frame_event   <= advance & p0_valid & p0_eof;
    end
  end

  // ---------------------------------------------------------------
  // Per-pixel interpolation
  // ---------------------------------------------------------------

  // The segment holds base = Kv(c0) + 64 and slope = Kv(c1) - Kv(c0).
  // Along a segment wx grows by one a pixel, so the pixel's sum
  // Kv(c0) * 128 + slope * wx + 8192 is the previous sum plus slope.
  logic        load_segment;
  logic        p2_clk;
  logic [29:0] sum [2];

  assign load_segment = line_begin | segment_begin;

  hlr_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic        segment_clk;
    logic [22:0] segment_base;
    logic [23:0] segment_slope;
    logic [22:0] source_first;
    logic [22:0] source_second;

    // One gate per channel keeps each gate at 47 flip-flops
    hlr_clock_gate u_gate_segment (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    assign source_first  = line_start ? line_first[c] : next_first[c];
    assign source_second = line_start ? line_second[c] : next_second[c];

    always_ff @(posedge segment_clk) begin
      if (load_segment) begin
        segment_base  <= source_first + 23'd64;
        segment_slope <= {1'b0, source_second} - {1'b0, source_first};
      end
    end

    always_ff @(posedge p2_clk) begin
      if (p1_valid) begin
        if (p1_reload)
          sum[c] <= {segment_base, 7'd0};
        else
          sum[c] <= sum[c] + 30'($signed(segment_slope));
      end
    end
  end

  assign p2_knee = sum[0][29:14];
  assign p2_gain = sum[1][29:14];

  // ---------------------------------------------------------------
  // Table fetch sequencer
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    JOB_LINE_FIRST,
    JOB_LINE_SECOND,
    JOB_SEGMENT
  } job_t;

  job_t        job;
  logic        busy;
  logic [3:0]  step;
  logic        segment_pending;
  logic        fetching;
  logic        cancel;
  logic        start_line;
  logic        start_segment;
  logic        job_done;
  logic [3:0]  job_column;
  logic [3:0]  job_row0;
  logic [3:0]  job_row1;
  logic [6:0]  job_weight;

  // A new line restarts the sequencer with the next line's columns. An
  // end of frame drops the speculative fetch for the line after the last
  // one, and the knee unit then asks for line 0 of the next frame.
  assign cancel        = frame_event | fetch_start | line_event;
  assign start_line    = ~frame_event & (fetch_start | line_event);
  assign start_segment = ~busy & ~cancel & ~segment_event & segment_pending;
  assign job_done      = busy & (step == 4'd12);

  // Rows r0, r1 and weight wy of the line that a starting job serves
  logic [10:0] row_y;
  logic [9:0]  offset_y;
  logic [2:0]  band;
  logic        band_inside;

  always_comb begin
    if (fetch_start)
      row_y = '0;
    else if (line_event)
      row_y = (line_y == 11'(MAX_HEIGHT - 1)) ? line_y : 11'(line_y + 11'd1);
    else
      row_y = line_y;
  end

  assign offset_y    = (row_y < 11'd64) ? 10'd0 : 10'(row_y - 11'd64);
  assign band        = offset_y[9:7];
  assign band_inside = {1'b0, band} < last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job             <= JOB_LINE_FIRST;
      busy            <= 1'b0;
      step            <= '0;
      segment_pending <= 1'b0;
      fetching        <= 1'b0;
      frame_release   <= 1'b0;
      job_column      <= '0;
      job_row0        <= '0;
      job_row1        <= '0;
      job_weight      <= '0;
    end else begin
      frame_release <= 1'b0;
      if (start_line || start_segment) begin
        busy       <= 1'b1;
        step       <= '0;
        job_row0   <= band_inside ? {1'b0, band} : last_row;
        job_row1   <= band_inside ? 4'({1'b0, band} + 4'd1) : last_row;
        job_weight <= band_inside ? offset_y[6:0] : 7'd0;
      end
      if (frame_event) begin
        busy            <= 1'b0;
        segment_pending <= 1'b0;
        fetching        <= 1'b0;
      end else if (start_line) begin
        job             <= JOB_LINE_FIRST;
        job_column      <= '0;
        segment_pending <= line_event;
        fetching        <= fetch_start;
      end else if (start_segment) begin
        job             <= JOB_SEGMENT;
        job_column      <= (segment_column > last_column) ? last_column : segment_column;
        segment_pending <= 1'b0;
      end else if (job_done && job == JOB_LINE_FIRST) begin
        job        <= JOB_LINE_SECOND;
        step       <= '0;
        job_column <= (last_column == 4'd0) ? 4'd0 : 4'd1;
      end else if (job_done) begin
        busy          <= 1'b0;
        fetching      <= 1'b0;
        frame_release <= fetching & (job == JOB_LINE_SECOND);
      end else if (busy) begin
        step <= step + 4'd1;
      end

      // A segment that begins before its columns are ready restarts the fetch
      if (segment_event && !cancel) begin
        segment_pending <= 1'b1;
        if (busy && job == JOB_SEGMENT)
          busy <= 1'b0;
      end
    end
  end

  // Reads of rows r0 and r1 in steps 1 and 2, data in steps 3 and 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read    <= 1'b0;
      table_address <= '0;
    end else begin
      table_read    <= busy & ~cancel & ((step == 4'd0) | (step == 4'd1));
      table_address <= {(step == 4'd0) ? job_row0 : job_row1, job_column};
    end
  end

  // ---------------------------------------------------------------
  // Column value, Kt0 * 128 + (Kt1 - Kt0) * wy, one bit of wy a cycle
  // ---------------------------------------------------------------

  // Horner form from the top bit of wy: total starts at Kt0 and doubles
  // each step, so after seven steps it holds Kt0 * 128 + slope * wy.
  // Every partial total lies between 0 and max(Kt0, Kt1) * 128.
  logic [16:0] word_rounded;
  logic [15:0] word_value [2];
  logic [16:0] slope      [2];
  logic [22:0] total      [2];
  logic [22:0] doubled    [2];
  logic [6:0]  weight;

  // Before the first pass after reset the knee is at full scale
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word          = table_read_data;
  assign word_rounded  = 17'(word[31:16]) + 17'(word[15]);
  assign word_value[0] = ~table_valid ? 16'hFFFF : (word_rounded[16] ? 16'hFFFF : word_rounded[15:0]);
  assign word_value[1] = ~table_valid ? 16'd4096 : word[47:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      for (int c = 0; c < 2; c++) begin
        slope[c] <= '0;
        total[c] <= '0;
      end
    end else if (busy) begin
      if (step == 4'd4)
        weight <= job_weight;
      else
        weight <= weight << 1;
      for (int c = 0; c < 2; c++) begin
        if (step == 4'd3)
          total[c] <= 23'(word_value[c]);
        else if (step == 4'd4)
          slope[c] <= {1'b0, word_value[c]} - {1'b0, total[c][15:0]};
        else if (weight[6])
          total[c] <= 23'(doubled[c] + 23'($signed(slope[c])));
        else
          total[c] <= doubled[c];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_double
    assign doubled[c] = {total[c][21:0], 1'b0};
  end

  // Columns 0 and 1 of the next line, column c1 of the next segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_first[0]  <= FULL_KNEE;
      line_first[1]  <= FULL_GAIN;
      line_second[0] <= FULL_KNEE;
      line_second[1] <= FULL_GAIN;
      next_second[0] <= FULL_KNEE;
      next_second[1] <= FULL_GAIN;
    end else if (job_done) begin
      for (int c = 0; c < 2; c++) begin
        if (job == JOB_LINE_FIRST)
          line_first[c] <= total[c];
        if (job == JOB_LINE_SECOND)
          line_second[c] <= total[c];
        if (job == JOB_SEGMENT)
          next_second[c] <= total[c];
      end
    end
  end

endmodule
