// Core-domain register bank and counters behind the register-port crossing.
module aim_reg_bank (
  input  logic        core_clk,
  input  logic        rst_n,

  // CROSSING
  input  logic        request_level,     // from the reg_clk domain, not yet synchronized
  input  logic        request_write,     // held in the reg_clk domain while the request is up
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_level,
  output logic [31:0] core_rdata,

  // COMMAND CONTROL
  output logic        command_write,     // one-cycle pulse
  output logic [1:0]  command_op,
  input  logic [1:0]  pending_op,
  input  logic [8:0]  status,
  output logic [63:0] seed0_shadow,
  output logic [63:0] seed1_shadow,
  output logic [15:0] epoch_init_shadow,
  input  logic [7:0]  build_keys,

  // COUNTER EVENTS
  input  logic [4:0]  rows_accepted,
  input  logic [3:0]  elements_accepted,
  input  logic [3:0]  survivors_sent,
  input  logic [3:0]  wraps_started
);

  import aim_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4149_4D01;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CAPTURED,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          request_sync;
  logic          access_write;
  logic [5:0]    access_word;
  logic [31:0]   access_wdata;
  logic [31:0]   read_value;
  logic [31:0]   rows_count;
  logic [31:0]   elements_count;
  logic [31:0]   survivors_count;
  logic [31:0]   wraps_count;
  logic          clear_rows;
  logic          clear_elements;
  logic          clear_survivors;
  logic          clear_wraps;
  logic          write_strobe;
  logic [3:0]    survivors_seen;           // from the compactor, registered before the adder

  aim_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // ACCESS SEQUENCE
  // The request fields are taken one cycle after the synchronized request
  // rises, when they have been stable for two core cycles, and the access is
  // made from the core's own copy.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request_sync) begin
            state <= ACCESS_CAPTURED;
          end
        end
        ACCESS_CAPTURED: begin
          acknowledge_level <= 1'b1;
          state <= ACCESS_DONE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge_level <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ACCESS_IDLE && request_sync) begin
      access_write <= request_write;
      access_word <= request_addr[7:2];
      access_wdata <= request_wdata;
    end
  end

  assign write_strobe = (state == ACCESS_CAPTURED) & access_write;

  // READ MUX
  always_comb begin
    case (access_word)
      6'h00: read_value = BLOCK_ID;
      6'h01: read_value = {30'd0, pending_op};
      6'h02: read_value = {23'd0, status};
      6'h04: read_value = seed0_shadow[31:0];
      6'h05: read_value = seed0_shadow[63:32];
      6'h06: read_value = seed1_shadow[31:0];
      6'h07: read_value = seed1_shadow[63:32];
      6'h08: read_value = {16'd0, epoch_init_shadow};
      6'h09: read_value = {24'd0, build_keys};
      6'h0C: read_value = rows_count;
      6'h0D: read_value = elements_count;
      6'h0E: read_value = survivors_count;
      6'h0F: read_value = wraps_count;
      default: read_value = 32'd0;
    endcase
  end

  // The read data is not reset, so an acknowledge that is still crossing
  // when a core reset arrives carries the value that was read.
  always_ff @(posedge core_clk) begin
    if (state == ACCESS_CAPTURED && !access_write) begin
      core_rdata <= read_value;
    end
  end

  // COMMAND
  assign command_write = write_strobe & (access_word == 6'h01);
  assign command_op = access_wdata[1:0];

  // SHADOW REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seed0_shadow <= SEED0_RESET;
      seed1_shadow <= SEED1_RESET;
      epoch_init_shadow <= '0;
    end else if (write_strobe) begin
      case (access_word)
        6'h04: seed0_shadow[31:0] <= access_wdata;
        6'h05: seed0_shadow[63:32] <= access_wdata;
        6'h06: seed1_shadow[31:0] <= access_wdata;
        6'h07: seed1_shadow[63:32] <= access_wdata;
        6'h08: epoch_init_shadow <= access_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    survivors_seen <= survivors_sent;
  end

  assign clear_rows = write_strobe & (access_word == 6'h0C);
  assign clear_elements = write_strobe & (access_word == 6'h0D);
  assign clear_survivors = write_strobe & (access_word == 6'h0E);
  assign clear_wraps = write_strobe & (access_word == 6'h0F);

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear_rows) begin
      rows_count <= '0;
    end else begin
      rows_count <= rows_count + 32'(rows_accepted);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear_elements) begin
      elements_count <= '0;
    end else begin
      elements_count <= elements_count + 32'(elements_accepted);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear_survivors) begin
      survivors_count <= '0;
    end else begin
      survivors_count <= survivors_count + 32'(survivors_seen);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear_wraps) begin
      wraps_count <= '0;
    end else begin
      wraps_count <= wraps_count + 32'(wraps_started);
    end
  end

endmodule
