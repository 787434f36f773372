module dfe_top
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [IN_BITS-1:0] in_data,
  output logic out_valid,
  output logic [OUT_BITS-1:0] out_data,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // reset tree
  logic port_rst_n;
  logic feeder_rst_n;
  logic [TILES-1:0] tile_rst_n;
  logic collector_rst_n;
  logic reg_rst_n;

  dfe_reset_tree u_reset_tree (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .feeder_rst_n(feeder_rst_n),
    .tile_rst_n(tile_rst_n),
    .collector_rst_n(collector_rst_n),
    .reg_rst_n(reg_rst_n)
  );

  // input banks and frame start
  logic [TILES-1:0] tile_start;
  logic [TILES-1:0][TILE_SAMPLE_BITS-1:0] tile_sample;
  logic frame_start;

  dfe_feeder u_feeder (
    .clk(clk),
    .rst_n(feeder_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .tile_start(tile_start),
    .tile_sample(tile_sample),
    .frame_start(frame_start)
  );

  // engine tiles
  logic [SET_BITS-1:0] tile_set;
  logic tile_lms_enable;
  logic [TILES-1:0] tile_lms_clear;
  logic [4:0] tile_lms_select;
  logic [TILES-1:0][LMS_BITS-1:0] tile_lms_count;
  logic [TILES-1:0][TILE_DECISION_BITS-1:0] tile_decision;

  dfe_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .in_start(tile_start[0]),
    .in_sample(tile_sample[0]),
    .in_set(tile_set),
    .in_lms_enable(tile_lms_enable),
    .in_lms_clear(tile_lms_clear[0]),
    .in_lms_select(tile_lms_select),
    .out_lms_count(tile_lms_count[0]),
    .out_decision(tile_decision[0])
  );

  dfe_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .in_start(tile_start[1]),
    .in_sample(tile_sample[1]),
    .in_set(tile_set),
    .in_lms_enable(tile_lms_enable),
    .in_lms_clear(tile_lms_clear[1]),
    .in_lms_select(tile_lms_select),
    .out_lms_count(tile_lms_count[1]),
    .out_decision(tile_decision[1])
  );

  dfe_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .in_start(tile_start[2]),
    .in_sample(tile_sample[2]),
    .in_set(tile_set),
    .in_lms_enable(tile_lms_enable),
    .in_lms_clear(tile_lms_clear[2]),
    .in_lms_select(tile_lms_select),
    .out_lms_count(tile_lms_count[2]),
    .out_decision(tile_decision[2])
  );

  dfe_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .in_start(tile_start[3]),
    .in_sample(tile_sample[3]),
    .in_set(tile_set),
    .in_lms_enable(tile_lms_enable),
    .in_lms_clear(tile_lms_clear[3]),
    .in_lms_select(tile_lms_select),
    .out_lms_count(tile_lms_count[3]),
    .out_decision(tile_decision[3])
  );

  dfe_tile u_tile_4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .in_start(tile_start[4]),
    .in_sample(tile_sample[4]),
    .in_set(tile_set),
    .in_lms_enable(tile_lms_enable),
    .in_lms_clear(tile_lms_clear[4]),
    .in_lms_select(tile_lms_select),
    .out_lms_count(tile_lms_count[4]),
    .out_decision(tile_decision[4])
  );

  dfe_tile u_tile_5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .in_start(tile_start[5]),
    .in_sample(tile_sample[5]),
    .in_set(tile_set),
    .in_lms_enable(tile_lms_enable),
    .in_lms_clear(tile_lms_clear[5]),
    .in_lms_select(tile_lms_select),
    .out_lms_count(tile_lms_count[5]),
    .out_decision(tile_decision[5])
  );

  dfe_tile u_tile_6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .in_start(tile_start[6]),
    .in_sample(tile_sample[6]),
    .in_set(tile_set),
    .in_lms_enable(tile_lms_enable),
    .in_lms_clear(tile_lms_clear[6]),
    .in_lms_select(tile_lms_select),
    .out_lms_count(tile_lms_count[6]),
    .out_decision(tile_decision[6])
  );

  dfe_tile u_tile_7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .in_start(tile_start[7]),
    .in_sample(tile_sample[7]),
    .in_set(tile_set),
    .in_lms_enable(tile_lms_enable),
    .in_lms_clear(tile_lms_clear[7]),
    .in_lms_select(tile_lms_select),
    .out_lms_count(tile_lms_count[7]),
    .out_decision(tile_decision[7])
  );

  // output banks
  dfe_collector u_collector (
    .clk(clk),
    .rst_n(collector_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .tile_decision(tile_decision),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // register port
  dfe_reg_block u_reg_block (
    .clk(clk),
    .rst_n(reg_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .frame_start(frame_start),
    .tile_set(tile_set),
    .tile_lms_enable(tile_lms_enable),
    .tile_lms_clear(tile_lms_clear),
    .tile_lms_select(tile_lms_select),
    .tile_lms_count(tile_lms_count)
  );

endmodule
