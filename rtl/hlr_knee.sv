// ---------------------------------------------------------------
// hlr_knee.sv  Knee pass and knee table in vertical blanking
// ---------------------------------------------------------------

module hlr_knee (
  input  logic        clk,
  input  logic        rst_n,

  // Settings and status
  input  logic        pass_enable,
  input  logic [15:0] knee_ratio,
  input  logic [15:0] knee_min,
  input  logic [15:0] blend,
  input  logic [15:0] smooth,
  output logic        pass_busy,
  output logic        pass_done,

  // Frame report from the statistics
  input  logic        frame_end,
  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,
  input  logic        frame_error,
  input  logic        frame_primed,

  // Statistics read port, data two cycles after the request
  output logic        stats_read,
  output logic [8:0]  stats_address,
  input  logic [31:0] stats_read_data,

  // Upsampler
  input  logic        table_read,
  input  logic [7:0]  table_address,
  output logic [47:0] table_read_data,
  output logic        table_valid,
  output logic [3:0]  grid_columns,
  output logic [3:0]  grid_rows,
  output logic        fetch_start,
  input  logic        frame_release
);

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_READ,
    PASS_CHILD,
    PASS_FINISH,
    PASS_FETCH
  } pass_state_t;

  pass_state_t state;

  // ---------------------------------------------------------------
  // Frame end decision
  // ---------------------------------------------------------------

  logic        pass_run;
  logic [4:0]  columns_fine;
  logic [4:0]  rows_fine;
  logic [3:0]  columns;
  logic [3:0]  rows;
  logic [3:0]  regions_x;
  logic [3:0]  regions_y;
  logic [4:0]  columns_fine_next;
  logic [4:0]  rows_fine_next;
  logic [3:0]  columns_next;
  logic [3:0]  rows_next;
  logic        load_all;
  logic        pass_ran;

  logic [15:0] ratio_held;
  logic [15:0] minimum_held;
  logic [15:0] blend_held;
  logic [15:0] smooth_held;

  assign pass_run = pass_enable & ~frame_error & frame_primed;

  // Region counts of the 64, 128 and 256 pixel grids
  assign columns_fine_next = 5'((12'(frame_width) + 12'd63) >> 6);
  assign rows_fine_next    = 5'((12'(frame_height) + 12'd63) >> 6);
  assign columns_next      = 4'((12'(frame_width) + 12'd127) >> 7);
  assign rows_next         = 4'((12'(frame_height) + 12'd127) >> 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_fine <= '0;
      rows_fine    <= '0;
      columns      <= '0;
      rows         <= '0;
      regions_x    <= '0;
      regions_y    <= '0;
      load_all     <= 1'b0;
      ratio_held   <= '0;
      minimum_held <= '0;
      blend_held   <= '0;
      smooth_held  <= '0;
    end else if (state == PASS_IDLE && frame_end && pass_run) begin
      columns_fine <= columns_fine_next;
      rows_fine    <= rows_fine_next;
      columns      <= columns_next;
      rows         <= rows_next;
      regions_x    <= 4'((5'(columns_next) + 5'd1) >> 1);
      regions_y    <= 4'((5'(rows_next) + 5'd1) >> 1);
      load_all     <= ~table_valid | (columns_next != grid_columns) | (rows_next != grid_rows);
      ratio_held   <= knee_ratio;
      minimum_held <= knee_min;
      blend_held   <= blend;
      smooth_held  <= smooth;
    end
  end

  // ---------------------------------------------------------------
  // Pass sequence
  // ---------------------------------------------------------------

  logic [2:0]  region_x;
  logic [2:0]  region_y;
  logic [4:0]  read_step;
  logic [1:0]  child;
  logic [4:0]  step;
  logic [3:0]  child_column;
  logic [3:0]  child_row;
  logic        child_exists;
  logic        last_child;
  logic        last_region;
  logic        table_write_now;
  logic        pass_table_read;
  logic        divider_busy;
  logic        divider_done;
  logic        divider_start;
  logic        child_leave;
  logic        child_advance;

  assign child_column = {region_x, child[0]};
  assign child_row    = {region_y, child[1]};
  assign child_exists = (child_column < columns) & (child_row < rows);
  assign last_child   = child == 2'd3;
  assign last_region  = (4'(region_x) + 4'd1 == regions_x) & (4'(region_y) + 4'd1 == regions_y);

  // A missing child is skipped in one cycle. A present one leaves step 23
  // when the divider takes its headroom.
  assign child_leave   = (step == 5'd0) & ~child_exists;
  assign child_advance = child_leave | ((step == 5'd23) & ~divider_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= PASS_IDLE;
      region_x     <= '0;
      region_y     <= '0;
      read_step    <= '0;
      child        <= '0;
      step         <= '0;
      pass_busy    <= 1'b0;
      pass_done    <= 1'b0;
      pass_ran     <= 1'b0;
      table_valid  <= 1'b0;
      grid_columns <= 4'd1;
      grid_rows    <= 4'd1;
      fetch_start  <= 1'b0;
    end else begin
      fetch_start <= 1'b0;
      case (state)
        PASS_IDLE: begin
          if (frame_end) begin
            pass_ran <= pass_run;
            if (pass_run) begin
              pass_busy <= 1'b1;
              region_x  <= '0;
              region_y  <= '0;
              read_step <= '0;
              state     <= PASS_READ;
            end else begin
              fetch_start <= 1'b1;
              state       <= PASS_FETCH;
            end
          end
        end

        PASS_READ: begin
          read_step <= read_step + 5'd1;
          if (read_step == 5'd18) begin
            child <= '0;
            step  <= '0;
            state <= PASS_CHILD;
          end
        end

        PASS_CHILD: begin
          if (child_advance) begin
            step  <= '0;
            child <= child + 2'd1;
            if (last_child && last_region) begin
              state <= PASS_FINISH;
            end else if (last_child) begin
              read_step <= '0;
              state     <= PASS_READ;
              if (4'(region_x) + 4'd1 == regions_x) begin
                region_x <= '0;
                region_y <= region_y + 3'd1;
              end else begin
                region_x <= region_x + 3'd1;
              end
            end
          end else if (step == 5'd0) begin
            if (!table_write_now)
              step <= 5'd1;
          end else if (step == 5'd16) begin
            step <= load_all ? 5'd22 : 5'd17;
          end else if (step != 5'd23) begin
            step <= step + 5'd1;
          end
        end

        PASS_FINISH: begin
          if (!divider_busy && !divider_done) begin
            table_valid  <= 1'b1;
            grid_columns <= columns;
            grid_rows    <= rows;
            fetch_start  <= 1'b1;
            state        <= PASS_FETCH;
          end
        end

        PASS_FETCH: begin
          if (frame_release) begin
            pass_busy <= 1'b0;
            pass_done <= pass_done | pass_ran;
            state     <= PASS_IDLE;
          end
        end

        default: begin
          state <= PASS_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Statistics reads and max reduction
  // ---------------------------------------------------------------

  // Read slot k covers 64 x 64 region (4P + k[1:0], 4Q + k[3:2]) and
  // belongs to child (k[1], k[3]) of the 256 x 256 region.
  logic [4:0]  fine_column;
  logic [4:0]  fine_row;
  logic        fine_exists;
  logic [8:0]  fine_address;
  logic [1:0]  tag_child   [3];
  logic        tag_valid   [3];

  assign fine_column  = {region_x, read_step[1:0]};
  assign fine_row     = {region_y, read_step[3:2]};
  assign fine_exists  = (state == PASS_READ) & ~read_step[4] & (fine_column < columns_fine) & (fine_row < rows_fine);
  assign fine_address = 9'(fine_row * columns_fine) + 9'(fine_column);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_read    <= 1'b0;
      stats_address <= '0;
      tag_valid[0]  <= 1'b0;
      tag_valid[1]  <= 1'b0;
      tag_valid[2]  <= 1'b0;
      tag_child[0]  <= '0;
      tag_child[1]  <= '0;
      tag_child[2]  <= '0;
    end else begin
      stats_read    <= fine_exists;
      stats_address <= fine_address;
      tag_valid[0]  <= fine_exists;
      tag_valid[1]  <= tag_valid[0];
      tag_valid[2]  <= tag_valid[1];
      tag_child[0]  <= {read_step[3], read_step[1]};
      tag_child[1]  <= tag_child[0];
      tag_child[2]  <= tag_child[1];
    end
  end

  logic [15:0] child_y      [4];
  logic [15:0] child_m      [4];
  logic [15:0] parent_y;
  logic [15:0] parent_m;
  logic [15:0] read_y;
  logic [15:0] read_m;
  logic        enter_read;

  assign read_y     = stats_read_data[15:0];
  assign read_m     = stats_read_data[31:16];
  assign enter_read = ((state == PASS_IDLE) & frame_end & pass_run) | ((state == PASS_CHILD) & child_advance & last_child & ~last_region);

  // Region maxima, cleared as the reads of a region begin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent_y <= '0;
      parent_m <= '0;
      for (int c = 0; c < 4; c++) begin
        child_y[c] <= '0;
        child_m[c] <= '0;
      end
    end else if (enter_read) begin
      parent_y <= '0;
      parent_m <= '0;
      for (int c = 0; c < 4; c++) begin
        child_y[c] <= '0;
        child_m[c] <= '0;
      end
    end else if (tag_valid[2]) begin
      if (read_y > parent_y)
        parent_y <= read_y;
      if (read_m > parent_m)
        parent_m <= read_m;
      if (read_y > child_y[tag_child[2]])
        child_y[tag_child[2]] <= read_y;
      if (read_m > child_m[tag_child[2]])
        child_m[tag_child[2]] <= read_m;
    end
  end

  // ---------------------------------------------------------------
  // Sequential multiplier, four bits of the multiplier a cycle
  // ---------------------------------------------------------------

  logic signed [32:0] multiplicand;
  logic        [15:0] multiplier;
  logic signed [33:0] product_high;
  logic        [15:0] product_low;
  logic        [2:0]  multiply_count;
  logic signed [37:0] multiply_sum;
  logic signed [37:0] partial [4];
  logic               multiply_start;
  logic signed [32:0] multiply_x;
  logic        [15:0] multiply_y;

  for (genvar b = 0; b < 4; b++) begin : g_partial
    assign partial[b] = multiplier[b] ? 38'(multiplicand) <<< b : 38'sd0;
  end

  assign multiply_sum = 38'(product_high) + partial[0] + partial[1] + partial[2] + partial[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand   <= '0;
      multiplier     <= '0;
      product_high   <= '0;
      product_low    <= '0;
      multiply_count <= '0;
    end else if (multiply_start) begin
      multiplicand   <= multiply_x;
      multiplier     <= multiply_y;
      product_high   <= '0;
      product_low    <= '0;
      multiply_count <= 3'd4;
    end else if (multiply_count != 3'd0) begin
      product_high   <= multiply_sum[37:4];
      product_low    <= {multiply_sum[3:0], product_low[15:4]};
      multiplier     <= multiplier >> 4;
      multiply_count <= multiply_count - 3'd1;
    end
  end

  // ---------------------------------------------------------------
  // Knee and gain of one 128 x 128 region
  // ---------------------------------------------------------------

  logic [15:0] own_y;
  logic [15:0] own_m;
  logic [15:0] product_rounded;
  logic [15:0] blend_y;
  logic [15:0] blend_m;
  logic [15:0] headroom;
  logic [16:0] headroom_sum;
  logic [15:0] target;
  logic [31:0] state_old;
  logic [31:0] state_new;
  logic [31:0] state_next;
  logic [31:0] state_sum;
  logic        state_carry;
  logic [15:0] knee;
  logic [15:0] knee_next;
  logic [16:0] knee_rounded;
  logic [16:0] difference;
  logic        gain_saturate;
  logic [7:0]  write_address;
  logic [15:0] quotient;
  logic [15:0] gain;

  assign own_y           = child_y[child];
  assign own_m           = child_m[child];
  // The capture register keeps the state read in step 0 up to step 22,
  // because the upsampler reads nothing while a pass runs.
  assign state_old       = table_read_data[31:0];
  assign product_rounded = product_high[15:0] + 16'(product_low[15]);
  assign blend_m         = own_m + product_rounded;
  // Yb + rnd(Mb, 1) as (2 Yb + 1 + Mb) / 2, one 18-bit sum
  assign headroom_sum    = 17'((18'({blend_y, 1'b1}) + 18'(blend_m)) >> 1);

  // Multiplier operands by step. Steps 1, 6, 11 and 17 start a product
  // that is ready five cycles later.
  always_comb begin
    multiply_start = 1'b0;
    multiply_x     = 33'sd0;
    multiply_y     = '0;
    if (state == PASS_CHILD) begin
      case (step)
        5'd1: begin
          multiply_start = 1'b1;
          multiply_x     = 33'(parent_y - own_y);
          multiply_y     = blend_held;
        end
        5'd6: begin
          multiply_start = 1'b1;
          multiply_x     = 33'(parent_m - own_m);
          multiply_y     = blend_held;
        end
        5'd11: begin
          multiply_start = 1'b1;
          multiply_x     = 33'(blend_y);
          multiply_y     = ratio_held;
        end
        5'd17: begin
          multiply_start = 1'b1;
          multiply_x     = $signed({1'b0, target, 16'd0}) - $signed({1'b0, state_old});
          multiply_y     = smooth_held;
        end
        default: begin
          multiply_start = 1'b0;
        end
      endcase
    end
  end

  // Smoothed state, rounding the signed product to nearest, ties away from zero
  assign state_carry = product_high[33] ? (product_low[15] & (product_low[14:0] != 15'd0)) : product_low[15];
  assign state_sum   = state_old + product_high[31:0] + 32'(state_carry);
  assign state_next  = load_all ? {target, 16'd0} : state_sum;

  // Knee from the state, saturated
  assign knee_rounded = 17'(state_next[31:16]) + 17'(state_next[15]);
  assign knee_next    = knee_rounded[16] ? 16'hFFFF : knee_rounded[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_y   <= '0;
      headroom  <= '0;
      target    <= '0;
      state_new <= '0;
      knee      <= '0;
    end else if (state == PASS_CHILD) begin
      if (step == 5'd6)
        blend_y <= own_y + product_rounded;
      if (step == 5'd11)
        headroom <= headroom_sum[16] ? 16'hFFFF : headroom_sum[15:0];
      if (step == 5'd16)
        target <= (product_rounded > minimum_held) ? product_rounded : minimum_held;
      if (step == 5'd22) begin
        state_new <= state_next;
        knee      <= knee_next;
      end
    end
  end

  // Gain division, overlapped with the next child's multiplies. The next
  // child reaches step 22 no earlier than 17 cycles after this start, so
  // state_new still holds this child's state when the divider writes.
  assign difference    = 17'({1'b0, headroom} - {1'b0, knee});
  assign divider_start = (state == PASS_CHILD) & (step == 5'd23) & ~divider_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_saturate <= 1'b0;
      write_address <= '0;
    end else if (divider_start) begin
      gain_saturate <= difference[16] | (difference[15:0] <= 16'd4096);
      write_address <= {child_row, child_column};
    end
  end

  hlr_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .dividend (32'h2000_0000 | 32'(difference[15:0])),
    .divisor  ({1'b0, difference[15:0], 1'b0}),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (quotient)
  );

  assign gain = gain_saturate ? 16'hFFFF : quotient;

  // ---------------------------------------------------------------
  // Knee table
  // ---------------------------------------------------------------

  logic        table_select;
  logic        table_write;
  logic [7:0]  table_port_address;
  logic [47:0] table_macro_data;

  // The single port needs no arbitration. The upsampler issues no read
  // from the end of a frame until fetch_start, and the pass accesses the
  // table only between those two events.
  assign table_write_now   = divider_done;
  assign pass_table_read   = (state == PASS_CHILD) & (step == 5'd0) & child_exists & ~load_all & ~table_write_now;
  assign table_select      = table_write_now | pass_table_read | table_read;
  assign table_write       = table_write_now;

  always_comb begin
    if (table_write_now)
      table_port_address = write_address;
    else if (pass_table_read)
      table_port_address = {child_row, child_column};
    else
      table_port_address = table_address;
  end

  hlr_sram_256x48 u_table (
    .clk          (clk),
    .select       (table_select),
    .write_enable (table_write),
    .address      (table_port_address),
    .write_data   ({gain, state_new}),
    .bit_mask     ({48{1'b1}}),
    .read_data    (table_macro_data)
  );

  // Read capture at the macro pins, loaded every cycle because the
  // macro holds its output between reads
  always_ff @(posedge clk) begin
    table_read_data <= table_macro_data;
  end

endmodule
