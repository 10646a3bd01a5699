module cst_apb_cdc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_tag,
  input  logic        req_write,
  input  logic [3:0]  req_index,
  input  logic [17:0] req_wdata,
  output logic        ack,
  output logic        ack_tag,
  output logic        ack_reject,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [17:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        access_push,
  input  logic        push_busy
);

  typedef enum logic [2:0] {
    REJECT,
    IDLE,
    ACCESS,
    PUSH,
    HOLD
  } state_t;

  state_t state;
  logic req_sync;
  logic withdrawn;
  logic answered;
  logic rejected;

  cst_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  assign access = (state == ACCESS);

  // request fields
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_write <= req_write;
      access_index <= req_index;
      access_wdata <= req_wdata;
    end
  end

  // the answer to a request, and the error acknowledge of a request found up
  // after a core reset
  assign answered = req_sync && (((state == ACCESS) && !access_push) || ((state == PUSH) && !push_busy && !withdrawn));
  assign rejected = req_sync && (state == REJECT);

  // acknowledge tag and mark, set as ack rises and held while it is up
  // no reset: a core reset must not change them under an acknowledge that is
  // still crossing
  always_ff @(posedge clk) begin
    if (rst_n && (answered || rejected)) begin
      ack_tag <= req_tag;
      ack_reject <= rejected;
    end
  end

  // core half of the handshake
  // a request found up after a core reset belongs to a transfer that the
  // apb side has already failed, so it gets an error acknowledge and no access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REJECT;
      ack <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
      withdrawn <= 1'b0;
    end else begin
      case (state)
        REJECT: begin
          if (rejected) begin
            ack <= 1'b1;
            ack_error <= 1'b1;
            state <= HOLD;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          ack_rdata <= access_rdata;
          ack_error <= access_error;
          withdrawn <= !req_sync;
          if (access_push) begin
            state <= PUSH;
          end else if (answered) begin
            ack <= 1'b1;
            state <= HOLD;
          end else begin
            state <= IDLE;
          end
        end

        // an apb reset can drop req while the push ripples, and a new request
        // may be up again by the time it completes, so a drop is remembered
        PUSH: begin
          if (!req_sync) begin
            withdrawn <= 1'b1;
          end
          if (!push_busy) begin
            if (answered) begin
              ack <= 1'b1;
              state <= HOLD;
            end else begin
              state <= IDLE;
            end
          end
        end

        HOLD: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= REJECT;
        end
      endcase
    end
  end

endmodule
