// Register-port handshake in the reg_clk domain, with the request level crossing to the core.
module aim_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,            // synchronized register-port reset
  input  logic        core_ready,       // core reset released, seen in the reg_clk domain

  // PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        request_level,    // to the core through its synchronizer
  output logic        request_write,    // held while request_level is 1
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level, // from the core, not yet synchronized
  input  logic [31:0] core_rdata        // held by the core while its acknowledge is 1
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        acknowledge_sync;

  aim_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  // HANDSHAKE
  // A new request waits for the synchronized acknowledge to be low, so an
  // acknowledge left over from before a reset of this domain is never taken
  // for the new request.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && !acknowledge_sync && core_ready) begin
            request_level <= 1'b1;
            state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (acknowledge_sync && core_ready) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST HOLD
  always_ff @(posedge reg_clk) begin
    if (state == PORT_IDLE && reg_req && !acknowledge_sync && core_ready) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (state == PORT_REQUEST && acknowledge_sync && core_ready) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
