// Ifrane-BVE top
module ifrane_bve
  import bve_pkg::*;
#(
  parameter int          LANES = 32,
  parameter logic [7:0]  NODE_ID = 8'h05
) (
  input  logic         clk,
  // The reset pins also feed the port-clear synchronisers as data.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic         fs_req_valid,
  output logic [27:0]  fs_req_addr,
  output logic [3:0]   fs_req_tag,
  input  logic         fs_req_ready,
  input  logic         fs_rsp_valid,
  input  logic [3:0]   fs_rsp_tag,
  input  logic [127:0] fs_rsp_data,
  output logic         fs_rsp_ready,
  output logic         fld_valid,
  output logic [31:0]  fld_data,
  input  logic         fld_ready,
  input  logic         frame_start,
  input  logic         ring_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en
);

  localparam int DEST_BITS = 16;

  // resets
  // The register sets and the shadow copy take their reset values through D.
  /* verilator lint_off SYNCASYNCNET */
  logic                 reset_n;
  logic                 ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                 port_clear;
  logic                 ring_port_clear;

  // frame start and register ring
  logic                 frame_start_input;
  logic                 frame_start_sampled;
  logic                 copy_request;
  logic                 copy_done;
  config_t              shadow;
  status_t              status;

  // frame-store port
  logic                 request_valid;
  logic                 request_ready;
  logic [27:0]          request_addr;
  logic [DEST_BITS-1:0] request_dest;
  logic                 response_valid;
  logic                 response_ready;
  logic [DEST_BITS-1:0] response_dest;
  logic [127:0]         response_data;
  logic                 draining;

  // sequencing
  logic [1:0]           level;
  level_config_t        level_config;
  logic [5:0]           columns;
  logic [5:0]           parent_columns;
  logic [5:0]           parent_rows;
  logic                 level_start;
  logic                 row_start;
  logic [5:0]           sweep_column;
  logic                 sweep_release;
  logic                 fill_done;
  logic                 prepare;
  logic                 command_ready;
  logic                 results_outstanding;
  logic                 output_idle;

  // block command
  logic                 block_valid;
  logic                 block_ready;
  logic                 block_accept;
  logic [5:0]           block_x;
  logic [5:0]           block_y;
  logic                 block_preferred;
  logic signed [6:0]    parent_vx;
  logic signed [4:0]    parent_vy;
  logic signed [6:0]    neighbour_vx [3];
  logic signed [4:0]    neighbour_vy [3];

  // block engine
  logic signed [6:0]    candidate_vx [6];
  logic signed [4:0]    candidate_vy [6];
  logic                 centre_valid;
  logic signed [6:0]    centre_vx;
  logic signed [4:0]    centre_vy;
  logic [3:0]           working_mask;
  logic [9:0]           penalty_value;
  logic                 window_valid;
  logic                 window_half;
  logic                 window_sweep;
  logic                 window_centre;
  logic                 window_first;
  logic                 window_last;
  logic signed [6:0]    window_vx;
  logic signed [4:0]    window_vy;
  logic [7:0]           window_pixels [64];
  logic [7:0]           current_pixels [64];
  logic                 score_valid;
  logic                 score_sweep;
  logic                 score_first;
  logic                 score_last;
  logic signed [6:0]    score_vx;
  logic signed [4:0]    score_vy;
  logic [11:0]          score_sub [4];
  logic [13:0]          score_error;
  logic [14:0]          score_total;
  logic                 result_valid;
  logic signed [6:0]    result_vx;
  logic signed [4:0]    result_vy;
  logic [13:0]          result_error;
  logic [3:0]           result_mask;

  // memories
  logic [5:0]           band_read;
  logic [8:0]           band_read_address [6];
  logic [31:0]          band_read_data [6];
  logic [5:0]           band_write;
  logic [8:0]           band_write_address [6];
  logic [31:0]          band_write_data [6];
  logic [5:0]           band_write_ready;
  logic [1:0]           current_read;
  logic [8:0]           current_read_address [2];
  logic [31:0]          current_read_data [2];
  logic [1:0]           current_write;
  logic [8:0]           current_write_address [2];
  logic [31:0]          current_write_data [2];
  logic [1:0]           current_write_ready;
  logic [1:0]           field_read;
  logic [8:0]           field_read_address [2];
  logic [31:0]          field_read_data [2];
  logic [1:0]           field_write;
  logic [8:0]           field_write_address [2];
  logic [31:0]          field_write_data [2];
  logic [1:0]           field_write_ready;
  logic [63:0]          occlusion_flags;

  // Reset synchronisers and port clears
  // Each domain samples its reset pin at clock edges. The port valid and ready registers
  // clear through D at the second edge after the pin falls, and the domain's logic enters
  // reset just after that edge, so every transfer that a port makes is taken by logic
  // that is out of reset. The ports change only at clock edges.
  bve_reset_sync u_reset_sync_clk (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_en    (scan_en),
    .reset_n    (reset_n),
    .port_clear (port_clear)
  );

  bve_reset_sync u_reset_sync_ring (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .scan_en    (scan_en),
    .reset_n    (ring_reset_n),
    .port_clear (ring_port_clear)
  );

  // Frame start input registers
  // Neither register has a reset. A frame start sampled in the first cycle after
  // rst_n rises then reaches the sequencer when the domain leaves reset.
  always_ff @(posedge clk) begin
    frame_start_input <= frame_start;
    frame_start_sampled <= frame_start_input;
  end

  // Register ring
  bve_ring #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .ring_port_clear (ring_port_clear),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .copy_request    (copy_request),
    .copy_done       (copy_done),
    .shadow          (shadow),
    .status          (status)
  );

  // Frame-store port
  // The band fetch counts its own requests and leaves the port's idle flag open.
  bve_fs_port #(
    .DEST_BITS (DEST_BITS)
  ) u_fs_port (
    .clk            (clk),
    .port_clear     (port_clear),
    .fs_req_valid   (fs_req_valid),
    .fs_req_addr    (fs_req_addr),
    .fs_req_tag     (fs_req_tag),
    .fs_req_ready   (fs_req_ready),
    .fs_rsp_valid   (fs_rsp_valid),
    .fs_rsp_tag     (fs_rsp_tag),
    .fs_rsp_data    (fs_rsp_data),
    .fs_rsp_ready   (fs_rsp_ready),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_addr   (request_addr),
    .request_dest   (request_dest),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_dest  (response_dest),
    .response_data  (response_data),
    .draining       (draining),
    /* verilator lint_off PINCONNECTEMPTY */
    .idle           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Sequencer
  bve_control u_control (
    .clk                 (clk),
    .reset_n             (reset_n),
    .frame_start         (frame_start_sampled),
    .draining            (draining),
    .copy_request        (copy_request),
    .copy_done           (copy_done),
    .shadow_level        (shadow.level),
    .status              (status),
    .level               (level),
    .level_config        (level_config),
    .columns             (columns),
    .parent_columns      (parent_columns),
    .parent_rows         (parent_rows),
    .level_start         (level_start),
    .row_start           (row_start),
    .sweep_column        (sweep_column),
    .sweep_release       (sweep_release),
    .fill_done           (fill_done),
    .prepare             (prepare),
    .command_ready       (command_ready),
    .results_outstanding (results_outstanding),
    .output_idle         (output_idle),
    .block_valid         (block_valid),
    .block_ready         (block_ready),
    .block_x             (block_x),
    .block_y             (block_y)
  );

  // Band fetch
  bve_band_fetch u_band_fetch (
    .clk                   (clk),
    .reset_n               (reset_n),
    .port_clear            (port_clear),
    .level_config          (level_config),
    .level_start           (level_start),
    .row_start             (row_start),
    .sweep_column          (sweep_column),
    .sweep_release         (sweep_release),
    .fill_done             (fill_done),
    .request_valid         (request_valid),
    .request_ready         (request_ready),
    .request_addr          (request_addr),
    .request_dest          (request_dest),
    .response_valid        (response_valid),
    .response_ready        (response_ready),
    .response_dest         (response_dest),
    .response_data         (response_data),
    .band_write            (band_write),
    .band_write_address    (band_write_address),
    .band_write_data       (band_write_data),
    .band_write_ready      (band_write_ready),
    .current_write         (current_write),
    .current_write_address (current_write_address),
    .current_write_data    (current_write_data),
    .current_write_ready   (current_write_ready),
    .occlusion_flags       (occlusion_flags)
  );

  // Memories
  bve_mem_band u_mem_band (
    .clk           (clk),
    .read          (band_read),
    .read_address  (band_read_address),
    .read_data     (band_read_data),
    .write         (band_write),
    .write_address (band_write_address),
    .write_data    (band_write_data),
    .write_ready   (band_write_ready)
  );

  bve_mem_current u_mem_current (
    .clk           (clk),
    .read          (current_read),
    .read_address  (current_read_address),
    .read_data     (current_read_data),
    .write         (current_write),
    .write_address (current_write_address),
    .write_data    (current_write_data),
    .write_ready   (current_write_ready)
  );

  bve_mem_field u_mem_field (
    .clk           (clk),
    .read          (field_read),
    .read_address  (field_read_address),
    .read_data     (field_read_data),
    .write         (field_write),
    .write_address (field_write_address),
    .write_data    (field_write_data),
    .write_ready   (field_write_ready)
  );

  // Window engine
  bve_window #(
    .LANES (LANES)
  ) u_window (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_accept         (block_accept),
    .block_x              (block_x),
    .block_y              (block_y),
    .level_width          (level_config.width),
    .level_height         (level_config.height),
    .candidate_vx         (candidate_vx),
    .candidate_vy         (candidate_vy),
    .centre_valid         (centre_valid),
    .centre_vx            (centre_vx),
    .centre_vy            (centre_vy),
    .result_valid         (result_valid),
    .band_read            (band_read),
    .band_read_address    (band_read_address),
    .band_read_data       (band_read_data),
    .current_read         (current_read),
    .current_read_address (current_read_address),
    .current_read_data    (current_read_data),
    .window_valid         (window_valid),
    .window_half          (window_half),
    .window_sweep         (window_sweep),
    .window_centre        (window_centre),
    .window_first         (window_first),
    .window_last          (window_last),
    .window_vx            (window_vx),
    .window_vy            (window_vy),
    .window_pixels        (window_pixels),
    .current_pixels       (current_pixels)
  );

  // SAD array
  bve_sad_array #(
    .LANES (LANES)
  ) u_sad_array (
    .clk            (clk),
    .reset_n        (reset_n),
    .window_valid   (window_valid),
    .window_half    (window_half),
    .window_sweep   (window_sweep),
    .window_centre  (window_centre),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_vx      (window_vx),
    .window_vy      (window_vy),
    .window_pixels  (window_pixels),
    .current_pixels (current_pixels),
    .working_mask   (working_mask),
    .penalty_value  (penalty_value),
    .score_valid    (score_valid),
    .score_sweep    (score_sweep),
    .score_first    (score_first),
    .score_last     (score_last),
    .score_vx       (score_vx),
    .score_vy       (score_vy),
    .score_sub      (score_sub),
    .score_error    (score_error),
    .score_total    (score_total)
  );

  // Candidate unit
  bve_candidate u_candidate (
    .clk             (clk),
    .reset_n         (reset_n),
    .block_accept    (block_accept),
    .block_level     (level),
    .block_x         (block_x),
    .block_preferred (block_preferred),
    .parent_vx       (parent_vx),
    .parent_vy       (parent_vy),
    .neighbour_vx    (neighbour_vx),
    .neighbour_vy    (neighbour_vy),
    .threshold       (shadow.threshold),
    .penalty         (shadow.penalty),
    .candidate_vx    (candidate_vx),
    .candidate_vy    (candidate_vy),
    .score_valid     (score_valid),
    .score_sweep     (score_sweep),
    .score_first     (score_first),
    .score_last      (score_last),
    .score_vx        (score_vx),
    .score_vy        (score_vy),
    .score_sub       (score_sub),
    .score_error     (score_error),
    .score_total     (score_total),
    .centre_valid    (centre_valid),
    .centre_vx       (centre_vx),
    .centre_vy       (centre_vy),
    .working_mask    (working_mask),
    .penalty_value   (penalty_value),
    .result_valid    (result_valid),
    .result_vx       (result_vx),
    .result_vy       (result_vy),
    .result_error    (result_error),
    .result_mask     (result_mask)
  );

  // Field path
  bve_field u_field (
    .clk                 (clk),
    .reset_n             (reset_n),
    .port_clear          (port_clear),
    .level               (level),
    .columns             (columns),
    .parent_columns      (parent_columns),
    .parent_rows         (parent_rows),
    .level_start         (level_start),
    .prepare             (prepare),
    .block_x             (block_x),
    .block_y             (block_y),
    .occlusion_flags     (occlusion_flags),
    .command_ready       (command_ready),
    .block_valid         (block_valid),
    .block_ready         (block_ready),
    .block_preferred     (block_preferred),
    .parent_vx           (parent_vx),
    .parent_vy           (parent_vy),
    .neighbour_vx        (neighbour_vx),
    .neighbour_vy        (neighbour_vy),
    .result_valid        (result_valid),
    .result_vx           (result_vx),
    .result_vy           (result_vy),
    .result_error        (result_error),
    .result_mask         (result_mask),
    .results_outstanding (results_outstanding),
    .output_idle         (output_idle),
    .field_read          (field_read),
    .field_read_address  (field_read_address),
    .field_read_data     (field_read_data),
    .field_write         (field_write),
    .field_write_address (field_write_address),
    .field_write_data    (field_write_data),
    .field_write_ready   (field_write_ready),
    .fld_valid           (fld_valid),
    .fld_data            (fld_data),
    .fld_ready           (fld_ready)
  );

endmodule
