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
  output logic        req_tag,
  output logic        req_write,
  output logic [3:0]  req_index,
  output logic [17:0] req_wdata,
  input  logic        ack,
  input  logic        ack_tag,
  input  logic        ack_reject,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT_CORE,
    ABANDON
  } state_t;

  state_t state;
  logic ready;
  logic ack_sync;
  logic core_settled;
  logic answer;
  logic release_cut;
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

  // acknowledges
  // the core returns the request's tag, and marks the error acknowledge it
  // gives to a request found up when it leaves reset; only the marked one
  // releases a cut request, since an unmarked one may be from before the reset
  assign answer = ack_sync && (ack_tag == req_tag);
  assign release_cut = answer && ack_reject && core_alive && core_settled;

  // transfer control
  // ready marks the completing access cycle, so a new access is only taken
  // from idle while it is low
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= SETTLE;
      req <= 1'b0;
      req_tag <= 1'b0;
      core_settled <= 1'b0;
      ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      ready <= 1'b0;
      // the core's registers take a reset at its first clk edge after rst_n
      // falls, which can come after a pulse shorter than a clk period has
      // ended; one pclk cycle more keeps an acknowledge from before it out of
      // ack_sync, as long as a pclk period is no shorter than a clk period
      core_settled <= core_alive;
      case (state)
        SETTLE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end

        // also entered with the acknowledge of the last request still up;
        // the next request waits until it has fallen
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
              req_tag <= !req_tag;
              state <= WAIT_CORE;
            end
          end
        end

        WAIT_CORE: begin
          if (!core_alive) begin
            ready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= ABANDON;
          end else if (answer) begin
            req <= 1'b0;
            ready <= 1'b1;
            pslverr <= ack_error;
            prdata <= ack_rdata;
            state <= IDLE;
          end
        end

        // the cut transfer has ended, but its request stays up through the
        // core reset until the core answers it from reset, so that the core
        // sees it fall before a later request rises
        ABANDON: begin
          if (release_cut) begin
            req <= 1'b0;
            state <= IDLE;
          end
          if (psel && !ready) begin
            if (local_access) begin
              ready <= 1'b1;
              pslverr <= local_error;
              prdata <= local_error ? '0 : ID_VALUE;
            end else if (!core_alive) begin
              ready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
            end
          end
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
