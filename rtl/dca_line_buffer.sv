// Line buffer of registration with its BSE window and SE delay.
module dca_line_buffer #(
  parameter int LAGS = 9
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // this step
  input  logic              step,
  input  logic [7:0]        column,
  input  logic [9:0]        step_se,
  input  logic [9:0]        step_bse,
  input  logic              region,
  input  logic              region_first,
  input  logic              region_last,

  // window as it stands after the last step
  output logic              fresh,         // a step was taken in the last cycle
  output logic [LAGS*50-1:0] window,       // position p, row i at [(5p+i)*10 +: 10]
  output logic [9:0]        center_se,
  input  logic signed [8:0] brightness,    // added to the correlator's SE
  output logic [7:0]        center_moved,  // SE[9:2] of the centre plus brightness, clamped
  output logic              center_region,
  output logic [4:0]        center_first,   // one copy for each of the correlator's row offsets
  output logic              center_last
);

  localparam int SPAN = (LAGS - 1) / 2;

  // WINDOW CLOCK
  logic window_clk;

  dca_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  // STEP REGISTER
  logic [7:0] held_column;
  logic [9:0] held_se;
  logic [9:0] held_bse;
  logic       held_filled;
  logic       held_region;
  logic       held_first;
  logic       held_last;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_column <= 8'd0;
      held_se     <= 10'd0;
      held_bse    <= 10'd0;
      held_filled <= 1'b0;
      held_region <= 1'b0;
      held_first  <= 1'b0;
      held_last   <= 1'b0;
    end else begin
      held_column <= column;
      held_se     <= step_se;
      held_bse    <= step_bse;
      held_filled <= 1'b1;
      held_region <= region;
      held_first  <= region_first;
      held_last   <= region_last;
    end
  end

  // LINE MEMORIES
  // lb0 holds BSE rows y-1, y-2, y-3 and lb1 holds BSE row y-4 and SE rows
  // y-1, y-2, ten bits each from bit 0 up.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] lb0_data;       // bits 31:30 are spare
  logic [31:0] lb1_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        write_enable;
  logic [7:0]  write_column;
  logic [31:0] lb0_write;
  logic [31:0] lb1_write;

  dca_sram_2p lb0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (step),
    .rd_addr (column),
    .rd_data (lb0_data),
    .wr_en   (write_enable),
    .wr_addr (write_column),
    .wr_data (lb0_write)
  );

  dca_sram_2p lb1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (step),
    .rd_addr (column),
    .rd_data (lb1_data),
    .wr_en   (write_enable),
    .wr_addr (write_column),
    .wr_data (lb1_write)
  );

  // WINDOW
  // DOUT holds between reads, so the window takes it on the next step with
  // no logic in front. Position 0 is the column of the previous step.
  logic [9:0] grid [LAGS][5];
  logic [9:0] se_now;          // SE row y of position 0
  logic [9:0] se_above;        // SE row y-1 of position 0
  logic [9:0] se_line [SPAN+1];
  logic       tag_region [SPAN+1];
  logic       tag_first [SPAN+1];
  logic       tag_last [SPAN+1];
  logic [7:0] head_column;
  logic       head_filled;
  logic [9:0] moved_next;
  logic [7:0] moved;

  // The correlator's SE is moved a step ahead of the centre, so that its
  // differences start from a register.
  assign moved_next = 10'({2'b00, se_line[SPAN-1][9:2]} + 10'(brightness));

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < LAGS; p++) begin
        for (int i = 0; i < 5; i++) begin
          grid[p][i] <= 10'd0;
        end
      end
      se_now      <= 10'd0;
      se_above    <= 10'd0;
      head_column <= 8'd0;
      head_filled <= 1'b0;
      moved       <= 8'd0;
      for (int p = 0; p <= SPAN; p++) begin
        se_line[p]    <= 10'd0;
        tag_region[p] <= 1'b0;
        tag_first[p]  <= 1'b0;
        tag_last[p]   <= 1'b0;
      end
    end else begin
      grid[0][0] <= lb1_data[9:0];
      grid[0][1] <= lb0_data[29:20];
      grid[0][2] <= lb0_data[19:10];
      grid[0][3] <= lb0_data[9:0];
      grid[0][4] <= held_bse;
      for (int p = 1; p < LAGS; p++) begin
        for (int i = 0; i < 5; i++) begin
          grid[p][i] <= grid[p-1][i];
        end
      end

      se_now        <= held_se;
      se_above      <= lb1_data[19:10];
      se_line[0]    <= lb1_data[29:20];
      head_column   <= held_column;
      head_filled   <= held_filled;
      moved         <= moved_next[9] ? 8'd0 : (moved_next[8] ? 8'd255 : moved_next[7:0]);
      tag_region[0] <= held_region;
      tag_first[0]  <= held_first;
      tag_last[0]   <= held_last;
      for (int p = 1; p <= SPAN; p++) begin
        se_line[p]    <= se_line[p-1];
        tag_region[p] <= tag_region[p-1];
        tag_first[p]  <= tag_first[p-1];
        tag_last[p]   <= tag_last[p-1];
      end
    end
  end

  // WRITE BACK
  // The shifted stack of position 0 is written on the next step, two steps
  // after its read, so a read and a write never meet on one column. The
  // filled flag keeps the reset contents of position 0 out of column 0.
  assign write_enable = step & head_filled;
  assign write_column = head_column;
  assign lb0_write    = {2'b00, grid[0][2], grid[0][3], grid[0][4]};
  assign lb1_write    = {2'b00, se_above, se_now, grid[0][1]};

  // FIRST FLAG COPIES
  // The correlator's rows of sums each take their own copy of the first
  // flag, which clears about 800 sum bits. Kept apart so that synthesis does
  // not merge them back into one net of that fanout.
  for (genvar j = 0; j < 5; j++) begin : g_first
    (* keep *) logic copy;

    (* keep *) always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= tag_first[SPAN-1];
      end
    end

    assign center_first[j] = copy;
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= step;
    end
  end

  for (genvar p = 0; p < LAGS; p++) begin : g_position
    for (genvar i = 0; i < 5; i++) begin : g_row
      assign window[(5*p+i)*10 +: 10] = grid[p][i];
    end
  end

  assign center_se     = se_line[SPAN];
  assign center_moved  = moved;
  assign center_region = tag_region[SPAN];
  assign center_last   = tag_last[SPAN];

endmodule
