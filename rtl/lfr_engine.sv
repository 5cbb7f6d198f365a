// Light-field refocus engine

module lfr_engine
  import lfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // View stream
  input  logic [63:0] view_data,
  input  logic        view_valid,
  input  logic        view_first,
  output logic        view_ready,

  // Output link
  output logic [23:0] out_data,
  output logic        out_valid,
  input  logic        out_credit,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // The loader gates view_ready with the core reset, so that a beat can move in the first cycle out of reset
  /* verilator lint_off SYNCASYNCNET */
  logic                                        core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                                        ring_reset_n;

  logic [2:0]                                  staged_step;
  logic [3:0]                                  staged_scale;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                                  staged_reserved;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]                                  half_full_next;
  logic                                        sweep_done;
  logic                                        sweep_half;
  logic [TILE_BANKS-1:0]                       bank_write_enable;
  logic [TILE_ADDRESS_WIDTH-1:0]               tile_write_address;
  logic [63:0]                                 tile_write_data;

  logic [TILE_BANKS-1:0]                       bank_read_enable;
  bank_address_t                               bank_read_address;
  logic [TILE_BANKS-1:0][WORD_WIDTH-1:0]       bank_read_data;
  logic                                        issue;
  view_tag_t                                   issue_tag;
  logic [3:0]                                  issue_scale;

  logic [TAPS-1:0][7:0]                        top_taps;
  logic [TAPS-1:0][7:0]                        bottom_taps;
  logic [3:0]                                  fraction_x;
  logic                                        horizontal_valid;
  logic [3:0]                                  fraction_y;
  logic                                        vertical_valid;
  logic                                        square_valid;
  logic                                        square_first;
  logic                                        accumulate_valid;
  logic [2:0]                                  cost_valid;
  logic [3:0]                                  group_scale;
  logic [3:0]                                  group_plane;
  logic [4:0]                                  group_index;

  logic [LANES-1:0][COST_WIDTH-1:0]            lane_cost;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0]          lane_sample;

  logic                                        depth_read_enable;
  logic [DEPTH_ADDRESS_WIDTH-1:0]              depth_read_address;
  logic [DEPTH_BANKS-1:0][WORD_WIDTH-1:0]      depth_read_data;
  logic                                        depth_write_enable;
  logic [DEPTH_ADDRESS_WIDTH-1:0]              depth_write_address;
  logic [DEPTH_BANKS-1:0][WORD_WIDTH-1:0]      depth_write_data;

  logic                                        beat_valid;
  logic [BEAT_WIDTH-1:0]                       beat_data;

  // Resets

  // The core reset also asserts at an edge of clk, so that view_ready and the
  // loader change together and only where the decoder samples them
  lfr_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  lfr_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  // Register ring

  // The reserved field drives nothing in the base design
  lfr_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .staged_step     (staged_step),
    .staged_scale    (staged_scale),
    .staged_reserved (staged_reserved)
  );

  // Tile store

  lfr_loader u_loader (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .view_data         (view_data),
    .view_valid        (view_valid),
    .view_first        (view_first),
    .view_ready        (view_ready),
    .sweep_done        (sweep_done),
    .sweep_half        (sweep_half),
    .half_full_next    (half_full_next),
    .bank_write_enable (bank_write_enable),
    .write_address     (tile_write_address),
    .write_data        (tile_write_data)
  );

  // Even bank columns take the lower word of a beat, odd ones the upper word
  for (genvar bank = 0; bank < TILE_BANKS; bank++) begin : gen_tile_bank
    lfr_sram_512x32 u_tile_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (bank_write_enable[bank]),
      .write_address (tile_write_address),
      .write_data    (tile_write_data[32*(bank % 2) +: 32]),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank])
    );
  end

  // Sweep

  lfr_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .staged_step       (staged_step),
    .staged_scale      (staged_scale),
    .half_full_next    (half_full_next),
    .sweep_done        (sweep_done),
    .sweep_half        (sweep_half),
    .out_credit        (out_credit),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .issue             (issue),
    .issue_tag         (issue_tag),
    .issue_scale       (issue_scale)
  );

  lfr_gather u_gather (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .issue            (issue),
    .issue_tag        (issue_tag),
    .issue_scale      (issue_scale),
    .bank_read_enable (bank_read_enable),
    .bank_read_data   (bank_read_data),
    .top_taps         (top_taps),
    .bottom_taps      (bottom_taps),
    .fraction_x       (fraction_x),
    .horizontal_valid (horizontal_valid),
    .fraction_y       (fraction_y),
    .vertical_valid   (vertical_valid),
    .square_valid     (square_valid),
    .square_first     (square_first),
    .accumulate_valid (accumulate_valid),
    .cost_valid       (cost_valid),
    .group_scale      (group_scale),
    .group_plane      (group_plane),
    .group_index      (group_index)
  );

  // Score lanes

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    lfr_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .top_left         (top_taps[lane]),
      .top_right        (top_taps[lane + 1]),
      .bottom_left      (bottom_taps[lane]),
      .bottom_right     (bottom_taps[lane + 1]),
      .fraction_x       (fraction_x),
      .horizontal_valid (horizontal_valid),
      .fraction_y       (fraction_y),
      .vertical_valid   (vertical_valid),
      .square_valid     (square_valid),
      .square_first     (square_first),
      .accumulate_valid (accumulate_valid),
      .cost_valid       (cost_valid),
      .group_scale      (group_scale),
      .cost             (lane_cost[lane]),
      .sample           (lane_sample[lane])
    );
  end

  // Depth select

  lfr_depth u_depth (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .result_load   (cost_valid[2]),
    .group_plane   (group_plane),
    .group_index   (group_index),
    .lane_cost     (lane_cost),
    .lane_sample   (lane_sample),
    .read_enable   (depth_read_enable),
    .read_address  (depth_read_address),
    .read_data     (depth_read_data),
    .write_enable  (depth_write_enable),
    .write_address (depth_write_address),
    .write_data    (depth_write_data),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data)
  );

  for (genvar bank = 0; bank < DEPTH_BANKS; bank++) begin : gen_depth_bank
    lfr_sram_256x32 u_depth_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (depth_write_enable),
      .write_address (depth_write_address),
      .write_data    (depth_write_data[bank]),
      .read_enable   (depth_read_enable),
      .read_address  (depth_read_address),
      .read_data     (depth_read_data[bank])
    );
  end

  // Output link

  lfr_output u_output (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_credit (out_credit)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
