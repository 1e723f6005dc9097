// Dual-detector contrast analyzer, one flat hard macro.
module dubbo_dca #(
  parameter int LAGS = 5
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [31:0] pix_tdata,
  input  logic [1:0]  pix_tuser,

  input  logic        map_tvalid,
  output logic        map_tready,
  input  logic [15:0] map_tdata,

  output logic        cand_tvalid,
  input  logic        cand_tready,
  output logic [63:0] cand_tdata,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  // Each domain takes both resets in step with its clock, because the class
  // memory keeps its words through rst_n and the held request through
  // cfg_rst_n, and their inputs must never move between edges. Only the
  // stream handshakes and reg_ack see a reset at once.
  // verilator lint_off SYNCASYNCNET
  logic compute_rst_n;          // rst_n in clk, asserted in step
  // verilator lint_on SYNCASYNCNET
  logic stream_rst_n;           // rst_n in clk, asserted at once, for the stream handshakes
  logic compute_rst_n_cfg;      // rst_n in cfg_clk, asserted in step
  logic config_rst_n;           // cfg_rst_n in cfg_clk, asserted in step
  logic answer_rst_n;           // cfg_rst_n in cfg_clk, asserted at once, for reg_ack
  logic config_rst_n_clk;       // cfg_rst_n in clk, asserted in step

  dca_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_compute_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (compute_rst_n)
  );

  dca_reset_sync u_stream_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (stream_rst_n)
  );

  dca_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_compute_reset_cfg (
    .clk       (cfg_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (compute_rst_n_cfg)
  );

  dca_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_config_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (config_rst_n)
  );

  dca_reset_sync u_answer_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (answer_rst_n)
  );

  dca_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_config_reset_clk (
    .clk       (clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (config_rst_n_clk)
  );

  // REGISTER PORT
  logic        regs_req;
  logic        regs_we;
  logic [7:0]  regs_addr;
  logic [31:0] regs_wdata;
  logic        regs_done;
  logic [31:0] regs_rdata;

  dca_reg_cdc u_reg_cdc (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (config_rst_n),
    .compute_rst_n_cfg (compute_rst_n_cfg),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .port_rst_n        (answer_rst_n),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .clear_n           (config_rst_n_clk),
    .req               (regs_req),
    .we                (regs_we),
    .addr              (regs_addr),
    .wdata             (regs_wdata),
    .done              (regs_done),
    .rdata             (regs_rdata)
  );

  // REGISTERS
  logic [8:0]  geo_width;
  logic [15:0] geo_height;
  logic        flush_start;
  logic        offset_wr;
  logic [7:0]  offset_wr_dx;
  logic [7:0]  offset_wr_dy;
  logic [7:0]  offset_dx;
  logic [7:0]  offset_dy;
  logic [3:0]  forget_k;
  logic [11:0] min_count;
  logic        flush_busy;
  logic        idle;
  logic        sweep_busy;
  logic        marker_error;
  logic        frame_done;
  logic        cm_req;
  logic        cm_we;
  logic [5:0]  cm_index;
  logic [63:0] cm_wdata;
  logic        cm_done;
  logic [63:0] cm_rdata;
  logic        count_contact;
  logic        count_candidate;
  logic        count_unscored;
  logic        overrun;

  dca_regs #(
    .LAGS (LAGS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .req             (regs_req),
    .we              (regs_we),
    .addr            (regs_addr),
    .wdata           (regs_wdata),
    .done            (regs_done),
    .rdata           (regs_rdata),
    .geo_width       (geo_width),
    .geo_height      (geo_height),
    .flush_start     (flush_start),
    .offset_wr       (offset_wr),
    .offset_wr_dx    (offset_wr_dx),
    .offset_wr_dy    (offset_wr_dy),
    .forget_k        (forget_k),
    .min_count       (min_count),
    .cm_req          (cm_req),
    .cm_we           (cm_we),
    .cm_index        (cm_index),
    .cm_wdata        (cm_wdata),
    .cm_done         (cm_done),
    .cm_rdata        (cm_rdata),
    .offset_dx       (offset_dx),
    .offset_dy       (offset_dy),
    .flush_busy      (flush_busy),
    .idle            (idle),
    .sweep_busy      (sweep_busy),
    .marker_error    (marker_error),
    .frame_done      (frame_done),
    .count_contact   (count_contact),
    .count_candidate (count_candidate),
    .count_unscored  (count_unscored),
    .overrun         (overrun)
  );

  // REGISTRATION
  logic        cand_room;
  logic        px_valid;
  logic [7:0]  px_slot;
  logic [3:0]  px_class;
  logic        px_last;
  logic [9:0]  px_a;
  logic [9:0]  px_b;
  logic        px_taint;

  dca_front_end #(
    .LAGS (LAGS)
  ) u_front_end (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .port_rst_n   (stream_rst_n),
    .scan_en      (scan_en),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tdata    (pix_tdata),
    .pix_tuser    (pix_tuser),
    .map_tvalid   (map_tvalid),
    .map_tready   (map_tready),
    .map_tdata    (map_tdata),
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
    .px_valid     (px_valid),
    .px_slot      (px_slot),
    .px_class     (px_class),
    .px_last      (px_last),
    .px_a         (px_a),
    .px_b         (px_b),
    .px_taint     (px_taint)
  );

  // MOMENT BANK
  logic        drain_valid;
  logic [7:0]  drain_slot;
  logic [3:0]  drain_class;
  logic        drain_taint;
  logic [11:0] drain_n;
  logic [21:0] drain_sa;
  logic [21:0] drain_sb;
  logic [31:0] drain_saa;
  logic [31:0] drain_sbb;
  logic [31:0] drain_sab;

  dca_moment_bank u_moment_bank (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .scan_en     (scan_en),
    .px_valid    (px_valid),
    .px_slot     (px_slot),
    .px_class    (px_class),
    .px_last     (px_last),
    .px_a        (px_a),
    .px_b        (px_b),
    .px_taint    (px_taint),
    .sweep_busy  (sweep_busy),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .drain_class (drain_class),
    .drain_taint (drain_taint),
    .drain_n     (drain_n),
    .drain_sa    (drain_sa),
    .drain_sb    (drain_sb),
    .drain_saa   (drain_saa),
    .drain_sbb   (drain_sbb),
    .drain_sab   (drain_sab)
  );

  // STATISTICS, SCORING AND RECORDS
  dca_back_end u_back_end (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .port_rst_n      (stream_rst_n),
    .scan_en         (scan_en),
    .drain_valid     (drain_valid),
    .drain_slot      (drain_slot),
    .drain_class     (drain_class),
    .drain_taint     (drain_taint),
    .drain_n         (drain_n),
    .drain_sa        (drain_sa),
    .drain_sb        (drain_sb),
    .drain_saa       (drain_saa),
    .drain_sbb       (drain_sbb),
    .drain_sab       (drain_sab),
    .forget_k        (forget_k),
    .min_count       (min_count),
    .cm_req          (cm_req),
    .cm_we           (cm_we),
    .cm_index        (cm_index),
    .cm_wdata        (cm_wdata),
    .cm_done         (cm_done),
    .cm_rdata        (cm_rdata),
    .cand_tvalid     (cand_tvalid),
    .cand_tready     (cand_tready),
    .cand_tdata      (cand_tdata),
    .cand_room       (cand_room),
    .count_contact   (count_contact),
    .count_candidate (count_candidate),
    .count_unscored  (count_unscored),
    .overrun         (overrun)
  );

  // SCAN
  // The chains are stitched in the layout flow; until then the outputs are tied low.
  assign scan_out = 8'd0;

endmodule
