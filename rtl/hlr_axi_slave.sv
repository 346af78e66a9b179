// ---------------------------------------------------------------
// hlr_axi_slave.sv  AXI4-Lite front end on the AXI clock
// ---------------------------------------------------------------

module hlr_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // AXI4-Lite slave
  input  logic [14:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [14:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Register block crossing
  output logic        request,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_read_data,
  input  logic        core_ready
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ADDRESS,
    READ_ADDRESS,
    ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  state_t state_next;
  logic   running;
  logic   finished;
  logic   failed;

  // Logic out of reset
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Transaction sequence
  // ---------------------------------------------------------------

  // An access ends with the register block's response, or with SLVERR
  // as soon as the core is seen in reset, so a core reset never leaves
  // it waiting.
  assign failed   = ~core_ready;
  assign finished = failed | response;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        // The previous response must be withdrawn before the next request
        if (running & ~response) begin
          if (s_axi_awvalid & s_axi_wvalid) begin
            state_next = WRITE_ADDRESS;
          end else if (s_axi_arvalid) begin
            state_next = READ_ADDRESS;
          end
        end
      end
      WRITE_ADDRESS: begin
        if (failed) begin
          state_next = WRITE_RESPONSE;
        end else begin
          state_next = ACCESS;
        end
      end
      READ_ADDRESS: begin
        if (failed) begin
          state_next = READ_RESPONSE;
        end else begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (finished & request_write) begin
          state_next = WRITE_RESPONSE;
        end else if (finished) begin
          state_next = READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axi_bready) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (s_axi_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------
  // Port handshake and crossing registers
  // ---------------------------------------------------------------

  // The valid inputs are held until ready by protocol, so the address
  // phase transfers at the edge that leaves WRITE_ADDRESS or READ_ADDRESS.
  always_ff @(posedge axi_clk) begin
    if (!port_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      request       <= 1'b0;
    end else begin
      s_axi_awready <= (state_next == WRITE_ADDRESS);
      s_axi_wready  <= (state_next == WRITE_ADDRESS);
      s_axi_arready <= (state_next == READ_ADDRESS);
      s_axi_bvalid  <= (state_next == WRITE_RESPONSE);
      s_axi_rvalid  <= (state_next == READ_RESPONSE);
      request       <= (state_next == ACCESS);
    end
  end

  // Request payload, stable while request is high
  always_ff @(posedge axi_clk) begin
    if (state == WRITE_ADDRESS) begin
      request_write      <= 1'b1;
      request_address    <= s_axi_awaddr;
      request_write_data <= s_axi_wdata;
      request_strobe     <= s_axi_wstrb;
    end else if (state == READ_ADDRESS) begin
      request_write      <= 1'b0;
      request_address    <= s_axi_araddr;
    end
  end

  // ---------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------

  logic response_taken;

  assign response_taken = (((state == WRITE_ADDRESS) | (state == READ_ADDRESS)) & failed)
                        | ((state == ACCESS) & finished);

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (response_taken) begin
      if (failed | response_error) begin
        s_axi_bresp <= RESP_SLVERR;
        s_axi_rresp <= RESP_SLVERR;
        s_axi_rdata <= 32'd0;
      end else begin
        s_axi_bresp <= RESP_OKAY;
        s_axi_rresp <= RESP_OKAY;
        s_axi_rdata <= response_read_data;
      end
    end
  end

endmodule
