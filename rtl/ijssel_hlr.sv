// ---------------------------------------------------------------
// ijssel_hlr.sv  Highlight rolloff engine, top level
// ---------------------------------------------------------------

module ijssel_hlr (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // Pixel in
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [47:0]  pix_in_data,
  input  logic         pix_in_eol,
  input  logic         pix_in_eof,

  // Pixel out
  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [35:0]  pix_out_data,
  output logic         pix_out_eol,
  output logic         pix_out_eof,

  // AXI4-Lite
  input  logic [14:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [14:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Frame-store pass-through
  input  logic [127:0] fs_in_data,
  input  logic         fs_in_valid,
  input  logic         fs_in_last,
  output logic [127:0] fs_out_data,
  output logic         fs_out_valid,
  output logic         fs_out_last,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched in the flow, so the RTL leaves the inputs open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int STEPS      = hlr_pkg::BISECT_STEPS;
  localparam int LAST_STAGE = hlr_pkg::LATENCY - 2;

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  logic core_port_rst_n;
  logic core_rst_n;
  logic axi_port_rst_n;
  logic axi_logic_rst_n;

  hlr_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .scan_mode     (scan_mode),
    .port_reset_n  (core_port_rst_n),
    .logic_reset_n (core_rst_n)
  );

  hlr_reset_sync u_axi_reset (
    .clk           (axi_clk),
    .reset_n       (axi_rst_n),
    .scan_mode     (scan_mode),
    .port_reset_n  (axi_port_rst_n),
    .logic_reset_n (axi_logic_rst_n)
  );

  // ---------------------------------------------------------------
  // Pixel input
  // ---------------------------------------------------------------

  logic        advance;
  logic        frame_release;
  logic        p0_valid;
  logic [47:0] p0_data;
  logic        p0_eol;
  logic        p0_eof;

  hlr_input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .frame_release (frame_release),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eof    (pix_in_eof),
    .p0_valid      (p0_valid),
    .p0_data       (p0_data),
    .p0_eol        (p0_eol),
    .p0_eof        (p0_eof)
  );

  // ---------------------------------------------------------------
  // Pixel flags, P1 to the last stage
  // ---------------------------------------------------------------

  // Flags are {eof, eol, valid}, grouped by the units they run beside
  logic [8:1][2:0]                    flags_front;
  logic [8+STEPS:9][2:0]              flags_bisect;
  logic [LAST_STAGE:9+STEPS][2:0]     flags_back;
  logic                               flags_front_clk;
  logic                               flags_bisect_clk;
  logic                               flags_back_clk;

  hlr_clock_gate u_gate_flags_front (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (flags_front_clk)
  );

  hlr_clock_gate u_gate_flags_bisect (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (flags_bisect_clk)
  );

  hlr_clock_gate u_gate_flags_back (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (flags_back_clk)
  );

  always_ff @(posedge flags_front_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags_front <= '0;
    end else begin
      flags_front <= {flags_front[7:1], p0_eof, p0_eol, p0_valid};
    end
  end

  always_ff @(posedge flags_bisect_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags_bisect <= '0;
    end else begin
      flags_bisect <= {flags_bisect[7+STEPS:9], flags_front[8]};
    end
  end

  always_ff @(posedge flags_back_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags_back <= '0;
    end else begin
      flags_back <= {flags_back[LAST_STAGE-1:9+STEPS], flags_bisect[8+STEPS]};
    end
  end

  // ---------------------------------------------------------------
  // Opponent transform and upsampler, P0 to P2
  // ---------------------------------------------------------------

  logic [15:0] p2_y;
  logic [16:0] p2_co;
  logic [16:0] p2_cg;
  logic [15:0] p2_knee;
  logic [15:0] p2_gain;
  logic        table_read;
  logic [7:0]  table_address;
  logic [47:0] table_read_data;
  logic        table_valid;
  logic [3:0]  grid_columns;
  logic [3:0]  grid_rows;
  logic        fetch_start;

  hlr_opponent u_opponent (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .advance (advance),
    .p0_data (p0_data),
    .p2_y    (p2_y),
    .p2_co   (p2_co),
    .p2_cg   (p2_cg)
  );

  hlr_upsampler u_upsampler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .p0_valid        (p0_valid),
    .p0_eol          (p0_eol),
    .p0_eof          (p0_eof),
    .p2_knee         (p2_knee),
    .p2_gain         (p2_gain),
    .table_read      (table_read),
    .table_address   (table_address),
    .table_read_data (table_read_data),
    .table_valid     (table_valid),
    .grid_columns    (grid_columns),
    .grid_rows       (grid_rows),
    .fetch_start     (fetch_start),
    .frame_release   (frame_release)
  );

  // ---------------------------------------------------------------
  // Statistics and knee pass
  // ---------------------------------------------------------------

  logic        frame_end;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic        frame_error;
  logic        frame_primed;
  logic        frame_counted;
  logic        geometry_error;
  logic        stats_read;
  logic [8:0]  stats_address;
  logic [31:0] stats_read_data;
  logic        pass_en;
  logic [15:0] knee_ratio;
  logic [15:0] knee_min;
  logic [15:0] blend;
  logic [15:0] smooth;
  logic        pass_busy;
  logic        pass_done;

  hlr_stats u_stats (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .p2_valid       (flags_front[2][0]),
    .p2_eol         (flags_front[2][1]),
    .p2_eof         (flags_front[2][2]),
    .p2_y           (p2_y),
    .p2_co          (p2_co),
    .p2_cg          (p2_cg),
    .frame_end      (frame_end),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .frame_error    (frame_error),
    .frame_primed   (frame_primed),
    .frame_counted  (frame_counted),
    .geometry_error (geometry_error),
    .knee_read      (stats_read),
    .knee_address   (stats_address),
    .knee_read_data (stats_read_data)
  );

  hlr_knee u_knee (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pass_enable     (pass_en),
    .knee_ratio      (knee_ratio),
    .knee_min        (knee_min),
    .blend           (blend),
    .smooth          (smooth),
    .pass_busy       (pass_busy),
    .pass_done       (pass_done),
    .frame_end       (frame_end),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .frame_error     (frame_error),
    .frame_primed    (frame_primed),
    .stats_read      (stats_read),
    .stats_address   (stats_address),
    .stats_read_data (stats_read_data),
    .table_read      (table_read),
    .table_address   (table_address),
    .table_read_data (table_read_data),
    .table_valid     (table_valid),
    .grid_columns    (grid_columns),
    .grid_rows       (grid_rows),
    .fetch_start     (fetch_start),
    .frame_release   (frame_release)
  );

  // ---------------------------------------------------------------
  // Rolloff and bisection, P2 to P8 and P8 to P(8+N)
  // ---------------------------------------------------------------

  logic [3:0]       curve_req;
  logic             curve_write;
  logic [7:0]       curve_address;
  logic [31:0]      curve_write_data;
  logic [31:0]      curve_bit_mask;
  logic [3:0]       curve_ack;
  logic [3:0][31:0] curve_read_data;
  logic [15:0]      p8_y;
  logic [16:0]      p8_co;
  logic [16:0]      p8_cg;
  logic [15:0]      limit_lo_r;
  logic [15:0]      limit_hi_r;
  logic [15:0]      limit_lo_g;
  logic [15:0]      limit_hi_g;
  logic [15:0]      limit_lo_b;
  logic [15:0]      limit_hi_b;
  logic [15:0]      pb_y;
  logic [16:0]      pb_co;
  logic [16:0]      pb_cg;

  hlr_rolloff u_rolloff (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .p2_y             (p2_y),
    .p2_co            (p2_co),
    .p2_cg            (p2_cg),
    .p2_knee          (p2_knee),
    .p2_gain          (p2_gain),
    .p4_valid         (flags_front[4][0]),
    .p8_y             (p8_y),
    .p8_co            (p8_co),
    .p8_cg            (p8_cg),
    .curve_req        (curve_req[0]),
    .curve_write      (curve_write),
    .curve_address    (curve_address),
    .curve_write_data (curve_write_data),
    .curve_bit_mask   (curve_bit_mask),
    .curve_ack        (curve_ack[0]),
    .curve_read_data  (curve_read_data[0])
  );

  hlr_bisect u_bisect (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .p8_y       (p8_y),
    .p8_co      (p8_co),
    .p8_cg      (p8_cg),
    .limit_lo_r (limit_lo_r),
    .limit_lo_g (limit_lo_g),
    .limit_lo_b (limit_lo_b),
    .limit_hi_r (limit_hi_r),
    .limit_hi_g (limit_hi_g),
    .limit_hi_b (limit_hi_b),
    .pb_y       (pb_y),
    .pb_co      (pb_co),
    .pb_cg      (pb_cg)
  );

  // ---------------------------------------------------------------
  // Encoder, P(8+N) to P(14+N)
  // ---------------------------------------------------------------

  logic [11:0] pe_code_r;
  logic [11:0] pe_code_g;
  logic [11:0] pe_code_b;

  hlr_encoder u_encoder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .pb_y               (pb_y),
    .pb_co              (pb_co),
    .pb_cg              (pb_cg),
    .p18_valid          (flags_back[10+STEPS][0]),
    .pe_code_r          (pe_code_r),
    .pe_code_g          (pe_code_g),
    .pe_code_b          (pe_code_b),
    .curve_r_req        (curve_req[1]),
    .curve_r_write      (curve_write),
    .curve_r_address    (curve_address),
    .curve_r_write_data (curve_write_data),
    .curve_r_bit_mask   (curve_bit_mask),
    .curve_r_ack        (curve_ack[1]),
    .curve_r_read_data  (curve_read_data[1]),
    .curve_g_req        (curve_req[2]),
    .curve_g_write      (curve_write),
    .curve_g_address    (curve_address),
    .curve_g_write_data (curve_write_data),
    .curve_g_bit_mask   (curve_bit_mask),
    .curve_g_ack        (curve_ack[2]),
    .curve_g_read_data  (curve_read_data[2]),
    .curve_b_req        (curve_req[3]),
    .curve_b_write      (curve_write),
    .curve_b_address    (curve_address),
    .curve_b_write_data (curve_write_data),
    .curve_b_bit_mask   (curve_bit_mask),
    .curve_b_ack        (curve_ack[3]),
    .curve_b_read_data  (curve_read_data[3])
  );

  // ---------------------------------------------------------------
  // Pixel output
  // ---------------------------------------------------------------

  hlr_output_buffer u_output_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .pipe_valid    (flags_back[LAST_STAGE][0]),
    .pipe_eol      (flags_back[LAST_STAGE][1]),
    .pipe_eof      (flags_back[LAST_STAGE][2]),
    .pipe_data     ({pe_code_r, pe_code_g, pe_code_b}),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eof   (pix_out_eof),
    .advance       (advance)
  );

  // ---------------------------------------------------------------
  // Registers and AXI front end
  // ---------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [14:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        response;
  logic        response_error;
  logic [31:0] response_read_data;
  logic        core_ready;

  hlr_axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .rst_n              (axi_logic_rst_n),
    .port_rst_n         (axi_port_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .response           (response),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .core_ready         (core_ready)
  );

  hlr_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_port_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .response           (response),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .core_ready         (core_ready),
    .curve_req          (curve_req),
    .curve_write        (curve_write),
    .curve_address      (curve_address),
    .curve_write_data   (curve_write_data),
    .curve_bit_mask     (curve_bit_mask),
    .curve_ack          (curve_ack),
    .curve_read_data    (curve_read_data),
    .pass_en            (pass_en),
    .knee_ratio         (knee_ratio),
    .knee_min           (knee_min),
    .blend              (blend),
    .smooth             (smooth),
    .limit_lo_r         (limit_lo_r),
    .limit_hi_r         (limit_hi_r),
    .limit_lo_g         (limit_lo_g),
    .limit_hi_g         (limit_hi_g),
    .limit_lo_b         (limit_lo_b),
    .limit_hi_b         (limit_hi_b),
    .geometry_error     (geometry_error),
    .frame_counted      (frame_counted),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .pass_busy          (pass_busy),
    .pass_done          (pass_done)
  );

  // ---------------------------------------------------------------
  // Frame-store pass-through
  // ---------------------------------------------------------------

  hlr_passthrough u_passthrough (
    .clk          (clk),
    .fs_in_data   (fs_in_data),
    .fs_in_valid  (fs_in_valid),
    .fs_in_last   (fs_in_last),
    .fs_out_data  (fs_out_data),
    .fs_out_valid (fs_out_valid),
    .fs_out_last  (fs_out_last)
  );

endmodule
