module drs_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  output logic        cfg_running,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_running
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    ANSWER_WRITE,
    ANSWER_READ
  } state_t;

  state_t state;
  logic   write_ready;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // each ready is raised one cycle after its valid is seen, so no output follows an input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_running <= 1'b0;
      write_ready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_strobe <= '0;
    end else begin
      cfg_running <= 1'b1;

      case (state)
        IDLE: begin
          if (core_running && s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            state <= TAKE_WRITE;
          end else if (core_running && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          write_ready <= 1'b0;
          if (s_axi_awvalid && s_axi_wvalid) begin
            request_write <= 1'b1;
            request_address <= s_axi_awaddr;
            request_data <= s_axi_wdata;
            request_strobe <= s_axi_wstrb;
            request_toggle <= !request_toggle;
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end

        TAKE_READ: begin
          s_axi_arready <= 1'b0;
          if (s_axi_arvalid) begin
            request_write <= 1'b0;
            request_address <= s_axi_araddr;
            request_toggle <= !request_toggle;
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end

        WAIT_CORE: begin
          if (!core_running || response_toggle == request_toggle) begin
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= (!core_running || response_error) ? SLVERR : OKAY;
              state <= ANSWER_WRITE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= (!core_running || response_error) ? SLVERR : OKAY;
              s_axi_rdata <= response_data;
              state <= ANSWER_READ;
            end
          end
        end

        ANSWER_WRITE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        ANSWER_READ: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
