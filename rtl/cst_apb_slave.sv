module cst_apb_slave
  import cst_cluster_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_alive,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_index,
  output logic [17:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT_CORE
  } state_t;

  state_t state;
  logic ready;
  logic ack_sync;
  logic [3:0] index;
  logic mapped;
  logic read_only;
  logic reserved_value;
  logic local_access;
  logic local_error;

  cst_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_sync)
  );

  // address decode
  assign index = paddr[5:2];
  assign mapped = (paddr[11:6] == 6'd0) && (index <= REG_FLAGS);
  assign read_only = (index == REG_ID) || (index == REG_STATUS) || (index == REG_CFG_COUNT) || (index == REG_CFG_RB0) || (index == REG_CFG_RB1);
  assign reserved_value = (index == REG_COMMAND) && (pwdata[1:0] == COMMAND_RESERVED);
  assign local_error = !mapped || (pwrite && (read_only || reserved_value));
  assign local_access = local_error || (index == REG_ID);

  // transfer control
  // ready marks the completing access cycle, so a new access is only taken
  // from idle while it is low
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= SETTLE;
      req <= 1'b0;
      ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      ready <= 1'b0;
      case (state)
        SETTLE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (psel && !ready) begin
            if (local_access) begin
              ready <= 1'b1;
              pslverr <= local_error;
              prdata <= local_error ? '0 : ID_VALUE;
            end else if (!core_alive) begin
              ready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
            end else if (!ack_sync) begin
              req <= 1'b1;
              state <= WAIT_CORE;
            end
          end
        end

        WAIT_CORE: begin
          if (!core_alive) begin
            req <= 1'b0;
            ready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= IDLE;
          end else if (ack_sync) begin
            req <= 1'b0;
            ready <= 1'b1;
            pslverr <= ack_error;
            prdata <= ack_rdata;
            state <= IDLE;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // the reset synchronizer asserts asynchronously, so pready is low for the
  // whole apb reset
  assign pready = ready && rst_n;

  // request fields, held while req is up
  always_ff @(posedge pclk) begin
    if (state == IDLE) begin
      req_write <= pwrite;
      req_index <= index;
      req_wdata <= pwdata[17:0];
    end
  end

endmodule
