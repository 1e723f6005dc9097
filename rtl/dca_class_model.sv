// Class memory shared between the scorer and register access.
module dca_class_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        model_hold,
  input  logic        model_en,
  input  logic        model_we,
  input  logic        model_keep,
  input  logic [5:0]  model_addr,
  input  logic [63:0] model_wdata,
  output logic [63:0] model_rdata,

  input  logic        cm_req,
  input  logic        cm_we,
  input  logic [5:0]  cm_index,
  input  logic [63:0] cm_wdata,
  output logic        cm_done,
  output logic [63:0] cm_rdata
);

  // WAITING REGISTER ACCESS
  // The scorer holds the memory from its first read to its last write, so
  // a register access waits for the gap before the next contact.
  logic        pending;
  logic        pending_we;
  logic [5:0]  pending_index;
  logic [63:0] pending_wdata;
  logic        pending_clk;
  logic        grant;

  assign grant = pending & ~model_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (cm_req) begin
      pending <= 1'b1;
    end else if (grant) begin
      pending <= 1'b0;
    end
  end

  dca_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (cm_req),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_we    <= 1'b0;
      pending_index <= '0;
      pending_wdata <= '0;
    end else begin
      pending_we    <= cm_we;
      pending_index <= cm_index;
      pending_wdata <= cm_wdata;
    end
  end

  // SRAM INPUT REGISTERS
  logic        mem_en;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_wdata_clk;
  logic        writing;

  assign writing = (model_en & model_we) | (grant & pending_we);

  // A contact that keeps its class runs its write steps with mem_en low, so
  // the words stay unchanged while mem_we and the write data move as usual.
  // These registers drive the macro pins and are cleared only at a clock edge,
  // so a reset never moves an address or enable inside the write window. Their
  // reset is a registered copy, so that the whole domain's reset tree stays
  // out of their data paths.
  logic mem_rst_n;

  always_ff @(posedge clk) begin
    mem_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      mem_en   <= 1'b0;
      mem_we   <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_en   <= (model_en & ~(model_we & model_keep)) | grant;
      mem_we   <= writing;
      mem_addr <= model_en ? model_addr : pending_index;
    end
  end

  dca_clock_gate u_mem_wdata_gate (
    .clk     (clk),
    .enable  (writing | ~mem_rst_n),
    .scan_en (scan_en),
    .gclk    (mem_wdata_clk)
  );

  always_ff @(posedge mem_wdata_clk) begin
    if (!mem_rst_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= model_en ? model_wdata : pending_wdata;
    end
  end

  // MEMORY
  logic [63:0] dout;

  dca_sram_1p model (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (mem_en),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (dout)
  );

  // READ CAPTURE
  // DOUT goes straight into this register, since the macro leaves only
  // about 1 ns of the cycle after its clock-to-output delay.
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= mem_en & ~mem_we;
    end
  end

  dca_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      model_rdata <= '0;
    end else begin
      model_rdata <= dout;
    end
  end

  assign cm_rdata = model_rdata;

  // COMPLETION
  logic [1:0] granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
      cm_done <= 1'b0;
    end else begin
      granted <= {granted[0], grant};
      cm_done <= granted[1];
    end
  end

endmodule
