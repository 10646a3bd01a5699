module cst_cluster
  import cst_cluster_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  input  logic [63:0] gate_state,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [3:0]  src_tile,
  input  logic [71:0] src_data,
  output logic        dac_valid,
  output logic [31:0] dac_data,
  output logic [9:0]  scan_out
);

  logic core_rst_n;
  logic [1:0] tile_rst_n;
  logic apb_rst_n;
  logic core_alive;
  logic port_enable;
  logic dac_enable;

  logic req;
  logic req_tag;
  logic req_write;
  logic [3:0] req_index;
  logic [17:0] req_wdata;
  logic ack;
  logic ack_tag;
  logic ack_reject;
  logic [31:0] ack_rdata;
  logic ack_error;

  logic access;
  logic access_write;
  logic [3:0] access_index;
  logic [17:0] access_wdata;
  logic [31:0] access_rdata;
  logic access_error;
  logic access_push;

  logic boundary;
  logic launch_now;
  logic launch;
  logic running;
  logic start_pending;
  logic stop_pending;
  logic [15:0] step_number;
  logic start_write;
  logic stop_write;
  logic [1:0] command;

  logic [1:0] begin_rows;
  logic [1:0] push_rows;
  logic [1:0][15:0] count;
  logic [1:0] loaded;
  logic [1:0][17:0] readback;
  logic push_busy;
  logic [1:0] chain_valid;
  logic [17:0] chain_data;

  logic [1:0] beat_valid;
  logic [1:0][95:0] beat_data;

  logic header_valid;
  logic [7:0] header_flags;

  // tile links, index c is the west side of column c and index 8 the east end of a row
  logic step_valid [ROWS][COLUMNS+1];
  logic [95:0] step_data [ROWS][COLUMNS+1];
  logic result_valid [ROWS][COLUMNS+1];
  logic [63:0] result_data [ROWS][COLUMNS+1];
  logic cfg_valid [ROWS][COLUMNS+1];
  logic [CFG_WIDTH-1:0] cfg_data [ROWS][COLUMNS+1];
  logic east_valid [ROWS][COLUMNS+1];
  logic [LINE_WIDTH-1:0] east_data [ROWS][COLUMNS+1];
  logic west_valid [ROWS][COLUMNS+1];
  logic [LINE_WIDTH-1:0] west_data [ROWS][COLUMNS+1];
  logic [3:0] scan [ROWS][COLUMNS+1];

  // resets
  cst_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(core_rst_n)
  );

  cst_reset_sync u_apb_reset (
    .clk(pclk),
    .arst_n(presetn),
    .rst_n(apb_rst_n)
  );

  // src_ready and dac_valid fall with rst_n at once, through synchronizers of
  // their own that release with the core reset; dac_valid has its own beside
  // the packer, so that no reset net crosses the cluster within an output budget
  cst_reset_sync u_port_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(port_enable)
  );

  cst_reset_sync u_dac_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(dac_enable)
  );

  assign src_ready = port_enable;

  // the apb side sees the core in reset from the moment rst_n falls
  cst_reset_sync u_core_alive (
    .clk(pclk),
    .arst_n(rst_n),
    .rst_n(core_alive)
  );

  // registers and crossing
  cst_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .core_alive(core_alive),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .req(req),
    .req_tag(req_tag),
    .req_write(req_write),
    .req_index(req_index),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_tag(ack_tag),
    .ack_reject(ack_reject),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error)
  );

  cst_apb_cdc u_apb_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .req(req),
    .req_tag(req_tag),
    .req_write(req_write),
    .req_index(req_index),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_tag(ack_tag),
    .ack_reject(ack_reject),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .access(access),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .access_push(access_push),
    .push_busy(push_busy)
  );

  cst_core_regs u_core_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access(access),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .access_push(access_push),
    .running(running),
    .start_pending(start_pending),
    .stop_pending(stop_pending),
    .step_number(step_number),
    .launch_now(launch_now),
    .start_write(start_write),
    .stop_write(stop_write),
    .command(command),
    .loaded(loaded),
    .count(count),
    .readback(readback),
    .begin_rows(begin_rows),
    .push_rows(push_rows),
    .header_valid(header_valid),
    .header_flags(header_flags)
  );

  // configuration
  cst_cfg_ctrl u_cfg_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .begin_rows(begin_rows),
    .push_rows(push_rows),
    .push_word(access_wdata),
    .count(count),
    .loaded(loaded),
    .readback(readback),
    .push_busy(push_busy),
    .chain_valid(chain_valid),
    .chain_data(chain_data),
    .return_valid({cfg_valid[1][COLUMNS], cfg_valid[0][COLUMNS]}),
    .return_data({cfg_data[1][COLUMNS], cfg_data[0][COLUMNS]})
  );

  // step timer and launch
  cst_step_timer u_step_timer (
    .clk(clk),
    .rst_n(core_rst_n),
    .start_write(start_write),
    .stop_write(stop_write),
    .loaded(&loaded),
    .boundary(boundary),
    .launch_now(launch_now),
    .launch(launch),
    .running(running),
    .start_pending(start_pending),
    .stop_pending(stop_pending),
    .step_number(step_number)
  );

  cst_frame_launch u_frame_launch (
    .clk(clk),
    .rst_n(core_rst_n),
    .boundary(boundary),
    .launch(launch),
    .command(command),
    .step_number(step_number),
    .gate_state(gate_state),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_tile(src_tile),
    .src_data(src_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  // results
  cst_result_packer u_result_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_enable(dac_enable),
    .result_valid({result_valid[1][COLUMNS], result_valid[0][COLUMNS]}),
    .result_data({result_data[1][COLUMNS], result_data[0][COLUMNS]}),
    .step_number(step_number),
    .header_valid(header_valid),
    .header_flags(header_flags),
    .dac_valid(dac_valid),
    .dac_data(dac_data)
  );

  // row west ends
  for (genvar r = 0; r < ROWS; r++) begin : g_row_west
    assign step_valid[r][0] = beat_valid[r];
    assign step_data[r][0] = beat_data[r];
    assign result_valid[r][0] = 1'b0;
    assign result_data[r][0] = 64'd0;
    assign cfg_valid[r][0] = chain_valid[r];
    assign cfg_data[r][0] = chain_data;
    assign scan[r][0] = scan_in[4*r+3:4*r];
    assign scan_out[4*r+3:4*r] = scan[r][COLUMNS];
  end

  // the cluster's own chains are stitched in layout
  assign scan_out[9:8] = 2'b00;

  // line ring, row ends joined through one register each
  cst_line_join u_line_join_west_up (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(west_valid[0][0]),
    .in_data(west_data[0][0]),
    .out_valid(east_valid[1][0]),
    .out_data(east_data[1][0])
  );

  cst_line_join u_line_join_west_down (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(west_valid[1][0]),
    .in_data(west_data[1][0]),
    .out_valid(east_valid[0][0]),
    .out_data(east_data[0][0])
  );

  cst_line_join u_line_join_east_up (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(east_valid[0][COLUMNS]),
    .in_data(east_data[0][COLUMNS]),
    .out_valid(west_valid[1][COLUMNS]),
    .out_data(west_data[1][COLUMNS])
  );

  cst_line_join u_line_join_east_down (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(east_valid[1][COLUMNS]),
    .in_data(east_data[1][COLUMNS]),
    .out_valid(west_valid[0][COLUMNS]),
    .out_data(west_data[0][COLUMNS])
  );

  // tiles
  // tile resets
  // one register for the west half of the rows and one for the east half keeps
  // the core reset's way to the far tiles within a cycle; the tiles leave reset
  // one cycle after the core logic, long before a step can be launched
  always_ff @(posedge clk) begin
    tile_rst_n <= {2{core_rst_n}};
  end

  cst_tile u_tile_r0_c0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[0][0]),
    .w_step_data(step_data[0][0]),
    .e_step_valid(step_valid[0][1]),
    .e_step_data(step_data[0][1]),
    .w_res_valid(result_valid[0][0]),
    .w_res_data(result_data[0][0]),
    .e_res_valid(result_valid[0][1]),
    .e_res_data(result_data[0][1]),
    .w_cfg_valid(cfg_valid[0][0]),
    .w_cfg_data(cfg_data[0][0]),
    .e_cfg_valid(cfg_valid[0][1]),
    .e_cfg_data(cfg_data[0][1]),
    .w_line_in_valid(east_valid[0][0]),
    .w_line_in_data(east_data[0][0]),
    .e_line_out_valid(east_valid[0][1]),
    .e_line_out_data(east_data[0][1]),
    .w_line_out_valid(west_valid[0][0]),
    .w_line_out_data(west_data[0][0]),
    .e_line_in_valid(west_valid[0][1]),
    .e_line_in_data(west_data[0][1]),
    .w_scan_in(scan[0][0]),
    .e_scan_out(scan[0][1])
  );

  cst_tile u_tile_r0_c1 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[0][1]),
    .w_step_data(step_data[0][1]),
    .e_step_valid(step_valid[0][2]),
    .e_step_data(step_data[0][2]),
    .w_res_valid(result_valid[0][1]),
    .w_res_data(result_data[0][1]),
    .e_res_valid(result_valid[0][2]),
    .e_res_data(result_data[0][2]),
    .w_cfg_valid(cfg_valid[0][1]),
    .w_cfg_data(cfg_data[0][1]),
    .e_cfg_valid(cfg_valid[0][2]),
    .e_cfg_data(cfg_data[0][2]),
    .w_line_in_valid(east_valid[0][1]),
    .w_line_in_data(east_data[0][1]),
    .e_line_out_valid(east_valid[0][2]),
    .e_line_out_data(east_data[0][2]),
    .w_line_out_valid(west_valid[0][1]),
    .w_line_out_data(west_data[0][1]),
    .e_line_in_valid(west_valid[0][2]),
    .e_line_in_data(west_data[0][2]),
    .w_scan_in(scan[0][1]),
    .e_scan_out(scan[0][2])
  );

  cst_tile u_tile_r0_c2 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[0][2]),
    .w_step_data(step_data[0][2]),
    .e_step_valid(step_valid[0][3]),
    .e_step_data(step_data[0][3]),
    .w_res_valid(result_valid[0][2]),
    .w_res_data(result_data[0][2]),
    .e_res_valid(result_valid[0][3]),
    .e_res_data(result_data[0][3]),
    .w_cfg_valid(cfg_valid[0][2]),
    .w_cfg_data(cfg_data[0][2]),
    .e_cfg_valid(cfg_valid[0][3]),
    .e_cfg_data(cfg_data[0][3]),
    .w_line_in_valid(east_valid[0][2]),
    .w_line_in_data(east_data[0][2]),
    .e_line_out_valid(east_valid[0][3]),
    .e_line_out_data(east_data[0][3]),
    .w_line_out_valid(west_valid[0][2]),
    .w_line_out_data(west_data[0][2]),
    .e_line_in_valid(west_valid[0][3]),
    .e_line_in_data(west_data[0][3]),
    .w_scan_in(scan[0][2]),
    .e_scan_out(scan[0][3])
  );

  cst_tile u_tile_r0_c3 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[0][3]),
    .w_step_data(step_data[0][3]),
    .e_step_valid(step_valid[0][4]),
    .e_step_data(step_data[0][4]),
    .w_res_valid(result_valid[0][3]),
    .w_res_data(result_data[0][3]),
    .e_res_valid(result_valid[0][4]),
    .e_res_data(result_data[0][4]),
    .w_cfg_valid(cfg_valid[0][3]),
    .w_cfg_data(cfg_data[0][3]),
    .e_cfg_valid(cfg_valid[0][4]),
    .e_cfg_data(cfg_data[0][4]),
    .w_line_in_valid(east_valid[0][3]),
    .w_line_in_data(east_data[0][3]),
    .e_line_out_valid(east_valid[0][4]),
    .e_line_out_data(east_data[0][4]),
    .w_line_out_valid(west_valid[0][3]),
    .w_line_out_data(west_data[0][3]),
    .e_line_in_valid(west_valid[0][4]),
    .e_line_in_data(west_data[0][4]),
    .w_scan_in(scan[0][3]),
    .e_scan_out(scan[0][4])
  );

  cst_tile u_tile_r0_c4 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[0][4]),
    .w_step_data(step_data[0][4]),
    .e_step_valid(step_valid[0][5]),
    .e_step_data(step_data[0][5]),
    .w_res_valid(result_valid[0][4]),
    .w_res_data(result_data[0][4]),
    .e_res_valid(result_valid[0][5]),
    .e_res_data(result_data[0][5]),
    .w_cfg_valid(cfg_valid[0][4]),
    .w_cfg_data(cfg_data[0][4]),
    .e_cfg_valid(cfg_valid[0][5]),
    .e_cfg_data(cfg_data[0][5]),
    .w_line_in_valid(east_valid[0][4]),
    .w_line_in_data(east_data[0][4]),
    .e_line_out_valid(east_valid[0][5]),
    .e_line_out_data(east_data[0][5]),
    .w_line_out_valid(west_valid[0][4]),
    .w_line_out_data(west_data[0][4]),
    .e_line_in_valid(west_valid[0][5]),
    .e_line_in_data(west_data[0][5]),
    .w_scan_in(scan[0][4]),
    .e_scan_out(scan[0][5])
  );

  cst_tile u_tile_r0_c5 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[0][5]),
    .w_step_data(step_data[0][5]),
    .e_step_valid(step_valid[0][6]),
    .e_step_data(step_data[0][6]),
    .w_res_valid(result_valid[0][5]),
    .w_res_data(result_data[0][5]),
    .e_res_valid(result_valid[0][6]),
    .e_res_data(result_data[0][6]),
    .w_cfg_valid(cfg_valid[0][5]),
    .w_cfg_data(cfg_data[0][5]),
    .e_cfg_valid(cfg_valid[0][6]),
    .e_cfg_data(cfg_data[0][6]),
    .w_line_in_valid(east_valid[0][5]),
    .w_line_in_data(east_data[0][5]),
    .e_line_out_valid(east_valid[0][6]),
    .e_line_out_data(east_data[0][6]),
    .w_line_out_valid(west_valid[0][5]),
    .w_line_out_data(west_data[0][5]),
    .e_line_in_valid(west_valid[0][6]),
    .e_line_in_data(west_data[0][6]),
    .w_scan_in(scan[0][5]),
    .e_scan_out(scan[0][6])
  );

  cst_tile u_tile_r0_c6 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[0][6]),
    .w_step_data(step_data[0][6]),
    .e_step_valid(step_valid[0][7]),
    .e_step_data(step_data[0][7]),
    .w_res_valid(result_valid[0][6]),
    .w_res_data(result_data[0][6]),
    .e_res_valid(result_valid[0][7]),
    .e_res_data(result_data[0][7]),
    .w_cfg_valid(cfg_valid[0][6]),
    .w_cfg_data(cfg_data[0][6]),
    .e_cfg_valid(cfg_valid[0][7]),
    .e_cfg_data(cfg_data[0][7]),
    .w_line_in_valid(east_valid[0][6]),
    .w_line_in_data(east_data[0][6]),
    .e_line_out_valid(east_valid[0][7]),
    .e_line_out_data(east_data[0][7]),
    .w_line_out_valid(west_valid[0][6]),
    .w_line_out_data(west_data[0][6]),
    .e_line_in_valid(west_valid[0][7]),
    .e_line_in_data(west_data[0][7]),
    .w_scan_in(scan[0][6]),
    .e_scan_out(scan[0][7])
  );

  cst_tile u_tile_r0_c7 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[0][7]),
    .w_step_data(step_data[0][7]),
    .e_step_valid(step_valid[0][8]),
    .e_step_data(step_data[0][8]),
    .w_res_valid(result_valid[0][7]),
    .w_res_data(result_data[0][7]),
    .e_res_valid(result_valid[0][8]),
    .e_res_data(result_data[0][8]),
    .w_cfg_valid(cfg_valid[0][7]),
    .w_cfg_data(cfg_data[0][7]),
    .e_cfg_valid(cfg_valid[0][8]),
    .e_cfg_data(cfg_data[0][8]),
    .w_line_in_valid(east_valid[0][7]),
    .w_line_in_data(east_data[0][7]),
    .e_line_out_valid(east_valid[0][8]),
    .e_line_out_data(east_data[0][8]),
    .w_line_out_valid(west_valid[0][7]),
    .w_line_out_data(west_data[0][7]),
    .e_line_in_valid(west_valid[0][8]),
    .e_line_in_data(west_data[0][8]),
    .w_scan_in(scan[0][7]),
    .e_scan_out(scan[0][8])
  );

  cst_tile u_tile_r1_c0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[1][0]),
    .w_step_data(step_data[1][0]),
    .e_step_valid(step_valid[1][1]),
    .e_step_data(step_data[1][1]),
    .w_res_valid(result_valid[1][0]),
    .w_res_data(result_data[1][0]),
    .e_res_valid(result_valid[1][1]),
    .e_res_data(result_data[1][1]),
    .w_cfg_valid(cfg_valid[1][0]),
    .w_cfg_data(cfg_data[1][0]),
    .e_cfg_valid(cfg_valid[1][1]),
    .e_cfg_data(cfg_data[1][1]),
    .w_line_in_valid(east_valid[1][0]),
    .w_line_in_data(east_data[1][0]),
    .e_line_out_valid(east_valid[1][1]),
    .e_line_out_data(east_data[1][1]),
    .w_line_out_valid(west_valid[1][0]),
    .w_line_out_data(west_data[1][0]),
    .e_line_in_valid(west_valid[1][1]),
    .e_line_in_data(west_data[1][1]),
    .w_scan_in(scan[1][0]),
    .e_scan_out(scan[1][1])
  );

  cst_tile u_tile_r1_c1 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[1][1]),
    .w_step_data(step_data[1][1]),
    .e_step_valid(step_valid[1][2]),
    .e_step_data(step_data[1][2]),
    .w_res_valid(result_valid[1][1]),
    .w_res_data(result_data[1][1]),
    .e_res_valid(result_valid[1][2]),
    .e_res_data(result_data[1][2]),
    .w_cfg_valid(cfg_valid[1][1]),
    .w_cfg_data(cfg_data[1][1]),
    .e_cfg_valid(cfg_valid[1][2]),
    .e_cfg_data(cfg_data[1][2]),
    .w_line_in_valid(east_valid[1][1]),
    .w_line_in_data(east_data[1][1]),
    .e_line_out_valid(east_valid[1][2]),
    .e_line_out_data(east_data[1][2]),
    .w_line_out_valid(west_valid[1][1]),
    .w_line_out_data(west_data[1][1]),
    .e_line_in_valid(west_valid[1][2]),
    .e_line_in_data(west_data[1][2]),
    .w_scan_in(scan[1][1]),
    .e_scan_out(scan[1][2])
  );

  cst_tile u_tile_r1_c2 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[1][2]),
    .w_step_data(step_data[1][2]),
    .e_step_valid(step_valid[1][3]),
    .e_step_data(step_data[1][3]),
    .w_res_valid(result_valid[1][2]),
    .w_res_data(result_data[1][2]),
    .e_res_valid(result_valid[1][3]),
    .e_res_data(result_data[1][3]),
    .w_cfg_valid(cfg_valid[1][2]),
    .w_cfg_data(cfg_data[1][2]),
    .e_cfg_valid(cfg_valid[1][3]),
    .e_cfg_data(cfg_data[1][3]),
    .w_line_in_valid(east_valid[1][2]),
    .w_line_in_data(east_data[1][2]),
    .e_line_out_valid(east_valid[1][3]),
    .e_line_out_data(east_data[1][3]),
    .w_line_out_valid(west_valid[1][2]),
    .w_line_out_data(west_data[1][2]),
    .e_line_in_valid(west_valid[1][3]),
    .e_line_in_data(west_data[1][3]),
    .w_scan_in(scan[1][2]),
    .e_scan_out(scan[1][3])
  );

  cst_tile u_tile_r1_c3 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[1][3]),
    .w_step_data(step_data[1][3]),
    .e_step_valid(step_valid[1][4]),
    .e_step_data(step_data[1][4]),
    .w_res_valid(result_valid[1][3]),
    .w_res_data(result_data[1][3]),
    .e_res_valid(result_valid[1][4]),
    .e_res_data(result_data[1][4]),
    .w_cfg_valid(cfg_valid[1][3]),
    .w_cfg_data(cfg_data[1][3]),
    .e_cfg_valid(cfg_valid[1][4]),
    .e_cfg_data(cfg_data[1][4]),
    .w_line_in_valid(east_valid[1][3]),
    .w_line_in_data(east_data[1][3]),
    .e_line_out_valid(east_valid[1][4]),
    .e_line_out_data(east_data[1][4]),
    .w_line_out_valid(west_valid[1][3]),
    .w_line_out_data(west_data[1][3]),
    .e_line_in_valid(west_valid[1][4]),
    .e_line_in_data(west_data[1][4]),
    .w_scan_in(scan[1][3]),
    .e_scan_out(scan[1][4])
  );

  cst_tile u_tile_r1_c4 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[1][4]),
    .w_step_data(step_data[1][4]),
    .e_step_valid(step_valid[1][5]),
    .e_step_data(step_data[1][5]),
    .w_res_valid(result_valid[1][4]),
    .w_res_data(result_data[1][4]),
    .e_res_valid(result_valid[1][5]),
    .e_res_data(result_data[1][5]),
    .w_cfg_valid(cfg_valid[1][4]),
    .w_cfg_data(cfg_data[1][4]),
    .e_cfg_valid(cfg_valid[1][5]),
    .e_cfg_data(cfg_data[1][5]),
    .w_line_in_valid(east_valid[1][4]),
    .w_line_in_data(east_data[1][4]),
    .e_line_out_valid(east_valid[1][5]),
    .e_line_out_data(east_data[1][5]),
    .w_line_out_valid(west_valid[1][4]),
    .w_line_out_data(west_data[1][4]),
    .e_line_in_valid(west_valid[1][5]),
    .e_line_in_data(west_data[1][5]),
    .w_scan_in(scan[1][4]),
    .e_scan_out(scan[1][5])
  );

  cst_tile u_tile_r1_c5 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[1][5]),
    .w_step_data(step_data[1][5]),
    .e_step_valid(step_valid[1][6]),
    .e_step_data(step_data[1][6]),
    .w_res_valid(result_valid[1][5]),
    .w_res_data(result_data[1][5]),
    .e_res_valid(result_valid[1][6]),
    .e_res_data(result_data[1][6]),
    .w_cfg_valid(cfg_valid[1][5]),
    .w_cfg_data(cfg_data[1][5]),
    .e_cfg_valid(cfg_valid[1][6]),
    .e_cfg_data(cfg_data[1][6]),
    .w_line_in_valid(east_valid[1][5]),
    .w_line_in_data(east_data[1][5]),
    .e_line_out_valid(east_valid[1][6]),
    .e_line_out_data(east_data[1][6]),
    .w_line_out_valid(west_valid[1][5]),
    .w_line_out_data(west_data[1][5]),
    .e_line_in_valid(west_valid[1][6]),
    .e_line_in_data(west_data[1][6]),
    .w_scan_in(scan[1][5]),
    .e_scan_out(scan[1][6])
  );

  cst_tile u_tile_r1_c6 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[1][6]),
    .w_step_data(step_data[1][6]),
    .e_step_valid(step_valid[1][7]),
    .e_step_data(step_data[1][7]),
    .w_res_valid(result_valid[1][6]),
    .w_res_data(result_data[1][6]),
    .e_res_valid(result_valid[1][7]),
    .e_res_data(result_data[1][7]),
    .w_cfg_valid(cfg_valid[1][6]),
    .w_cfg_data(cfg_data[1][6]),
    .e_cfg_valid(cfg_valid[1][7]),
    .e_cfg_data(cfg_data[1][7]),
    .w_line_in_valid(east_valid[1][6]),
    .w_line_in_data(east_data[1][6]),
    .e_line_out_valid(east_valid[1][7]),
    .e_line_out_data(east_data[1][7]),
    .w_line_out_valid(west_valid[1][6]),
    .w_line_out_data(west_data[1][6]),
    .e_line_in_valid(west_valid[1][7]),
    .e_line_in_data(west_data[1][7]),
    .w_scan_in(scan[1][6]),
    .e_scan_out(scan[1][7])
  );

  cst_tile u_tile_r1_c7 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .w_step_valid(step_valid[1][7]),
    .w_step_data(step_data[1][7]),
    .e_step_valid(step_valid[1][8]),
    .e_step_data(step_data[1][8]),
    .w_res_valid(result_valid[1][7]),
    .w_res_data(result_data[1][7]),
    .e_res_valid(result_valid[1][8]),
    .e_res_data(result_data[1][8]),
    .w_cfg_valid(cfg_valid[1][7]),
    .w_cfg_data(cfg_data[1][7]),
    .e_cfg_valid(cfg_valid[1][8]),
    .e_cfg_data(cfg_data[1][8]),
    .w_line_in_valid(east_valid[1][7]),
    .w_line_in_data(east_data[1][7]),
    .e_line_out_valid(east_valid[1][8]),
    .e_line_out_data(east_data[1][8]),
    .w_line_out_valid(west_valid[1][7]),
    .w_line_out_data(west_data[1][7]),
    .e_line_in_valid(west_valid[1][8]),
    .e_line_in_data(west_data[1][8]),
    .w_scan_in(scan[1][7]),
    .e_scan_out(scan[1][8])
  );

endmodule
