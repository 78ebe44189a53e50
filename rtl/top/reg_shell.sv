module reg_shell (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        shell_request,
  output logic        shell_write,
  output logic [3:0]  shell_address,
  output logic [31:0] shell_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    DRAIN,
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_in;
  logic   acknowledge_synced;

  sync_2ff u_acknowledge_sync (
    .clk (reg_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_synced)
  );

  // input registers, frozen from capture to acknowledge
  always_ff @(posedge reg_clk) begin
    request_in <= reg_req;
    if (state == IDLE) begin
      shell_write <= reg_write;
      shell_address <= reg_addr;
      shell_wdata <= reg_wdata;
    end
  end

  // handshake
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state <= DRAIN;
      shell_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        DRAIN: begin
          if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_in) begin
            state <= REQUEST;
            shell_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            state <= ACKNOWLEDGE;
            shell_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
          end
        end
        default: begin
          if (!request_in && !acknowledge_synced) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
