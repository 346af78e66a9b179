// ---------------------------------------------------------------
// hlr_bisect.sv  Chroma scale search by bisection
// ---------------------------------------------------------------

module hlr_bisect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [15:0] p8_y,
  input  logic [16:0] p8_co,
  input  logic [16:0] p8_cg,
  input  logic [15:0] limit_lo_r,
  input  logic [15:0] limit_lo_g,
  input  logic [15:0] limit_lo_b,
  input  logic [15:0] limit_hi_r,
  input  logic [15:0] limit_hi_g,
  input  logic [15:0] limit_hi_b,
  output logic [15:0] pb_y,
  output logic [16:0] pb_co,
  output logic [16:0] pb_cg
);

  // ---------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------

  localparam int STEPS   = hlr_pkg::BISECT_STEPS;
  localparam int FRAC    = STEPS - 1;
  localparam int ACC_W   = 17 + FRAC;
  localparam int BOUND_W = 18;
  localparam int TEST_W  = 19;

  // ---------------------------------------------------------------
  // Entry terms
  // ---------------------------------------------------------------

  // The accumulators hold Co' * m plus the rounding offset of rnd(x, FRAC),
  // 2**(FRAC-1) less one for a negative Co'. The product has the sign of Co'
  // for every candidate, so a candidate's Co_m is a plain arithmetic shift.
  logic [ACC_W-1:0] entry_acc_co;
  logic [ACC_W-1:0] entry_acc_cg;
  logic [ACC_W-1:0] entry_cand_co;
  logic [ACC_W-1:0] entry_cand_cg;

  assign entry_acc_co  = ACC_W'(2 ** (FRAC - 1)) - ACC_W'(p8_co[16]);
  assign entry_acc_cg  = ACC_W'(2 ** (FRAC - 1)) - ACC_W'(p8_cg[16]);
  assign entry_cand_co = {p8_co, entry_acc_co[FRAC-1:0]};
  assign entry_cand_cg = {p8_cg, entry_acc_cg[FRAC-1:0]};

  // Range bounds as differences to Y', so that each limit test is the sign
  // of one sum. The constants fold in the complements taken in the tests.
  logic [BOUND_W-1:0] entry_y;
  logic [BOUND_W-1:0] entry_lo_r;
  logic [BOUND_W-1:0] entry_hi_r;
  logic [BOUND_W-1:0] entry_lo_g;
  logic [BOUND_W-1:0] entry_hi_g;
  logic [BOUND_W-1:0] entry_lo_b;
  logic [BOUND_W-1:0] entry_hi_b;

  assign entry_y    = {2'b00, p8_y};
  assign entry_lo_r = entry_y - {2'b00, limit_lo_r} + BOUND_W'(1);
  assign entry_hi_r = {2'b00, limit_hi_r} - entry_y;
  assign entry_lo_g = entry_y - {2'b00, limit_lo_g};
  assign entry_hi_g = {2'b00, limit_hi_g} - entry_y;
  assign entry_lo_b = entry_y - {2'b00, limit_lo_b} + BOUND_W'(2);
  assign entry_hi_b = {2'b00, limit_hi_b} - entry_y;

  // ---------------------------------------------------------------
  // Step registers
  // ---------------------------------------------------------------

  // Search state after steps 0 to STEPS-3
  logic [ACC_W-1:0]   step_acc_co  [STEPS-2];
  logic [ACC_W-1:0]   step_acc_cg  [STEPS-2];
  logic [ACC_W-1:0]   step_cand_co [STEPS-2];
  logic [ACC_W-1:0]   step_cand_cg [STEPS-2];
  logic [16:0]        step_inc_co  [STEPS-2];
  logic [16:0]        step_inc_cg  [STEPS-2];

  // Search state after step STEPS-2, Co_m and Cg_m only
  logic [16:0]        final_acc_co;
  logic [16:0]        final_acc_cg;
  logic [16:0]        final_cand_co;
  logic [16:0]        final_cand_cg;

  // Intensity and bounds after steps 0 to STEPS-2
  logic [15:0]        step_y       [STEPS-1];
  logic [BOUND_W-1:0] step_lo_r    [STEPS-1];
  logic [BOUND_W-1:0] step_hi_r    [STEPS-1];
  logic [BOUND_W-1:0] step_lo_g    [STEPS-1];
  logic [BOUND_W-1:0] step_hi_g    [STEPS-1];
  logic [BOUND_W-1:0] step_lo_b    [STEPS-1];
  logic [BOUND_W-1:0] step_hi_b    [STEPS-1];

  // ---------------------------------------------------------------
  // Bisection steps
  // ---------------------------------------------------------------

  // Each step holds its candidate ready in a register, so the decision path
  // is the range test alone. The next candidate is formed for both outcomes
  // beside the test and selected with the accumulator.
  for (genvar s = 0; s < STEPS; s++) begin : gen_step

    logic [15:0]        y;
    logic [BOUND_W-1:0] lo_r;
    logic [BOUND_W-1:0] hi_r;
    logic [BOUND_W-1:0] lo_g;
    logic [BOUND_W-1:0] hi_g;
    logic [BOUND_W-1:0] lo_b;
    logic [BOUND_W-1:0] hi_b;
    logic [16:0]        cand_co_m;
    logic [16:0]        cand_cg_m;
    logic               take;

    // Intensity and bounds
    if (s == 0) begin : gen_entry
      assign y    = p8_y;
      assign lo_r = entry_lo_r;
      assign hi_r = entry_hi_r;
      assign lo_g = entry_lo_g;
      assign hi_g = entry_hi_g;
      assign lo_b = entry_lo_b;
      assign hi_b = entry_hi_b;
    end else begin : gen_chain
      assign y    = step_y[s-1];
      assign lo_r = step_lo_r[s-1];
      assign hi_r = step_hi_r[s-1];
      assign lo_g = step_lo_g[s-1];
      assign hi_g = step_hi_g[s-1];
      assign lo_b = step_lo_b[s-1];
      assign hi_b = step_hi_b[s-1];
    end

    // Halves and low bits of the candidate's Co_m and Cg_m
    logic [TEST_W-1:0] half_co;
    logic [TEST_W-1:0] half_cg;
    logic [TEST_W-1:0] low_co;
    logic [TEST_W-1:0] low_cg;
    logic [TEST_W-1:0] not_low_co;
    logic [TEST_W-1:0] not_low_cg;

    assign half_co    = {{(TEST_W - 16){cand_co_m[16]}}, cand_co_m[16:1]};
    assign half_cg    = {{(TEST_W - 16){cand_cg_m[16]}}, cand_cg_m[16:1]};
    assign low_co     = {{(TEST_W - 1){1'b0}}, cand_co_m[0]};
    assign low_cg     = {{(TEST_W - 1){1'b0}}, cand_cg_m[0]};
    assign not_low_co = {{(TEST_W - 1){1'b0}}, ~cand_co_m[0]};
    assign not_low_cg = {{(TEST_W - 1){1'b0}}, ~cand_cg_m[0]};

    // Limit tests, each the sign of one sum
    logic [TEST_W-1:0] test_lo_r;
    logic [TEST_W-1:0] test_hi_r;
    logic [TEST_W-1:0] test_lo_g;
    logic [TEST_W-1:0] test_hi_g;
    logic [TEST_W-1:0] test_lo_b;
    logic [TEST_W-1:0] test_hi_b;

    assign test_lo_r = {lo_r[BOUND_W-1], lo_r} + half_co + ~half_cg + low_co;
    assign test_hi_r = {hi_r[BOUND_W-1], hi_r} + half_cg + ~half_co + not_low_co;
    assign test_lo_g = {lo_g[BOUND_W-1], lo_g} + half_cg + low_cg;
    assign test_hi_g = {hi_g[BOUND_W-1], hi_g} + ~half_cg + not_low_cg;
    assign test_lo_b = {lo_b[BOUND_W-1], lo_b} + ~half_cg + ~half_co;
    assign test_hi_b = {hi_b[BOUND_W-1], hi_b} + half_cg + half_co;

    // Decision
    logic feasible_r;
    logic feasible_g;
    logic feasible_b;

    assign feasible_r = ~test_lo_r[TEST_W-1] & ~test_hi_r[TEST_W-1];
    assign feasible_g = ~test_lo_g[TEST_W-1] & ~test_hi_g[TEST_W-1];
    assign feasible_b = ~test_lo_b[TEST_W-1] & ~test_hi_b[TEST_W-1];
    assign take       = feasible_r & feasible_g & feasible_b;

    if (s < STEPS - 1) begin : gen_search

      // Search state
      logic [ACC_W-1:0] acc_co;
      logic [ACC_W-1:0] acc_cg;
      logic [ACC_W-1:0] cand_co;
      logic [ACC_W-1:0] cand_cg;
      logic [16:0]      inc_co;
      logic [16:0]      inc_cg;

      if (s == 0) begin : gen_entry
        assign acc_co  = entry_acc_co;
        assign acc_cg  = entry_acc_cg;
        assign cand_co = entry_cand_co;
        assign cand_cg = entry_cand_cg;
        assign inc_co  = p8_co;
        assign inc_cg  = p8_cg;
      end else begin : gen_chain
        assign acc_co  = step_acc_co[s-1];
        assign acc_cg  = step_acc_cg[s-1];
        assign cand_co = step_cand_co[s-1];
        assign cand_cg = step_cand_cg[s-1];
        assign inc_co  = step_inc_co[s-1];
        assign inc_cg  = step_inc_cg[s-1];
      end

      assign cand_co_m = cand_co[ACC_W-1:FRAC];
      assign cand_cg_m = cand_cg[ACC_W-1:FRAC];

      // Intensity and bounds registers
      logic               clk_red;
      logic               clk_blue;
      logic [15:0]        y_q;
      logic [BOUND_W-1:0] lo_r_q;
      logic [BOUND_W-1:0] hi_r_q;
      logic [BOUND_W-1:0] lo_g_q;
      logic [BOUND_W-1:0] hi_g_q;
      logic [BOUND_W-1:0] lo_b_q;
      logic [BOUND_W-1:0] hi_b_q;

      hlr_clock_gate u_gate_red (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (clk_red)
      );

      hlr_clock_gate u_gate_blue (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (clk_blue)
      );

      always_ff @(posedge clk_red or negedge rst_n) begin
        if (!rst_n) begin
          lo_r_q <= '0;
          hi_r_q <= '0;
          lo_g_q <= '0;
        end else begin
          lo_r_q <= lo_r;
          hi_r_q <= hi_r;
          lo_g_q <= lo_g;
        end
      end

      always_ff @(posedge clk_blue or negedge rst_n) begin
        if (!rst_n) begin
          hi_g_q <= '0;
          lo_b_q <= '0;
          hi_b_q <= '0;
        end else begin
          hi_g_q <= hi_g;
          lo_b_q <= lo_b;
          hi_b_q <= hi_b;
        end
      end

      assign step_y[s]    = y_q;
      assign step_lo_r[s] = lo_r_q;
      assign step_hi_r[s] = hi_r_q;
      assign step_lo_g[s] = lo_g_q;
      assign step_hi_g[s] = hi_g_q;
      assign step_lo_b[s] = lo_b_q;
      assign step_hi_b[s] = hi_b_q;

      if (s < STEPS - 2) begin : gen_full

        // Increment of the next step
        logic [ACC_W-1:0] step_co;
        logic [ACC_W-1:0] step_cg;

        assign step_co = {{FRAC{inc_co[16]}}, inc_co} << (FRAC - s - 1);
        assign step_cg = {{FRAC{inc_cg[16]}}, inc_cg} << (FRAC - s - 1);

        // Next candidates for both outcomes
        logic [ACC_W-1:0] keep_co;
        logic [ACC_W-1:0] keep_cg;
        logic [ACC_W-1:0] grow_co;
        logic [ACC_W-1:0] grow_cg;
        logic [16:0]      next_inc_co;
        logic [16:0]      next_inc_cg;

        assign keep_co = acc_co + step_co;
        assign keep_cg = acc_cg + step_cg;

        // A feasible full scale in step 0 ends the search, so its candidate
        // stays and the increments become zero.
        if (s == 0) begin : gen_stop
          assign grow_co     = cand_co;
          assign grow_cg     = cand_cg;
          assign next_inc_co = take ? 17'd0 : inc_co;
          assign next_inc_cg = take ? 17'd0 : inc_cg;
        end else begin : gen_halve
          assign grow_co     = cand_co + step_co;
          assign grow_cg     = cand_cg + step_cg;
          assign next_inc_co = inc_co;
          assign next_inc_cg = inc_cg;
        end

        // An AND-OR select rather than a conditional keeps synthesis from
        // sharing the two adders behind one multiplexer on the decision.
        logic [ACC_W-1:0] next_cand_co;
        logic [ACC_W-1:0] next_cand_cg;

        assign next_cand_co = ({ACC_W{take}} & grow_co) | ({ACC_W{~take}} & keep_co);
        assign next_cand_cg = ({ACC_W{take}} & grow_cg) | ({ACC_W{~take}} & keep_cg);

        // Search registers
        logic             clk_acc;
        logic             clk_cand;
        logic             clk_inc;
        logic [ACC_W-1:0] acc_co_q;
        logic [ACC_W-1:0] acc_cg_q;
        logic [ACC_W-1:0] cand_co_q;
        logic [ACC_W-1:0] cand_cg_q;
        logic [16:0]      inc_co_q;
        logic [16:0]      inc_cg_q;

        hlr_clock_gate u_gate_acc (
          .clk         (clk),
          .enable      (advance),
          .test_enable (scan_en),
          .gated_clk   (clk_acc)
        );

        hlr_clock_gate u_gate_cand (
          .clk         (clk),
          .enable      (advance),
          .test_enable (scan_en),
          .gated_clk   (clk_cand)
        );

        hlr_clock_gate u_gate_inc (
          .clk         (clk),
          .enable      (advance),
          .test_enable (scan_en),
          .gated_clk   (clk_inc)
        );

        always_ff @(posedge clk_acc or negedge rst_n) begin
          if (!rst_n) begin
            acc_co_q <= '0;
            acc_cg_q <= '0;
          end else begin
            acc_co_q <= take ? cand_co : acc_co;
            acc_cg_q <= take ? cand_cg : acc_cg;
          end
        end

        always_ff @(posedge clk_cand or negedge rst_n) begin
          if (!rst_n) begin
            cand_co_q <= '0;
            cand_cg_q <= '0;
          end else begin
            cand_co_q <= next_cand_co;
            cand_cg_q <= next_cand_cg;
          end
        end

        always_ff @(posedge clk_inc or negedge rst_n) begin
          if (!rst_n) begin
            inc_co_q <= '0;
            inc_cg_q <= '0;
            y_q      <= '0;
          end else begin
            inc_co_q <= next_inc_co;
            inc_cg_q <= next_inc_cg;
            y_q      <= y;
          end
        end

        assign step_acc_co[s]  = acc_co_q;
        assign step_acc_cg[s]  = acc_cg_q;
        assign step_cand_co[s] = cand_co_q;
        assign step_cand_cg[s] = cand_cg_q;
        assign step_inc_co[s]  = inc_co_q;
        assign step_inc_cg[s]  = inc_cg_q;

      end else begin : gen_top

        // The last step needs only Co_m and Cg_m, so the fraction bits of
        // its candidates reduce to the carry into bit FRAC.
        logic [16:0] step_co_m;
        logic [16:0] step_cg_m;
        logic        keep_carry_co;
        logic        keep_carry_cg;
        logic        grow_carry_co;
        logic        grow_carry_cg;
        logic [16:0] keep_co_m;
        logic [16:0] keep_cg_m;
        logic [16:0] grow_co_m;
        logic [16:0] grow_cg_m;

        assign step_co_m     = {{FRAC{inc_co[16]}}, inc_co[16:FRAC]};
        assign step_cg_m     = {{FRAC{inc_cg[16]}}, inc_cg[16:FRAC]};
        assign keep_carry_co = acc_co[FRAC-1:0] > ~inc_co[FRAC-1:0];
        assign keep_carry_cg = acc_cg[FRAC-1:0] > ~inc_cg[FRAC-1:0];
        assign grow_carry_co = cand_co[FRAC-1:0] > ~inc_co[FRAC-1:0];
        assign grow_carry_cg = cand_cg[FRAC-1:0] > ~inc_cg[FRAC-1:0];
        assign keep_co_m     = acc_co[ACC_W-1:FRAC] + step_co_m + 17'(keep_carry_co);
        assign keep_cg_m     = acc_cg[ACC_W-1:FRAC] + step_cg_m + 17'(keep_carry_cg);
        assign grow_co_m     = cand_co_m + step_co_m + 17'(grow_carry_co);
        assign grow_cg_m     = cand_cg_m + step_cg_m + 17'(grow_carry_cg);

        logic [16:0] next_cand_co;
        logic [16:0] next_cand_cg;

        assign next_cand_co = ({17{take}} & grow_co_m) | ({17{~take}} & keep_co_m);
        assign next_cand_cg = ({17{take}} & grow_cg_m) | ({17{~take}} & keep_cg_m);

        // Search registers
        logic clk_acc;
        logic clk_cand;

        hlr_clock_gate u_gate_acc (
          .clk         (clk),
          .enable      (advance),
          .test_enable (scan_en),
          .gated_clk   (clk_acc)
        );

        hlr_clock_gate u_gate_cand (
          .clk         (clk),
          .enable      (advance),
          .test_enable (scan_en),
          .gated_clk   (clk_cand)
        );

        always_ff @(posedge clk_acc or negedge rst_n) begin
          if (!rst_n) begin
            final_acc_co <= '0;
            final_acc_cg <= '0;
            y_q          <= '0;
          end else begin
            final_acc_co <= take ? cand_co_m : acc_co[ACC_W-1:FRAC];
            final_acc_cg <= take ? cand_cg_m : acc_cg[ACC_W-1:FRAC];
            y_q          <= y;
          end
        end

        always_ff @(posedge clk_cand or negedge rst_n) begin
          if (!rst_n) begin
            final_cand_co <= '0;
            final_cand_cg <= '0;
          end else begin
            final_cand_co <= next_cand_co;
            final_cand_cg <= next_cand_cg;
          end
        end

      end

    end else begin : gen_last

      assign cand_co_m = final_cand_co;
      assign cand_cg_m = final_cand_cg;

      logic        clk_out;
      logic        clk_out_cg;
      logic        take_q;
      logic [16:0] result_acc_co;
      logic [16:0] result_acc_cg;
      logic [16:0] result_cand_co;
      logic [16:0] result_cand_cg;

      hlr_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
      );

      hlr_clock_gate u_gate_out_cg (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (clk_out_cg)
      );

      // The last decision is registered with both of its outcomes, and the
      // select follows the register. The decision's fan-out to 34 result
      // bits missed the clock when the select stood ahead of the register.
      always_ff @(posedge clk_out or negedge rst_n) begin
        if (!rst_n) begin
          pb_y           <= '0;
          take_q         <= 1'b0;
          result_acc_co  <= '0;
          result_cand_co <= '0;
        end else begin
          pb_y           <= y;
          take_q         <= take;
          result_acc_co  <= final_acc_co;
          result_cand_co <= final_cand_co;
        end
      end

      always_ff @(posedge clk_out_cg or negedge rst_n) begin
        if (!rst_n) begin
          result_acc_cg  <= '0;
          result_cand_cg <= '0;
        end else begin
          result_acc_cg  <= final_acc_cg;
          result_cand_cg <= final_cand_cg;
        end
      end

      // Result, Co_m and Cg_m of the final m
      assign pb_co = take_q ? result_cand_co : result_acc_co;
      assign pb_cg = take_q ? result_cand_cg : result_acc_cg;

    end

  end

endmodule
