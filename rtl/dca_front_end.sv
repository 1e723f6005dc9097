// Registration front end from the input streams to the resampled pixel pairs.
module dca_front_end #(
  parameter int LAGS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        pix_tvalid,
  output logic        pix_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] pix_tdata,      // SE in [9:0], BSE in [25:16]
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  pix_tuser,
  input  logic        map_tvalid,
  output logic        map_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] map_tdata,      // bits 15:14 are ignored
  // verilator lint_on UNUSEDSIGNAL

  input  logic [8:0]  geo_width,
  input  logic [15:0] geo_height,
  input  logic        flush_start,
  input  logic        offset_wr,
  input  logic [7:0]  offset_wr_dx,
  input  logic [7:0]  offset_wr_dy,
  output logic [7:0]  offset_dx,
  output logic [7:0]  offset_dy,
  output logic        flush_busy,
  output logic        idle,
  output logic        marker_error,
  output logic        frame_done,
  input  logic        cand_room,
  input  logic        sweep_busy,

  output logic        px_valid,
  output logic [7:0]  px_slot,
  output logic [3:0]  px_class,
  output logic        px_last,
  output logic [9:0]  px_a,
  output logic [9:0]  px_b,
  output logic        px_taint
);

  // INPUT FIFOS
  logic        pix_accept;
  logic        pix_arrival;
  logic        pix_valid;
  logic [21:0] pix_head;
  logic        pix_pop;
  logic        pix_empty;
  logic        map_valid;
  logic [13:0] map_head;
  logic        map_pop;

  dca_stream_in #(
    .WIDTH (22)
  ) u_pix_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .accept     (pix_accept),
    .s_tvalid   (pix_tvalid),
    .s_tready   (pix_tready),
    .s_tdata    ({pix_tuser, pix_tdata[25:16], pix_tdata[9:0]}),
    .head_valid (pix_valid),
    .head_data  (pix_head),
    .pop        (pix_pop),
    .empty      (pix_empty),
    .arrival    (pix_arrival)
  );

  // verilator lint_off PINCONNECTEMPTY
  dca_stream_in #(
    .WIDTH (14)
  ) u_map_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .accept     (~sweep_busy),
    .s_tvalid   (map_tvalid),
    .s_tready   (map_tready),
    .s_tdata    (map_tdata[13:0]),
    .head_valid (map_valid),
    .head_data  (map_head),
    .pop        (map_pop),
    .empty      (),
    .arrival    ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // STEP CONTROL
  logic        step;
  logic [7:0]  column;
  logic [9:0]  step_se;
  logic [9:0]  step_bse;
  logic        region;
  logic        region_first;
  logic        region_last;
  logic        take;
  logic [7:0]  pixel_dx;
  logic [7:0]  pixel_dy;
  logic [3:0]  col_left;
  logic [3:0]  col_right;
  logic [1:0]  row_above;
  logic [1:0]  row_below;
  logic        taint;
  logic        frame_broken;
  logic        fit_write;
  logic        fit_keep_dx;
  logic        fit_keep_dy;
  logic [7:0]  fit_dx;
  logic [7:0]  fit_dy;
  logic        frame_step;
  logic [15:0] frame_row;
  logic        frame_column_last;
  logic        frame_broken_now;
  logic [8:0]  scan_width;
  logic [15:0] scan_height;

  dca_join #(
    .LAGS (LAGS)
  ) u_join (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (pix_valid),
    .pix_head     (pix_head),
    .pix_empty    (pix_empty),
    .pix_arrival  (pix_arrival),
    .pix_pop      (pix_pop),
    .pix_accept   (pix_accept),
    .map_valid    (map_valid),
    .map_pop      (map_pop),
    .geo_width    (geo_width),
    .geo_height   (geo_height),
    .flush_start  (flush_start),
    .offset_wr    (offset_wr),
    .offset_wr_dx (offset_wr_dx),
    .offset_wr_dy (offset_wr_dy),
    .offset_dx    (offset_dx),
    .offset_dy    (offset_dy),
    .flush_busy   (flush_busy),
    .idle         (idle),
    .marker_error (marker_error),
    .frame_done   (frame_done),
    .cand_room    (cand_room),
    .sweep_busy   (sweep_busy),
    .fit_write    (fit_write),
    .fit_keep_dx  (fit_keep_dx),
    .fit_keep_dy  (fit_keep_dy),
    .fit_dx       (fit_dx),
    .fit_dy       (fit_dy),
    .frame_broken (frame_broken),
    .frame_step        (frame_step),
    .frame_row         (frame_row),
    .frame_column_last (frame_column_last),
    .frame_broken_now  (frame_broken_now),
    .scan_width        (scan_width),
    .scan_height       (scan_height),
    .step         (step),
    .column       (column),
    .step_se      (step_se),
    .step_bse     (step_bse),
    .region       (region),
    .region_first (region_first),
    .region_last  (region_last),
    .take         (take),
    .pixel_dx     (pixel_dx),
    .pixel_dy     (pixel_dy),
    .col_left     (col_left),
    .col_right    (col_right),
    .row_above    (row_above),
    .row_below    (row_below),
    .taint        (taint)
  );

  // BRIGHTNESS OFFSET
  logic signed [8:0] brightness;

  dca_brightness u_brightness (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_step   (frame_step),
    .column       (column),
    .row          (frame_row),
    .column_last  (frame_column_last),
    .frame_broken (frame_broken_now),
    .step_se      (step_se),
    .step_bse     (step_bse),
    .width        (scan_width),
    .height       (scan_height),
    .brightness   (brightness)
  );

  // LINE BUFFER AND WINDOW
  logic               fresh;
  logic [LAGS*50-1:0] window;
  logic [9:0]         center_se;
  logic [7:0]         center_moved;
  logic               center_region;
  logic [4:0]         center_first;
  logic               center_last;

  dca_line_buffer #(
    .LAGS (LAGS)
  ) u_line_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .step          (step),
    .column        (column),
    .step_se       (step_se),
    .step_bse      (step_bse),
    .region        (region),
    .region_first  (region_first),
    .region_last   (region_last),
    .fresh         (fresh),
    .window        (window),
    .center_se     (center_se),
    .brightness    (brightness),
    .center_moved  (center_moved),
    .center_region (center_region),
    .center_first  (center_first),
    .center_last   (center_last)
  );

  // CORRELATOR AND FIT
  logic [$clog2(LAGS)-1:0] read_position;
  logic [5*32-1:0]         read_sums;
  logic                    sums_done;

  dca_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fresh         (fresh),
    .window        (window),
    .center_moved  (center_moved),
    .center_region (center_region),
    .center_first  (center_first),
    .center_last   (center_last),
    .read_position (read_position),
    .read_sums     (read_sums),
    .done          (sums_done)
  );

  dca_subpixel #(
    .LAGS (LAGS)
  ) u_subpixel (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (sums_done),
    .frame_broken  (frame_broken),
    .read_position (read_position),
    .read_sums     (read_sums),
    .fit_write     (fit_write),
    .fit_keep_dx   (fit_keep_dx),
    .fit_keep_dy   (fit_keep_dy),
    .fit_dx        (fit_dx),
    .fit_dy        (fit_dy)
  );

  // RESAMPLING
  dca_interp #(
    .LAGS (LAGS)
  ) u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (take),
    .pixel_dx  (pixel_dx),
    .pixel_dy  (pixel_dy),
    .col_left  (col_left),
    .col_right (col_right),
    .row_above (row_above),
    .row_below (row_below),
    .map_entry (map_head),
    .taint     (taint),
    .window    (window),
    .center_se (center_se),
    .px_valid  (px_valid),
    .px_slot   (px_slot),
    .px_class  (px_class),
    .px_last   (px_last),
    .px_a      (px_a),
    .px_b      (px_b),
    .px_taint  (px_taint)
  );

endmodule
