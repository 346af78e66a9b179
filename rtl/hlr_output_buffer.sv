// ---------------------------------------------------------------
// hlr_output_buffer.sv  Pixel output buffer and pipeline stall
// ---------------------------------------------------------------

module hlr_output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        pipe_valid,
  input  logic        pipe_eol,
  input  logic        pipe_eof,
  input  logic [35:0] pipe_data,

  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [35:0] pix_out_data,
  output logic        pix_out_eol,
  output logic        pix_out_eof,

  output logic        advance
);

  // ---------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------

  logic       ready_port;
  logic       push;
  logic       pop;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [2:0] occupancy_estimate;

  assign push = advance & pipe_valid;
  assign pop  = pix_out_valid & pix_out_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Ready port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_port <= 1'b0;
    end else begin
      ready_port <= pix_out_ready;
    end
  end

  // The pop at the coming edge is predicted from the registered ready,
  // so the stall never waits on the port. A wrong prediction costs one
  // entry, which the third entry absorbs.
  assign occupancy_estimate = {1'b0, count} + {2'd0, push} - {2'd0, ready_port & (count != 2'd0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= 2'd0;
      advance <= 1'b0;
    end else begin
      count   <= count_next;
      advance <= (occupancy_estimate <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_out_valid <= 1'b0;
    end else begin
      pix_out_valid <= (count_next != 2'd0);
    end
  end

  // ---------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------

  logic [37:0] pipe_word;
  logic [37:0] second_word;
  logic [37:0] third_word;
  logic [37:0] head_next;
  logic        head_load;
  logic        second_load;
  logic        third_load;

  assign pipe_word = {pipe_eof, pipe_eol, pipe_data};

  // Entry loads
  assign head_load   = pop | ((count == 2'd0) & push);
  assign second_load = pop ? (count >= 2'd2) : ((count == 2'd1) & push);
  assign third_load  = push & (pop ? (count == 2'd3) : (count == 2'd2));
  assign head_next   = (count >= 2'd2) ? second_word : pipe_word;

  // Head, the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_eol <= 1'b0;
      pix_out_eof <= 1'b0;
    end else if (head_load) begin
      pix_out_eol <= head_next[36];
      pix_out_eof <= head_next[37];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      pix_out_data <= head_next[35:0];
    end
  end

  // Second and third entries
  always_ff @(posedge clk) begin
    if (second_load) begin
      second_word <= (count == 2'd3) ? third_word : pipe_word;
    end
  end

  always_ff @(posedge clk) begin
    if (third_load) begin
      third_word <= pipe_word;
    end
  end

endmodule
