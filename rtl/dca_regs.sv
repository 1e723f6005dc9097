// Register file of the compute domain, with indirect access to the class memory.
module dca_regs #(
  parameter int LAGS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  addr,            // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic [8:0]  geo_width,
  output logic [15:0] geo_height,
  output logic        flush_start,
  output logic        offset_wr,
  output logic [7:0]  offset_wr_dx,
  output logic [7:0]  offset_wr_dy,
  output logic [3:0]  forget_k,
  output logic [11:0] min_count,
  output logic        cm_req,
  output logic        cm_we,
  output logic [5:0]  cm_index,
  output logic [63:0] cm_wdata,
  input  logic        cm_done,
  input  logic [63:0] cm_rdata,
  input  logic [7:0]  offset_dx,
  input  logic [7:0]  offset_dy,
  input  logic        flush_busy,
  input  logic        idle,
  input  logic        sweep_busy,
  input  logic        marker_error,
  input  logic        frame_done,
  input  logic        count_contact,
  input  logic        count_candidate,
  input  logic        count_unscored,
  input  logic        overrun
);

  // ADDRESS MAP (word addresses)

  localparam logic [5:0] WORD_ID          = 6'h00;
  localparam logic [5:0] WORD_CTRL        = 6'h01;
  localparam logic [5:0] WORD_STATUS      = 6'h02;
  localparam logic [5:0] WORD_GEOMETRY    = 6'h03;
  localparam logic [5:0] WORD_OFFSET      = 6'h04;
  localparam logic [5:0] WORD_FORGET      = 6'h05;
  localparam logic [5:0] WORD_CLASS_INDEX = 6'h06;
  localparam logic [5:0] WORD_CLASS_LO    = 6'h07;
  localparam logic [5:0] WORD_CLASS_HI    = 6'h08;
  localparam logic [5:0] WORD_CONTACTS    = 6'h09;
  localparam logic [5:0] WORD_CANDIDATES  = 6'h0A;
  localparam logic [5:0] WORD_UNSCORED    = 6'h0B;
  localparam logic [5:0] WORD_FRAMES      = 6'h0C;
  localparam logic [5:0] WORD_MIN_COUNT   = 6'h0D;

  localparam logic [31:0] ID_VALUE = {24'h0DCA01, 8'(LAGS)};

  // Offset limits in 1/16 pixel
  localparam logic signed [7:0] DX_LIMIT = 8'(16 * ((LAGS - 1) / 2));
  localparam logic signed [7:0] DY_LIMIT = 8'sd32;

  // ACCESS CONTROL

  logic [5:0]  word;
  logic        busy;            // class memory access outstanding
  logic        queued;          // a request waits behind an orphaned access
  logic        start;
  logic        write;
  logic        class_access;
  logic        class_end;
  logic        finish;
  logic [31:0] read_value;

  // REGISTERS

  logic        marker_flag;
  logic        overrun_flag;
  logic [5:0]  class_index;
  logic [31:0] class_lo;        // CLASS_LO write data
  logic [31:0] class_hi_read;   // bits 63:32 of the last CLASS_LO read
  logic [31:0] contacts;
  logic [31:0] candidates;
  logic [31:0] unscored;
  logic [31:0] frames;

  // WRITE DECODE

  logic        geometry_ok;
  logic        offset_ok;
  logic signed [7:0] new_dx;
  logic signed [7:0] new_dy;
  logic        geometry_load;
  logic        class_lo_load;
  logic        class_hi_read_load;
  logic        status_clear;

  // GATED CLOCKS

  logic        geometry_clk;
  logic        class_lo_clk;
  logic        class_hi_read_clk;
  logic        rdata_clk;
  logic        contacts_clk;
  logic        candidates_clk;
  logic        unscored_clk;
  logic        frames_clk;

  // SEQUENCING

  assign word = addr[7:2];

  // After a configuration reset the port can deliver a new request while an
  // orphaned class memory access is still outstanding. The new request is
  // held until that access ends, and the orphan completes without a done.
  assign start        = (req | queued) & ~busy;
  assign write        = start & we;
  assign class_access = start & (we ? (word == WORD_CLASS_HI) : (word == WORD_CLASS_LO));
  assign class_end    = busy & cm_done;
  assign finish       = (start & ~class_access) | (class_end & ~queued & ~req);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      queued <= 1'b0;
      done   <= 1'b0;
      cm_req <= 1'b0;
      cm_we  <= 1'b0;
    end else begin
      if (class_access) begin
        busy <= 1'b1;
      end else if (cm_done) begin
        busy <= 1'b0;
      end

      queued <= busy & (queued | req);
      done   <= finish;
      cm_req <= class_access;

      if (class_access) begin
        cm_we <= we;
      end
    end
  end

  // The port holds its write data until the next request, and the class model
  // takes its word with cm_req, so CLASS_HI data and the offset need no copy.
  assign cm_index = class_index;
  assign cm_wdata = {wdata, class_lo};

  // WRITE CHECKS

  assign new_dx = wdata[7:0];
  assign new_dy = wdata[23:16];

  assign geometry_ok = (wdata[8:0] >= 9'd16) & (wdata[8:0] <= 9'd256) & (wdata[31:16] >= 16'd4);
  assign offset_ok   = (new_dx >= -DX_LIMIT) & (new_dx <= DX_LIMIT) & (new_dy >= -DY_LIMIT) & (new_dy <= DY_LIMIT);

  assign geometry_load      = write & (word == WORD_GEOMETRY) & geometry_ok;
  assign class_lo_load      = write & (word == WORD_CLASS_LO);
  assign class_hi_read_load = class_end & ~cm_we;
  assign status_clear       = write & (word == WORD_STATUS);

  // COMMAND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      offset_wr   <= 1'b0;
    end else begin
      flush_start <= write & (word == WORD_CTRL) & wdata[0];
      offset_wr   <= write & (word == WORD_OFFSET) & offset_ok;
    end
  end

  assign offset_wr_dx = wdata[7:0];
  assign offset_wr_dy = wdata[23:16];

  // STATUS FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_flag  <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      marker_flag  <= marker_error | (marker_flag & ~(status_clear & wdata[0]));
      overrun_flag <= overrun | (overrun_flag & ~(status_clear & wdata[1]));
    end
  end

  // SMALL CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forget_k    <= 4'd4;
      min_count   <= 12'd0;
      class_index <= 6'd0;
    end else begin
      if (write && word == WORD_FORGET) begin
        forget_k <= wdata[3:0];
      end
      if (write && word == WORD_MIN_COUNT) begin
        min_count <= wdata[11:0];
      end
      if (write && word == WORD_CLASS_INDEX) begin
        class_index <= wdata[5:0];
      end
    end
  end

  // GEOMETRY
  dca_clock_gate u_geometry_gate (
    .clk     (clk),
    .enable  (geometry_load),
    .scan_en (scan_en),
    .gclk    (geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_width  <= 9'd256;
      geo_height <= 16'd256;
    end else begin
      geo_width  <= wdata[8:0];
      geo_height <= wdata[31:16];
    end
  end

  // CLASS WORD HOLDING REGISTERS
  dca_clock_gate u_class_lo_gate (
    .clk     (clk),
    .enable  (class_lo_load),
    .scan_en (scan_en),
    .gclk    (class_lo_clk)
  );

  always_ff @(posedge class_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_lo <= '0;
    end else begin
      class_lo <= wdata;
    end
  end

  dca_clock_gate u_class_hi_read_gate (
    .clk     (clk),
    .enable  (class_hi_read_load),
    .scan_en (scan_en),
    .gclk    (class_hi_read_clk)
  );

  always_ff @(posedge class_hi_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_hi_read <= '0;
    end else begin
      class_hi_read <= cm_rdata[63:32];
    end
  end

  // COUNTERS
  dca_clock_gate u_contacts_gate (
    .clk     (clk),
    .enable  (count_contact),
    .scan_en (scan_en),
    .gclk    (contacts_clk)
  );

  always_ff @(posedge contacts_clk or negedge rst_n) begin
    if (!rst_n) begin
      contacts <= '0;
    end else begin
      contacts <= contacts + 32'd1;
    end
  end

  dca_clock_gate u_candidates_gate (
    .clk     (clk),
    .enable  (count_candidate),
    .scan_en (scan_en),
    .gclk    (candidates_clk)
  );

  always_ff @(posedge candidates_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= '0;
    end else begin
      candidates <= candidates + 32'd1;
    end
  end

  dca_clock_gate u_unscored_gate (
    .clk     (clk),
    .enable  (count_unscored),
    .scan_en (scan_en),
    .gclk    (unscored_clk)
  );

  always_ff @(posedge unscored_clk or negedge rst_n) begin
    if (!rst_n) begin
      unscored <= '0;
    end else begin
      unscored <= unscored + 32'd1;
    end
  end

  dca_clock_gate u_frames_gate (
    .clk     (clk),
    .enable  (frame_done),
    .scan_en (scan_en),
    .gclk    (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else begin
      frames <= frames + 32'd1;
    end
  end

  // READ MUX
  always_comb begin
    case (word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CTRL:        read_value = {31'd0, flush_busy};
      WORD_STATUS:      read_value = {28'd0, idle, sweep_busy, overrun_flag, marker_flag};
      WORD_GEOMETRY:    read_value = {geo_height, 7'd0, geo_width};
      WORD_OFFSET:      read_value = {8'd0, offset_dy, 8'd0, offset_dx};
      WORD_FORGET:      read_value = {28'd0, forget_k};
      WORD_CLASS_INDEX: read_value = {26'd0, class_index};
      WORD_CLASS_HI:    read_value = class_hi_read;
      WORD_CONTACTS:    read_value = contacts;
      WORD_CANDIDATES:  read_value = candidates;
      WORD_UNSCORED:    read_value = unscored;
      WORD_FRAMES:      read_value = frames;
      WORD_MIN_COUNT:   read_value = {20'd0, min_count};
      default:          read_value = '0;
    endcase
  end

  // READ DATA
  dca_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (class_end) begin
      rdata <= cm_we ? '0 : cm_rdata[31:0];
    end else begin
      rdata <= we ? '0 : read_value;
    end
  end

endmodule
