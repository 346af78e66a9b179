// ---------------------------------------------------------------
// hlr_regs.sv  Control and status registers, curve access
// ---------------------------------------------------------------

module hlr_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,

  // AXI front end crossing
  input  logic            request,
  input  logic            request_write,
  input  logic [14:0]     request_address,
  input  logic [31:0]     request_write_data,
  input  logic [3:0]      request_strobe,
  output logic            response,
  output logic            response_error,
  output logic [31:0]     response_read_data,
  output logic            core_ready,

  // Curve ports, owners rolloff, R, G, B
  output logic [3:0]      curve_req,
  output logic            curve_write,
  output logic [7:0]      curve_address,
  output logic [31:0]     curve_write_data,
  output logic [31:0]     curve_bit_mask,
  input  logic [3:0]      curve_ack,
  input  logic [3:0][31:0] curve_read_data,

  // Settings
  output logic            pass_en,
  output logic [15:0]     knee_ratio,
  output logic [15:0]     knee_min,
  output logic [15:0]     blend,
  output logic [15:0]     smooth,
  output logic [15:0]     limit_lo_r,
  output logic [15:0]     limit_hi_r,
  output logic [15:0]     limit_lo_g,
  output logic [15:0]     limit_hi_g,
  output logic [15:0]     limit_lo_b,
  output logic [15:0]     limit_hi_b,

  // Status
  input  logic            geometry_error,
  input  logic            frame_counted,
  input  logic [10:0]     frame_width,
  input  logic [10:0]     frame_height,
  input  logic            pass_busy,
  input  logic            pass_done
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h484C_5200 | 32'(hlr_pkg::BISECT_STEPS);

  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_CTRL        = 4'd1;
  localparam logic [3:0] INDEX_STATUS      = 4'd2;
  localparam logic [3:0] INDEX_FRAME_SIZE  = 4'd3;
  localparam logic [3:0] INDEX_KNEE_RATIO  = 4'd4;
  localparam logic [3:0] INDEX_KNEE_MIN    = 4'd5;
  localparam logic [3:0] INDEX_BLEND       = 4'd6;
  localparam logic [3:0] INDEX_SMOOTH      = 4'd7;
  localparam logic [3:0] INDEX_LIMIT_R     = 4'd8;
  localparam logic [3:0] INDEX_LIMIT_G     = 4'd9;
  localparam logic [3:0] INDEX_LIMIT_B     = 4'd10;
  localparam logic [3:0] INDEX_FRAME_COUNT = 4'd11;

  // Byte lanes selected by WSTRB
  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[lane * 8 +: 8] = strobe[lane] ? new_value[lane * 8 +: 8] : old_value[lane * 8 +: 8];
    end
    return merged;
  endfunction

  // ---------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [14:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;

  // The request is registered on clk before any decode, so no path from
  // axi_clk runs through the decode or the read multiplexer.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      access_request <= 1'b0;
    end else begin
      access_request <= request;
    end
  end

  // Request payload. The AXI side sets it at the edge that raises the
  // request and holds it until the request falls, so the copy taken with
  // the request needs no load enable.
  always_ff @(posedge clk) begin
    access_write      <= request_write;
    access_address    <= request_address;
    access_write_data <= request_write_data;
    access_strobe     <= request_strobe;
  end

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  logic       running;
  logic       start;
  logic       curve_busy;
  logic [3:0] register_index;
  logic       register_hit;
  logic       curve_hit;
  logic [1:0] curve_select;
  logic       address_error;
  logic       register_write;

  // Logic out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign start          = running & access_request & ~response & ~curve_busy;
  assign register_index = access_address[5:2];
  assign register_hit   = (access_address[14:6] == 9'd0) & (register_index <= INDEX_FRAME_COUNT);
  assign curve_hit      = (access_address[14:12] >= 3'd1) & (access_address[14:12] <= 3'd4)
                        & (access_address[11:10] == 2'd0);
  assign curve_select   = 2'(access_address[14:12] - 3'd1);
  assign address_error  = (access_address[1:0] != 2'd0) | ~(register_hit | curve_hit);
  assign register_write = start & access_write & ~address_error & register_hit;

  // ---------------------------------------------------------------
  // Settings registers
  // ---------------------------------------------------------------

  logic [31:0] limit_r;
  logic [31:0] limit_g;
  logic [31:0] limit_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_en    <= 1'b1;
      knee_ratio <= 16'hC000;
      knee_min   <= 16'h4000;
      blend      <= 16'h4000;
      smooth     <= 16'h4000;
      limit_r    <= 32'hFFFF_0000;
      limit_g    <= 32'hFFFF_0000;
      limit_b    <= 32'hFFFF_0000;
    end else if (register_write) begin
      case (register_index)
        INDEX_CTRL: begin
          if (access_strobe[0]) begin
            pass_en <= access_write_data[0];
          end
        end
        INDEX_KNEE_RATIO: begin
          knee_ratio <= 16'(merge_bytes({16'd0, knee_ratio}, access_write_data, access_strobe));
        end
        INDEX_KNEE_MIN: begin
          knee_min <= 16'(merge_bytes({16'd0, knee_min}, access_write_data, access_strobe));
        end
        INDEX_BLEND: begin
          blend <= 16'(merge_bytes({16'd0, blend}, access_write_data, access_strobe));
        end
        INDEX_SMOOTH: begin
          smooth <= 16'(merge_bytes({16'd0, smooth}, access_write_data, access_strobe));
        end
        INDEX_LIMIT_R: begin
          limit_r <= merge_bytes(limit_r, access_write_data, access_strobe);
        end
        INDEX_LIMIT_G: begin
          limit_g <= merge_bytes(limit_g, access_write_data, access_strobe);
        end
        INDEX_LIMIT_B: begin
          limit_b <= merge_bytes(limit_b, access_write_data, access_strobe);
        end
        default: begin
        end
      endcase
    end
  end

  assign limit_lo_r = limit_r[15:0];
  assign limit_hi_r = limit_r[31:16];
  assign limit_lo_g = limit_g[15:0];
  assign limit_hi_g = limit_g[31:16];
  assign limit_lo_b = limit_b[15:0];
  assign limit_hi_b = limit_b[31:16];

  // ---------------------------------------------------------------
  // Status registers
  // ---------------------------------------------------------------

  logic        geom_err_flag;
  logic        pass_done_flag;
  logic        geom_err_clear;
  logic [31:0] frame_count;

  // Write one to clear
  assign geom_err_clear = register_write & (register_index == INDEX_STATUS)
                        & access_strobe[0] & access_write_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_err_flag  <= 1'b0;
      pass_done_flag <= 1'b0;
      frame_count    <= 32'd0;
    end else begin
      // A new error wins over a clear in the same cycle
      if (geometry_error) begin
        geom_err_flag <= 1'b1;
      end else if (geom_err_clear) begin
        geom_err_flag <= 1'b0;
      end
      if (pass_done) begin
        pass_done_flag <= 1'b1;
      end
      if (frame_counted) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    case (register_index)
      INDEX_ID:          register_value = ID_VALUE;
      INDEX_CTRL:        register_value = {31'd0, pass_en};
      INDEX_STATUS:      register_value = {29'd0, pass_done_flag, pass_busy, geom_err_flag};
      INDEX_FRAME_SIZE:  register_value = {5'd0, frame_height, 5'd0, frame_width};
      INDEX_KNEE_RATIO:  register_value = {16'd0, knee_ratio};
      INDEX_KNEE_MIN:    register_value = {16'd0, knee_min};
      INDEX_BLEND:       register_value = {16'd0, blend};
      INDEX_SMOOTH:      register_value = {16'd0, smooth};
      INDEX_LIMIT_R:     register_value = limit_r;
      INDEX_LIMIT_G:     register_value = limit_g;
      INDEX_LIMIT_B:     register_value = limit_b;
      INDEX_FRAME_COUNT: register_value = frame_count;
      default:           register_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------
  // Curve access
  // ---------------------------------------------------------------

  logic [1:0] curve_owner;
  logic       curve_start;
  logic       curve_cancel;
  logic       curve_done;

  // A request withdrawn before the owner answers comes from an AXI reset.
  // The access is cancelled, and an acknowledge that still arrives for an
  // access already issued finds the block idle and is ignored.
  assign curve_start  = start & ~address_error & curve_hit;
  assign curve_cancel = curve_busy & ~access_request;
  assign curve_done   = curve_busy & access_request & curve_ack[curve_owner];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curve_busy  <= 1'b0;
      curve_owner <= 2'd0;
      curve_req   <= 4'd0;
    end else if (curve_start) begin
      curve_busy  <= 1'b1;
      curve_owner <= curve_select;
      curve_req   <= 4'(1 << curve_select);
    end else if (curve_cancel | curve_done) begin
      curve_busy  <= 1'b0;
      curve_req   <= 4'd0;
    end
  end

  // Access payload
  logic [3:0] curve_strobe;

  always_ff @(posedge clk) begin
    if (curve_start) begin
      curve_write      <= access_write;
      curve_address    <= access_address[9:2];
      curve_write_data <= access_write_data;
      curve_strobe     <= access_strobe;
    end
  end

  assign curve_bit_mask = {{8{curve_strobe[3]}}, {8{curve_strobe[2]}}, {8{curve_strobe[1]}}, {8{curve_strobe[0]}}};

  // ---------------------------------------------------------------
  // Response crossing
  // ---------------------------------------------------------------

  logic register_done;

  assign register_done = start & ~(~address_error & curve_hit);

  // Response flags are cleared at the port reset edge, without an
  // asynchronous reset, so the AXI side never samples a torn response.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      response   <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= running;
      if (register_done | curve_done) begin
        response <= 1'b1;
      end else if (~access_request) begin
        response <= 1'b0;
      end
    end
  end

  // Response payload, held with the response flag
  always_ff @(posedge clk) begin
    if (register_done) begin
      response_error     <= address_error;
      response_read_data <= (address_error | access_write) ? 32'd0 : register_value;
    end else if (curve_done) begin
      response_error     <= 1'b0;
      response_read_data <= curve_read_data[curve_owner];
    end
  end

endmodule
