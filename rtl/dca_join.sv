// Step control of registration, with marker checks, flush and map pairing.
module dca_join #(
  parameter int LAGS = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  // pixel FIFO head: [9:0] SE, [19:10] BSE, [20] start of line, [21] start of frame
  input  logic        pix_valid,
  input  logic [21:0] pix_head,
  input  logic        pix_empty,
  input  logic        pix_arrival,
  output logic        pix_pop,
  output logic        pix_accept,

  // map FIFO head
  input  logic        map_valid,
  output logic        map_pop,

  // registers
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

  // subpixel fit and brightness offset
  input  logic        fit_write,
  input  logic        fit_keep_dx,   // the fit's minimum is not distinct along x
  input  logic        fit_keep_dy,
  input  logic [7:0]  fit_dx,
  input  logic [7:0]  fit_dy,
  output logic        frame_broken,  // the last completed input frame was broken
  output logic        frame_step,    // a step of a frame, not of the flush's tail
  output logic [15:0] frame_row,
  output logic        frame_column_last,
  output logic        frame_broken_now,
  output logic [8:0]  scan_width,
  output logic [15:0] scan_height,

  // line buffer
  output logic        step,
  output logic [7:0]  column,
  output logic [9:0]  step_se,
  output logic [9:0]  step_bse,
  output logic        region,
  output logic        region_first,
  output logic        region_last,

  // interpolator
  output logic        take,
  output logic [7:0]  pixel_dx,
  output logic [7:0]  pixel_dy,
  output logic [3:0]  col_left,
  output logic [3:0]  col_right,
  output logic [1:0]  row_above,
  output logic [1:0]  row_below,
  output logic        taint
);

  localparam int SPAN = (LAGS - 1) / 2;

  // GEOMETRY SHADOW
  logic [7:0]  last_column;    // W - 1
  logic [15:0] last_row;       // H - 1
  logic [7:0]  region_end;     // W - 1 - SPAN
  logic [9:0]  delay_steps;    // D = 2W + SPAN + 1

  // SCAN STATE
  logic        scan_open;      // a pair was accepted since reset or the last flush
  logic        started;
  logic        flushing;
  logic        out_due;
  logic        padding;
  logic        tail;
  logic        dropping;
  logic [9:0]  countdown;
  logic [15:0] row;
  logic        broken;
  logic        last_broken;
  logic        out_behind;     // output frame is one behind the input frame

  // OUTPUT POSITION
  logic [7:0]  out_column;
  logic [7:0]  out_room;       // W - 1 - output column
  logic [15:0] out_rows_left;  // H - 1 - output row
  logic [1:0]  out_row_above;  // output row, saturated at 2
  logic        out_first;

  // OFFSET
  logic [7:0]  frame_dx;
  logic [7:0]  frame_dy;

  assign idle = ~started & ~flushing;
  assign flush_busy = flushing;
  assign frame_broken = last_broken;

  // HEAD CLASSIFICATION
  logic head_sof;
  logic head_sol;
  logic at_origin;
  logic column_zero;
  logic pad_mode;
  logic skip;
  logic bad_sof;
  logic bad_origin;
  logic bad_sol;
  logic good;

  assign head_sof    = pix_head[21];
  assign head_sol    = pix_head[20];
  assign column_zero = (column == 8'd0);
  assign at_origin   = column_zero & (row == 16'd0);
  assign pad_mode    = padding | tail;

  assign skip       = dropping & ~head_sof;
  assign bad_sof    = ~dropping & head_sof & ~at_origin;
  assign bad_origin = ~dropping & ~head_sof & at_origin;
  assign bad_sol    = ~dropping & ~head_sof & ~at_origin & (head_sol != column_zero);
  assign good       = ~skip & ~bad_sof & ~bad_origin & ~bad_sol;

  // STEP AND DROP
  logic advance;
  logic head_error;
  logic head_step;
  logic pad_step;
  logic drop;
  logic error_now;

  assign advance    = ~sweep_busy & cand_room;
  assign head_error = pix_valid & ~pad_mode & (bad_sof | bad_sol);
  assign head_step  = pix_valid & ~pad_mode & good;
  assign pad_step   = pad_mode | head_error;
  assign step       = advance & (~out_due | map_valid) & (pad_step | head_step);
  assign error_now  = head_error;
  assign take       = step & out_due;
  assign map_pop    = take;

  // Drops need no map entry, so they go on while a step waits for the map.
  assign drop = advance & pix_valid & (padding ? skip : (~tail & (skip | bad_origin)));

  assign pix_pop = (step & (head_step | (head_error & bad_sol))) | drop;

  assign pix_accept = ~sweep_busy & ~flush_start & ~flushing;

  assign step_se  = pad_step ? 10'd0 : pix_head[9:0];
  assign step_bse = pad_step ? 10'd0 : pix_head[19:10];

  // EQUAL-TERM REGION
  logic row_last;
  logic column_last;

  assign row_last    = (row == last_row);
  assign column_last = (column == last_column);

  assign region       = (column >= 8'(SPAN)) & (column <= region_end) & (row[15:2] != 14'd0);

  // FRAME POSITION
  assign frame_step        = step & ~tail;
  assign frame_row         = row;
  assign frame_column_last = column_last;
  assign frame_broken_now  = broken | error_now;
  assign scan_width        = {1'b0, last_column} + 9'd1;
  assign scan_height       = last_row + 16'd1;
  assign region_first = region & (column == 8'(SPAN)) & (row == 16'd4);
  assign region_last  = region & (column == region_end) & row_last;

  // FLUSH SEQUENCE
  logic flush_ready;
  logic frame_end;
  logic tail_end;
  logic flush_end;

  assign flush_ready = flushing & pix_empty & ~pad_mode;
  assign frame_end   = column_last & row_last;
  assign tail_end    = tail & (countdown == 10'd1);
  assign flush_end   = (flush_ready & at_origin & ~started) | (step & tail_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      tail     <= 1'b0;
    end else begin
      if (flush_start & ~flushing) begin
        flushing <= 1'b1;
      end

      if (flush_ready & at_origin & started) begin
        tail <= 1'b1;
      end

      if (flush_end) begin
        flushing <= 1'b0;
      end

      if (step & tail_end) begin
        tail <= 1'b0;
      end
    end
  end

  // INPUT POSITION AND FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column      <= 8'd0;
      row         <= 16'd0;
      padding     <= 1'b0;
      broken      <= 1'b0;
      last_broken <= 1'b0;
    end else begin
      if (flush_ready & ~at_origin) begin
        padding <= 1'b1;
        broken  <= 1'b1;
      end

      if (step) begin
        if (tail_end) begin
          column <= 8'd0;
          row    <= 16'd0;
        end else if (frame_end) begin
          column      <= 8'd0;
          row         <= 16'd0;
          padding     <= 1'b0;
          broken      <= 1'b0;
          last_broken <= broken | error_now;
        end else begin
          if (column_last) begin
            column <= 8'd0;
            row    <= row + 16'd1;
          end else begin
            column <= column + 8'd1;
          end

          if (error_now) begin
            padding <= 1'b1;
            broken  <= 1'b1;
          end
        end
      end
    end
  end

  // DROPPING
  // A flush that finds no step taken ends at once, and it ends a drop as well,
  // so the next pair is checked as the first of a new scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (flush_end) begin
      dropping <= 1'b0;
    end else if (dropping & pix_valid & head_sof) begin
      dropping <= 1'b0;
    end else if ((step & head_error & bad_sol) | (drop & bad_origin)) begin
      dropping <= 1'b1;
    end
  end

  // SCAN OPEN
  // A scan begins with the first pair taken at the port, stepped or dropped,
  // and keeps its geometry, lead-in count and output position until its flush
  // ends. Pairs can wait in the FIFO for many cycles before the first step.
  logic reload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_open <= 1'b0;
    end else if (pix_arrival) begin
      scan_open <= 1'b1;
    end else if (flush_end) begin
      scan_open <= 1'b0;
    end
  end

  assign reload = ~scan_open & ~pix_arrival;

  // LEAD-IN AND TAIL COUNT
  // One counter serves both, because the lead-in of D steps is always over
  // before a tail starts (a frame is longer than D).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      out_due   <= 1'b0;
      countdown <= 10'd0;
    end else if (reload) begin
      countdown <= 10'({geo_width, 1'b0}) + 10'(SPAN + 1);
    end else begin
      if (flush_ready & at_origin & started) begin
        countdown <= delay_steps;
      end

      if (step) begin
        started <= 1'b1;

        if (~out_due | tail) begin
          countdown <= countdown - 10'd1;
        end

        if (~out_due & (countdown == 10'd1)) begin
          out_due <= 1'b1;
        end

        if (tail_end) begin
          started <= 1'b0;
          out_due <= 1'b0;
        end
      end
    end
  end

  // GEOMETRY SHADOW LOAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= 8'd255;
      last_row    <= 16'd255;
      delay_steps <= 10'(512 + SPAN + 1);
    end else if (reload) begin
      last_column <= 8'(geo_width - 9'd1);
      last_row    <= geo_height - 16'd1;
      delay_steps <= 10'({geo_width, 1'b0}) + 10'(SPAN + 1);
    end
  end

  // REGION END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_end <= 8'(255 - SPAN);
    end else begin
      region_end <= last_column - 8'(SPAN);
    end
  end

  // OUTPUT POSITION
  logic out_line_end;
  logic out_frame_end;

  assign out_line_end  = (out_room == 8'd0);
  assign out_frame_end = out_line_end & (out_rows_left == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_column    <= 8'd0;
      out_room      <= 8'd255;
      out_rows_left <= 16'd255;
      out_row_above <= 2'd0;
      out_first     <= 1'b1;
    end else if (reload) begin
      out_column    <= 8'd0;
      out_room      <= 8'(geo_width - 9'd1);
      out_rows_left <= geo_height - 16'd1;
      out_row_above <= 2'd0;
      out_first     <= 1'b1;
    end else if (take) begin
      out_first <= out_frame_end;

      if (out_line_end) begin
        out_column <= 8'd0;
        out_room   <= last_column;
      end else begin
        out_column <= out_column + 8'd1;
        out_room   <= out_room - 8'd1;
      end

      if (out_frame_end) begin
        out_rows_left <= last_row;
        out_row_above <= 2'd0;
      end else if (out_line_end) begin
        out_rows_left <= out_rows_left - 16'd1;
        if (out_row_above != 2'd2) begin
          out_row_above <= out_row_above + 2'd1;
        end
      end
    end
  end

  assign col_left  = (out_column < 8'(SPAN)) ? out_column[3:0] : 4'(SPAN);
  assign col_right = (out_room < 8'(SPAN)) ? out_room[3:0] : 4'(SPAN);
  assign row_above = out_row_above;
  assign row_below = (out_rows_left < 16'd2) ? out_rows_left[1:0] : 2'd2;

  // FRAME ERROR TAINT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_behind <= 1'b0;
    end else if (step & tail_end) begin
      out_behind <= 1'b0;
    end else if (step & frame_end) begin
      out_behind <= 1'b1;
    end else if (take & out_frame_end) begin
      out_behind <= 1'b0;
    end
  end

  assign taint = out_behind ? last_broken : (broken | error_now);

  // OFFSET REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_dx <= 8'd0;
      offset_dy <= 8'd0;
    end else if (offset_wr) begin
      offset_dx <= offset_wr_dx;
      offset_dy <= offset_wr_dy;
    end else if (fit_write) begin
      if (!fit_keep_dx) begin
        offset_dx <= fit_dx;
      end
      if (!fit_keep_dy) begin
        offset_dy <= fit_dy;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dx <= 8'd0;
      frame_dy <= 8'd0;
    end else if (take & out_first) begin
      frame_dx <= offset_dx;
      frame_dy <= offset_dy;
    end
  end

  assign pixel_dx = out_first ? offset_dx : frame_dx;
  assign pixel_dy = out_first ? offset_dy : frame_dy;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_error <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      marker_error <= (step & error_now) | (drop & bad_origin);
      frame_done   <= step & frame_end;
    end
  end

endmodule
