module cst_step_timer
  import cst_cluster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_write,
  input  logic        stop_write,
  input  logic        loaded,

  output logic        boundary,
  output logic        launch_now,
  output logic        launch,
  output logic        running,
  output logic        start_pending,
  output logic        stop_pending,
  output logic [15:0] step_number
);

  logic [7:0] phase;
  logic launched;
  logic running_next;
  logic start_next;
  logic stop_next;

  // phase counter
  // boundary is high in the cycle that ends at a boundary edge, and it leaves
  // reset high, so the first boundary is the first edge after the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 8'd0;
      boundary <= 1'b1;
    end else begin
      phase <= (phase == 8'(STEP_CYCLES - 1)) ? 8'd0 : phase + 8'd1;
      boundary <= (phase == 8'(STEP_CYCLES - 1));
    end
  end

  // launch decision at the boundary
  assign launch_now = boundary && (running ? !stop_pending : (start_pending && loaded));

  always_comb begin
    running_next = running;
    start_next = start_pending;
    stop_next = stop_pending;

    if (boundary) begin
      running_next = running ? !stop_pending : (start_pending && loaded);
      start_next = 1'b0;
      stop_next = 1'b0;
    end

    if (start_write && !running_next) begin
      start_next = 1'b1;
    end

    if (stop_write) begin
      if (start_next) begin
        start_next = 1'b0;
      end else if (running_next) begin
        stop_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      start_pending <= 1'b0;
      stop_pending <= 1'b0;
      launch <= 1'b0;
      launched <= 1'b0;
      step_number <= 16'd0;
    end else begin
      running <= running_next;
      start_pending <= start_next;
      stop_pending <= stop_next;
      launch <= launch_now;

      // the first launched step is number 0
      if (launch_now) begin
        launched <= 1'b1;
      end
      if (launch_now && launched) begin
        step_number <= step_number + 16'd1;
      end
    end
  end

endmodule
