// Back end: statistics, scoring, class model and candidate output.
module dca_back_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        drain_valid,
  input  logic [7:0]  drain_slot,
  input  logic [3:0]  drain_class,
  input  logic        drain_taint,
  input  logic [11:0] drain_n,
  input  logic [21:0] drain_sa,
  input  logic [21:0] drain_sb,
  input  logic [31:0] drain_saa,
  input  logic [31:0] drain_sbb,
  input  logic [31:0] drain_sab,

  input  logic [3:0]  forget_k,
  input  logic [11:0] min_count,

  input  logic        cm_req,
  input  logic        cm_we,
  input  logic [5:0]  cm_index,
  input  logic [63:0] cm_wdata,
  output logic        cm_done,
  output logic [63:0] cm_rdata,

  output logic        cand_tvalid,
  input  logic        cand_tready,
  output logic [63:0] cand_tdata,
  output logic        cand_room,

  output logic        count_contact,
  output logic        count_candidate,
  output logic        count_unscored,
  output logic        overrun
);

  // STATISTICS
  logic        recip_start;
  logic [40:0] recip;
  logic [3:0]  log_count;
  logic        stats_issue;
  logic [55:0] stats_a;
  logic [32:0] stats_b;
  logic [88:0] product;
  logic        score_start;
  logic [11:0] count;
  logic [7:0]  slot;
  logic [3:0]  class_id;
  logic        taint;
  logic [17:0] mean_a;
  logic [17:0] mean_b;
  logic [26:0] central;

  dca_stats u_stats (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .drain_class (drain_class),
    .drain_taint (drain_taint),
    .drain_n     (drain_n),
    .drain_sa    (drain_sa),
    .drain_sb    (drain_sb),
    .drain_saa   (drain_saa),
    .drain_sbb   (drain_sbb),
    .drain_sab   (drain_sab),
    .overrun     (overrun),
    .recip_start (recip_start),
    .recip       (recip),
    .log_count   (log_count),
    .stats_issue (stats_issue),
    .stats_a     (stats_a),
    .stats_b     (stats_b),
    .product     (product),
    .score_start (score_start),
    .count       (count),
    .slot        (slot),
    .class_id    (class_id),
    .taint       (taint),
    .mean_a      (mean_a),
    .mean_b      (mean_b),
    .central     (central)
  );

  dca_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (recip_start),
    .count     (count),
    .recip     (recip),
    .log_count (log_count)
  );

  // MULTIPLIER
  logic        mult_issue;
  logic [55:0] mult_a;
  logic [32:0] mult_b;

  dca_mult u_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .issue   (mult_issue),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  // SCORER AND CLASS MODEL
  logic        model_hold;
  logic        model_en;
  logic        model_we;
  logic        model_keep;
  logic [5:0]  model_addr;
  logic [63:0] model_wdata;
  logic [63:0] model_rdata;
  logic        record_valid;
  logic [62:0] record;

  dca_scorer u_scorer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .forget_k     (forget_k),
    .min_count    (min_count),
    .score_start  (score_start),
    .count        (count),
    .slot         (slot),
    .class_id     (class_id),
    .taint        (taint),
    .mean_a       (mean_a),
    .mean_b       (mean_b),
    .central      (central),
    .stats_issue  (stats_issue),
    .stats_a      (stats_a),
    .stats_b      (stats_b),
    .mult_issue   (mult_issue),
    .mult_a       (mult_a),
    .mult_b       (mult_b),
    .product      (product),
    .model_hold   (model_hold),
    .model_en     (model_en),
    .model_we     (model_we),
    .model_keep   (model_keep),
    .model_addr   (model_addr),
    .model_wdata  (model_wdata),
    .model_rdata  (model_rdata),
    .record_valid (record_valid),
    .record       (record)
  );

  dca_class_model u_class_model (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .model_hold  (model_hold),
    .model_en    (model_en),
    .model_we    (model_we),
    .model_keep  (model_keep),
    .model_addr  (model_addr),
    .model_wdata (model_wdata),
    .model_rdata (model_rdata),
    .cm_req      (cm_req),
    .cm_we       (cm_we),
    .cm_index    (cm_index),
    .cm_wdata    (cm_wdata),
    .cm_done     (cm_done),
    .cm_rdata    (cm_rdata)
  );

  // CANDIDATE OUTPUT
  dca_cand_out u_cand_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record          (record),
    .cand_tvalid     (cand_tvalid),
    .cand_tready     (cand_tready),
    .cand_tdata      (cand_tdata),
    .cand_room       (cand_room),
    .count_contact   (count_contact),
    .count_candidate (count_candidate),
    .count_unscored  (count_unscored)
  );

endmodule
