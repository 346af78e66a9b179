// ---------------------------------------------------------------
// hlr_divider.sv  Iterative divider, two quotient bits a cycle
// ---------------------------------------------------------------

module hlr_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [17:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [15:0] quotient
);

  // The caller guarantees dividend[31:16] < divisor, so the quotient
  // fits 16 bits and the remainder stays below the divisor.
  logic [17:0] remainder;
  logic [17:0] divisor_held;
  logic [15:0] shift;
  logic [2:0]  count;

  logic [18:0] first_trial;
  logic        first_take;
  logic [17:0] first_rest;
  logic [18:0] second_trial;
  logic        second_take;
  logic [17:0] second_rest;

  // Two restoring steps
  assign first_trial  = {remainder, shift[15]};
  assign first_take   = first_trial >= {1'b0, divisor_held};
  assign first_rest   = first_take ? 18'(first_trial - {1'b0, divisor_held}) : first_trial[17:0];
  assign second_trial = {first_rest, shift[14]};
  assign second_take  = second_trial >= {1'b0, divisor_held};
  assign second_rest  = second_take ? 18'(second_trial - {1'b0, divisor_held}) : second_trial[17:0];

  // Dividend bits leave the top of shift as quotient bits enter below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder    <= '0;
      divisor_held <= '0;
      shift        <= '0;
      count        <= '0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder    <= {2'b00, dividend[31:16]};
        divisor_held <= divisor;
        shift        <= dividend[15:0];
        count        <= 3'd7;
      end else if (busy) begin
        remainder <= second_rest;
        shift     <= {shift[13:0], first_take, second_take};
        count     <= count - 3'd1;
        done      <= count == 3'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (count == 3'd0)
      busy <= 1'b0;
  end

  assign quotient = shift;

endmodule
