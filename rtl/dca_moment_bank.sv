// Per-slot contact sums, updated by read-modify-write in five two-port SRAMs.
module dca_moment_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        px_valid,
  input  logic [7:0]  px_slot,
  input  logic [3:0]  px_class,
  input  logic        px_last,
  input  logic [9:0]  px_a,
  input  logic [9:0]  px_b,
  input  logic        px_taint,
  output logic        sweep_busy,
  output logic        drain_valid,
  output logic [7:0]  drain_slot,
  output logic [3:0]  drain_class,
  output logic        drain_taint,
  output logic [11:0] drain_n,
  output logic [21:0] drain_sa,
  output logic [21:0] drain_sb,
  output logic [31:0] drain_saa,
  output logic [31:0] drain_sbb,
  output logic [31:0] drain_sab
);

  // R stage
  logic        read_valid;
  logic [7:0]  read_slot;
  logic [3:0]  read_class;
  logic        read_last;
  logic        read_taint;
  logic [9:0]  read_a;
  logic [9:0]  read_b;

  // C stage
  logic        capture_valid;
  logic [7:0]  capture_slot;
  logic [3:0]  capture_class;
  logic        capture_last;
  logic        capture_taint;
  logic [9:0]  capture_a;
  logic [9:0]  capture_b;
  logic [19:0] square_a;
  logic [19:0] square_b;
  logic [19:0] product_ab;
  logic        match_1;
  logic        match_2;
  logic        match_3;
  logic [3:0]  select_next;
  logic        keep_next;

  // A stage
  logic        add_valid;
  logic        add_drain;
  logic        ended_valid;
  logic [7:0]  ended_slot;
  logic [3:0]  ended_class;
  logic [7:0]  add_slot;
  logic [3:0]  add_class;
  logic        add_taint;

  // W stage and one cycle after
  logic        write_valid;
  logic [7:0]  write_slot;
  logic        f2_valid;
  logic [7:0]  f2_slot;

  // Count and frame error lane
  logic [11:0] count_captured;
  logic        taint_captured;
  logic [3:0]  count_select;
  logic        count_keep;
  logic [11:0] count_f1;
  logic [11:0] count_f2;
  logic [11:0] count_f3;
  logic        taint_f1;
  logic        taint_f2;
  logic        taint_f3;
  logic [11:0] count_selected;
  logic        taint_selected;
  logic [11:0] count_sum;
  logic        taint_sum;
  logic        count_keep_write;
  logic [11:0] count_write;
  logic        taint_write;

  // SRAM words and lane sums
  logic [31:0] saa_read;
  logic [31:0] sbb_read;
  logic [31:0] sab_read;
  logic [31:0] mom3_read;
  logic [31:0] mom4_read;
  logic [6:0]  mom4_unused;          // spare bits, written as zero
  logic [31:0] saa_write;
  logic [31:0] sbb_write;
  logic [31:0] sab_write;
  logic [21:0] sa_write;
  logic [21:0] sb_write;
  logic [31:0] saa_total;
  logic [31:0] sbb_total;
  logic [31:0] sab_total;
  logic [21:0] sa_total;
  logic [21:0] sb_total;

  // R STAGE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_slot  <= '0;
      read_class <= '0;
      read_last  <= 1'b0;
      read_taint <= 1'b0;
      read_a     <= '0;
      read_b     <= '0;
    end else begin
      read_valid <= px_valid;
      read_slot  <= px_slot;
      read_class <= px_class;
      read_last  <= px_last;
      read_taint <= px_taint;
      read_a     <= px_a;
      read_b     <= px_b;
    end
  end

  // C STAGE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_slot  <= '0;
      capture_class <= '0;
      capture_last  <= 1'b0;
      capture_taint <= 1'b0;
      capture_a     <= '0;
      capture_b     <= '0;
    end else begin
      capture_valid <= read_valid;
      capture_slot  <= read_slot;
      capture_class <= read_class;
      capture_last  <= read_last;
      capture_taint <= read_taint;
      capture_a     <= read_a;
      capture_b     <= read_b;
    end
  end

  // Squares and product
  assign square_a   = 20'(capture_a) * 20'(capture_a);
  assign square_b   = 20'(capture_b) * 20'(capture_b);
  assign product_ab = 20'(capture_a) * 20'(capture_b);

  // The macros have no write-through, so the next A stage takes a slot written in the last
  // three cycles from f1, f2 or f3 instead of the read data, the youngest first. f1 still
  // holds the sum of a last pixel, so a match on it selects nothing and the slot restarts.
  assign match_1 = add_valid & (capture_slot == add_slot);
  assign match_2 = write_valid & (capture_slot == write_slot);
  assign match_3 = f2_valid & (capture_slot == f2_slot);

  assign select_next[0] = ~match_1 & ~match_2 & ~match_3;
  assign select_next[1] = match_1 & ~add_drain;
  assign select_next[2] = ~match_1 & match_2;
  assign select_next[3] = ~match_1 & ~match_2 & match_3;

  assign keep_next = capture_valid & ~capture_last;

  // A STAGE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_drain <= 1'b0;
      add_slot  <= '0;
      add_class <= '0;
      add_taint <= 1'b0;
    end else begin
      add_valid <= capture_valid;
      add_drain <= capture_valid & capture_last;
      add_slot  <= capture_slot;
      add_class <= capture_class;
      add_taint <= capture_taint;
    end
  end

  // Sum lanes
  dca_moment_lane #(.WIDTH(32), .INCREMENT_WIDTH(20)) saa_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_data      (saa_read),
    .select_next    (select_next),
    .increment_next (square_a),
    .keep_next      (keep_next),
    .total          (saa_total),
    .write_data     (saa_write)
  );

  dca_moment_lane #(.WIDTH(32), .INCREMENT_WIDTH(20)) sbb_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_data      (sbb_read),
    .select_next    (select_next),
    .increment_next (square_b),
    .keep_next      (keep_next),
    .total          (sbb_total),
    .write_data     (sbb_write)
  );

  dca_moment_lane #(.WIDTH(32), .INCREMENT_WIDTH(20)) sab_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_data      (sab_read),
    .select_next    (select_next),
    .increment_next (product_ab),
    .keep_next      (keep_next),
    .total          (sab_total),
    .write_data     (sab_write)
  );

  dca_moment_lane #(.WIDTH(22), .INCREMENT_WIDTH(10)) sa_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_data      (mom3_read[21:0]),
    .select_next    (select_next),
    .increment_next (capture_a),
    .keep_next      (keep_next),
    .total          (sa_total),
    .write_data     (sa_write)
  );

  dca_moment_lane #(.WIDTH(22), .INCREMENT_WIDTH(10)) sb_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_data      (mom4_read[21:0]),
    .select_next    (select_next),
    .increment_next (capture_b),
    .keep_next      (keep_next),
    .total          (sb_total),
    .write_data     (sb_write)
  );

  // Count and frame error lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_captured <= '0;
      taint_captured <= 1'b0;
    end else begin
      count_captured <= {mom4_read[23:22], mom3_read[31:22]};
      taint_captured <= mom4_read[24];
    end
  end

  // Kept apart from the lanes' copies, like theirs.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_select     <= '0;
      count_keep       <= 1'b0;
      count_keep_write <= 1'b0;
    end else begin
      count_select     <= select_next;
      count_keep       <= keep_next;
      count_keep_write <= count_keep;
    end
  end

  assign count_selected = ({12{count_select[0]}} & count_captured)
                        | ({12{count_select[1]}} & count_f1)
                        | ({12{count_select[2]}} & count_f2)
                        | ({12{count_select[3]}} & count_f3);

  assign taint_selected = (count_select[0] & taint_captured)
                        | (count_select[1] & taint_f1)
                        | (count_select[2] & taint_f2)
                        | (count_select[3] & taint_f3);

  assign count_sum = count_selected + 12'd1;
  assign taint_sum = taint_selected | add_taint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_f1 <= '0;
      count_f2 <= '0;
      count_f3 <= '0;
      taint_f1 <= 1'b0;
      taint_f2 <= 1'b0;
      taint_f3 <= 1'b0;
    end else begin
      count_f1 <= count_sum;
      count_f2 <= count_write;
      count_f3 <= count_f2;
      taint_f1 <= taint_sum;
      taint_f2 <= taint_write;
      taint_f3 <= taint_f2;
    end
  end

  assign count_write = count_f1 & {12{count_keep_write}};
  assign taint_write = taint_f1 & count_keep_write;

  // Drain registers
  // f1 holds the sums of a last pixel for one cycle, beside its lane, so the
  // drain registers take them from there with a full cycle for the wire to
  // statistics.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_valid <= 1'b0;
      ended_slot  <= '0;
      ended_class <= '0;
    end else begin
      ended_valid <= add_drain;
      ended_slot  <= add_slot;
      ended_class <= add_class;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_slot  <= '0;
      drain_class <= '0;
      drain_taint <= 1'b0;
      drain_n     <= '0;
      drain_sa    <= '0;
      drain_sb    <= '0;
      drain_saa   <= '0;
      drain_sbb   <= '0;
      drain_sab   <= '0;
    end else begin
      drain_valid <= ended_valid;
      if (ended_valid) begin
        drain_slot  <= ended_slot;
        drain_class <= ended_class;
        drain_taint <= taint_f1;
        drain_n     <= count_f1;
        drain_sa    <= sa_total;
        drain_sb    <= sb_total;
        drain_saa   <= saa_total;
        drain_sbb   <= sbb_total;
        drain_sab   <= sab_total;
      end
    end
  end

  // W STAGE AND SWEEP

  // After reset the write address counts through all 256 slots while f1 holds zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b1;
      write_valid <= 1'b1;
      write_slot  <= '0;
    end else if (sweep_busy) begin
      sweep_busy  <= write_slot != 8'd255;
      write_valid <= write_slot != 8'd255;
      write_slot  <= write_slot + 8'd1;
    end else begin
      write_valid <= add_valid;
      write_slot  <= add_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_slot  <= '0;
    end else begin
      f2_valid <= write_valid;
      f2_slot  <= write_slot;
    end
  end

  // MOMENT SRAMS

  dca_sram_2p mom0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_valid),
    .rd_addr (read_slot),
    .rd_data (saa_read),
    .wr_en   (write_valid),
    .wr_addr (write_slot),
    .wr_data (saa_write)
  );

  dca_sram_2p mom1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_valid),
    .rd_addr (read_slot),
    .rd_data (sbb_read),
    .wr_en   (write_valid),
    .wr_addr (write_slot),
    .wr_data (sbb_write)
  );

  dca_sram_2p mom2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_valid),
    .rd_addr (read_slot),
    .rd_data (sab_read),
    .wr_en   (write_valid),
    .wr_addr (write_slot),
    .wr_data (sab_write)
  );

  dca_sram_2p mom3 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_valid),
    .rd_addr (read_slot),
    .rd_data (mom3_read),
    .wr_en   (write_valid),
    .wr_addr (write_slot),
    .wr_data ({count_write[9:0], sa_write})
  );

  dca_sram_2p mom4 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (read_valid),
    .rd_addr (read_slot),
    .rd_data (mom4_read),
    .wr_en   (write_valid),
    .wr_addr (write_slot),
    .wr_data ({7'd0, taint_write, count_write[11:10], sb_write})
  );

  assign mom4_unused = mom4_read[31:25];

endmodule
