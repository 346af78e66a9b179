// ---------------------------------------------------------------
// hlr_stats.sv  Region maxima of intensity and chroma
// ---------------------------------------------------------------

module hlr_stats
  import hlr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // Pixel at P2
  input  logic        p2_valid,
  input  logic        p2_eol,
  input  logic        p2_eof,
  input  logic [15:0] p2_y,
  input  logic [16:0] p2_co,
  input  logic [16:0] p2_cg,

  // Frame report
  output logic        frame_end,
  output logic [10:0] frame_width,
  output logic [10:0] frame_height,
  output logic        frame_error,
  output logic        frame_primed,
  output logic        frame_counted,
  output logic        geometry_error,

  // Read port of the finished bank, data two cycles after the request
  input  logic        knee_read,
  input  logic [8:0]  knee_address,
  output logic [31:0] knee_read_data
);

  // ---------------------------------------------------------------
  // Take stage
  // ---------------------------------------------------------------

  logic        take_clk;
  logic        take_valid;
  logic        take_eol;
  logic        take_eof;
  logic [15:0] take_y;
  logic [16:0] take_co;
  logic [16:0] take_cg;

  hlr_clock_gate u_gate_take (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_eol <= p2_eol;
    take_eof <= p2_eof;
    take_y   <= p2_y;
    take_co  <= p2_co;
    take_cg  <= p2_cg;
  end

  // The take registers hold the pixel after it leaves P2, so a pixel is
  // taken exactly once however long the pipeline stalls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      take_valid <= 1'b0;
    else
      take_valid <= advance & p2_valid;
  end

  // ---------------------------------------------------------------
  // Chroma magnitude
  // ---------------------------------------------------------------

  logic [16:0] co_magnitude;
  logic [16:0] cg_magnitude;
  logic [16:0] chroma_peak;
  logic [15:0] chroma;

  assign co_magnitude = take_co[16] ? 17'(-take_co) : take_co;
  assign cg_magnitude = take_cg[16] ? 17'(-take_cg) : take_cg;
  assign chroma_peak  = (co_magnitude > cg_magnitude) ? co_magnitude : cg_magnitude;
  assign chroma       = chroma_peak[16] ? 16'hFFFF : chroma_peak[15:0];

  // ---------------------------------------------------------------
  // Position and geometry
  // ---------------------------------------------------------------

  logic [10:0] position_x;
  logic [10:0] position_y;
  logic [10:0] width;
  logic [10:0] width_last;
  logic [5:0]  columns_fine;
  logic [8:0]  row_base;
  logic        bad;
  logic        primed;

  logic        first_line;
  logic        line_end;
  logic        error_wide;
  logic        error_narrow;
  logic        error_long;
  logic        error_short;
  logic        error_tall;
  logic        error_open;
  logic        error_low;
  logic        error_now;
  logic [11:0] width_next;
  logic [11:0] height_next;

  assign first_line   = position_y == 11'd0;
  assign line_end     = take_eol | take_eof;
  assign error_wide   = first_line & ~line_end & (position_x == 11'(MAX_WIDTH - 1));
  assign error_narrow = first_line & line_end & (position_x < 11'(MIN_SIZE - 1));
  assign error_long   = ~first_line & ~line_end & (position_x == width_last);
  assign error_short  = ~first_line & line_end & (position_x != width_last);
  assign error_tall   = position_y >= 11'(MAX_HEIGHT);
  assign error_open   = take_eof & ~take_eol;
  assign error_low    = take_eof & (position_y < 11'(MIN_SIZE - 1));
  assign error_now    = error_wide | error_narrow | error_long | error_short | error_tall | error_open | error_low;
  assign width_next   = 12'(position_x) + 12'd1;
  assign height_next  = 12'(position_y) + 12'd1;
  assign columns_fine = 6'((12'(width) + 12'd63) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_x <= '0;
      position_y <= '0;
      width      <= '0;
      width_last <= '0;
      row_base   <= '0;
      bad        <= 1'b0;
      primed     <= 1'b0;
    end else if (take_valid) begin
      if (take_eof) begin
        position_x <= '0;
        position_y <= '0;
        row_base   <= '0;
        bad        <= 1'b0;
        primed     <= 1'b1;
      end else if (take_eol) begin
        position_x <= '0;
        position_y <= (position_y == 11'h7FF) ? position_y : 11'(height_next);
        bad        <= bad | error_now;
        if (position_y[5:0] == 6'd63)
          row_base <= 9'(row_base + 9'(columns_fine));
      end else begin
        position_x <= (position_x == 11'h7FF) ? position_x : 11'(width_next);
        bad        <= bad | error_now;
      end
      if (first_line && line_end) begin
        width      <= width_next[11] ? 11'h7FF : width_next[10:0];
        width_last <= position_x;
      end
    end
  end

  // Frame size and count change as the end of frame is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width    <= '0;
      frame_height   <= '0;
      frame_error    <= 1'b0;
      frame_primed   <= 1'b0;
      frame_counted  <= 1'b0;
      geometry_error <= 1'b0;
    end else begin
      frame_counted  <= take_valid & take_eof;
      geometry_error <= take_valid & error_now & ~bad;
      if (take_valid && take_eof) begin
        frame_width  <= first_line ? (width_next[11] ? 11'h7FF : width_next[10:0]) : width;
        frame_height <= height_next[11] ? 11'h7FF : height_next[10:0];
        frame_error  <= bad | error_now;
        frame_primed <= primed;
      end
    end
  end

  // ---------------------------------------------------------------
  // Segment maxima
  // ---------------------------------------------------------------

  logic        pixel_valid;
  logic        pixel_first;
  logic        pixel_last;
  logic        pixel_fresh;
  logic        pixel_eof;
  logic [8:0]  pixel_address;
  logic [15:0] pixel_y;
  logic [15:0] pixel_chroma;

  // A segment is 64 pixels of a line. The pixel at which a geometry
  // error shows writes nothing, nor does any later pixel of its frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid   <= 1'b0;
      pixel_first   <= 1'b0;
      pixel_last    <= 1'b0;
      pixel_fresh   <= 1'b0;
      pixel_eof     <= 1'b0;
      pixel_address <= '0;
      pixel_y       <= '0;
      pixel_chroma  <= '0;
    end else begin
      pixel_valid <= take_valid;
      if (take_valid) begin
        pixel_first   <= position_x[5:0] == 6'd0;
        pixel_last    <= ((position_x[5:0] == 6'd63) | line_end) & ~bad & ~error_now;
        pixel_fresh   <= position_y[5:0] == 6'd0;
        pixel_eof     <= take_eof;
        pixel_address <= 9'(row_base + 9'(position_x[10:6]));
        pixel_y       <= take_y;
        pixel_chroma  <= chroma;
      end
    end
  end

  logic [15:0] running_y;
  logic [15:0] running_chroma;
  logic [15:0] running_y_next;
  logic [15:0] running_chroma_next;

  assign running_y_next      = (pixel_first || pixel_y > running_y) ? pixel_y : running_y;
  assign running_chroma_next = (pixel_first || pixel_chroma > running_chroma) ? pixel_chroma : running_chroma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_y      <= '0;
      running_chroma <= '0;
    end else if (pixel_valid) begin
      running_y      <= running_y_next;
      running_chroma <= running_chroma_next;
    end
  end

  // ---------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------

  // Two entries cover the closest segment ends of a legal frame: a
  // one-pixel last segment ends the cycle after the segment before it.
  logic        push;
  logic        pop;
  logic [1:0]  queue_count;
  logic [8:0]  queue_address [2];
  logic        queue_fresh   [2];
  logic [31:0] queue_data    [2];
  logic [31:0] push_data;

  assign push      = pixel_valid & pixel_last;
  assign push_data = {running_chroma_next, running_y_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count      <= '0;
      queue_address[0] <= '0;
      queue_address[1] <= '0;
      queue_fresh[0]   <= 1'b0;
      queue_fresh[1]   <= 1'b0;
      queue_data[0]    <= '0;
      queue_data[1]    <= '0;
    end else begin
      if (pop) begin
        queue_address[0] <= queue_address[1];
        queue_fresh[0]   <= queue_fresh[1];
        queue_data[0]    <= queue_data[1];
      end
      if (push && ((pop && queue_count == 2'd1) || (!pop && queue_count == 2'd0))) begin
        queue_address[0] <= pixel_address;
        queue_fresh[0]   <= pixel_fresh;
        queue_data[0]    <= push_data;
      end
      if (push && ((pop && queue_count == 2'd2) || (!pop && queue_count == 2'd1))) begin
        queue_address[1] <= pixel_address;
        queue_fresh[1]   <= pixel_fresh;
        queue_data[1]    <= push_data;
      end
      if (push && !pop && queue_count != 2'd2)
        queue_count <= queue_count + 2'd1;
      else if (pop && !push)
        queue_count <= queue_count - 2'd1;
    end
  end

  // ---------------------------------------------------------------
  // Read-modify-write of the region word
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_MERGE
  } engine_state_t;

  engine_state_t engine_state;

  logic        bank;
  logic [8:0]  job_address;
  logic [31:0] job_data;
  logic        engine_select;
  logic        engine_write;
  logic [8:0]  engine_address;
  logic [31:0] engine_data;
  logic [31:0] capture      [2];
  logic [31:0] macro_data   [2];
  logic [31:0] merge_old;
  logic [15:0] merge_y;
  logic [15:0] merge_chroma;

  assign pop          = (engine_state == ENGINE_IDLE) & (queue_count != 2'd0);
  assign merge_old    = capture[bank];
  assign merge_y      = (merge_old[15:0] > job_data[15:0]) ? merge_old[15:0] : job_data[15:0];
  assign merge_chroma = (merge_old[31:16] > job_data[31:16]) ? merge_old[31:16] : job_data[31:16];

  // The first line of a region row writes without reading, so nothing
  // of an earlier frame survives in the bank.
  always_comb begin
    engine_select  = 1'b0;
    engine_write   = 1'b0;
    engine_address = job_address;
    engine_data    = {merge_chroma, merge_y};
    if (pop) begin
      engine_select  = 1'b1;
      engine_write   = queue_fresh[0];
      engine_address = queue_address[0];
      engine_data    = queue_data[0];
    end else if (engine_state == ENGINE_MERGE) begin
      engine_select = 1'b1;
      engine_write  = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      job_address  <= '0;
      job_data     <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (pop && !queue_fresh[0]) begin
            job_address  <= queue_address[0];
            job_data     <= queue_data[0];
            engine_state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          engine_state <= ENGINE_MERGE;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------

  // The frame writes bank `bank`, the knee pass reads the other one.
  logic       select0;
  logic       select1;
  logic       write0;
  logic       write1;
  logic [8:0] address0;
  logic [8:0] address1;

  assign select0  = bank ? knee_read : engine_select;
  assign select1  = bank ? engine_select : knee_read;
  assign write0   = ~bank & engine_write;
  assign write1   = bank & engine_write;
  assign address0 = bank ? knee_address : engine_address;
  assign address1 = bank ? engine_address : knee_address;

  hlr_sram_512x32 u_bank0 (
    .clk          (clk),
    .select       (select0),
    .write_enable (write0),
    .address      (address0),
    .write_data   (engine_data),
    .bit_mask     ({32{1'b1}}),
    .read_data    (macro_data[0])
  );

  hlr_sram_512x32 u_bank1 (
    .clk          (clk),
    .select       (select1),
    .write_enable (write1),
    .address      (address1),
    .write_data   (engine_data),
    .bit_mask     ({32{1'b1}}),
    .read_data    (macro_data[1])
  );

  // Read captures at the macro pins, loaded every cycle because a
  // macro holds its output between reads
  always_ff @(posedge clk) begin
    capture[0] <= macro_data[0];
    capture[1] <= macro_data[1];
  end

  assign knee_read_data = capture[~bank];

  // ---------------------------------------------------------------
  // End of frame
  // ---------------------------------------------------------------

  logic ending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending    <= 1'b0;
      bank      <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      frame_end <= 1'b0;
      if (pixel_valid && pixel_eof) begin
        ending <= 1'b1;
      end else if (ending && queue_count == 2'd0 && engine_state == ENGINE_IDLE) begin
        ending    <= 1'b0;
        bank      <= ~bank;
        frame_end <= 1'b1;
      end
    end
  end

endmodule
