`timescale 1ns / 1ps

module xcheck_tb;

  localparam real COMPUTE_HALF = 3.571;
  localparam real CONFIG_HALF = 10.0;
  localparam int WIDTH = 16;
  localparam int HEIGHT = 4;
  localparam int FRAMES = 2;
  localparam int CLEAR_CYCLES = 256;
  localparam int RUN_LIMIT = 20000;     // compute cycles before giving up

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        pix_tvalid = 1'b0;
  wire         pix_tready;
  logic [31:0] pix_tdata = '0;
  logic [1:0]  pix_tuser = '0;
  logic        map_tvalid = 1'b0;
  wire         map_tready;
  logic [15:0] map_tdata = '0;
  wire         cand_tvalid;
  logic        cand_tready = 1'b1;
  wire  [63:0] cand_tdata;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  dubbo_dca dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tuser   (pix_tuser),
    .map_tvalid  (map_tvalid),
    .map_tready  (map_tready),
    .map_tdata   (map_tdata),
    .cand_tvalid (cand_tvalid),
    .cand_tready (cand_tready),
    .cand_tdata  (cand_tdata),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(COMPUTE_HALF) clk = ~clk;
  always #(CONFIG_HALF) cfg_clk = ~cfg_clk;

  // CONTROL OUTPUT MONITOR
  bit checking = 1'b0;
  int unknowns = 0;
  int compute_cycles = 0;
  int config_cycles = 0;
  int records = 0;

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 10)
      $display("xcheck: %t: %s is %s", $realtime, name, value);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      compute_cycles++;
      if ($isunknown(pix_tready))
        report_unknown("pix_tready", $sformatf("%b", pix_tready));
      if ($isunknown(map_tready))
        report_unknown("map_tready", $sformatf("%b", map_tready));
      if ($isunknown(cand_tvalid))
        report_unknown("cand_tvalid", $sformatf("%b", cand_tvalid));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      config_cycles++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", $sformatf("%b", reg_ack));
    end
  end

  always @(posedge clk) begin
    if (cand_tvalid === 1'b1 && cand_tready)
      records++;
  end

  // REGISTER PORT
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge cfg_clk); while (reg_ack !== 1'b1);
    $display("xcheck: %0s 0x%02h, read data %h", write ? "write" : "read", address, reg_rdata);
    reg_req <= 1'b0;
    do @(posedge cfg_clk); while (reg_ack !== 1'b0);
  endtask

  // STREAMS
  // Two contacts end in the first frame and one in the second, at least 32
  // pixel pairs apart as the renderer guarantees.
  function automatic logic [15:0] map_entry(input int frame, input int x, input int y);
    logic [7:0] slot;
    logic [3:0] class_index;
    logic in_contact;
    logic last;
    slot = '0;
    class_index = '0;
    in_contact = 1'b0;
    last = 1'b0;
    if (frame == 0 && y < 2 && x >= 2 && x <= 5) begin
      slot = 8'd1;
      in_contact = 1'b1;
      last = (x == 5 && y == 1);
    end
    if (y >= 2 && x >= 8 && x <= 12) begin
      slot = 8'd2 + 8'(frame);
      class_index = 4'(frame + 1);
      in_contact = 1'b1;
      last = (x == 12 && y == 3);
    end
    return {2'b00, last, in_contact, class_index, slot};
  endfunction

  task automatic send_pixels();
    for (int frame = 0; frame < FRAMES; frame++)
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++) begin
          pix_tvalid <= 1'b1;
          pix_tdata <= {6'd0, 10'(300 + 7 * x + 3 * y), 6'd0, 10'(200 + 5 * x + 11 * y)};
          pix_tuser <= {x == 0 && y == 0, x == 0};
          do @(posedge clk); while (pix_tready !== 1'b1);
        end
    pix_tvalid <= 1'b0;
  endtask

  task automatic send_map();
    for (int frame = 0; frame < FRAMES; frame++)
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++) begin
          map_tvalid <= 1'b1;
          map_tdata <= map_entry(frame, x, y);
          do @(posedge clk); while (map_tready !== 1'b1);
        end
    map_tvalid <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #100;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;

    // The streams must come ready once the moment bank is cleared.
    repeat (CLEAR_CYCLES) @(posedge clk);
    fork
      begin
        repeat (64) @(posedge clk);
        if (pix_tready !== 1'b1 || map_tready !== 1'b1) begin
          $display("xcheck: streams not ready 64 cycles after the clear");
          unknowns++;
        end
      end
      register_access(1'b0, 8'h00, 32'd0);
    join
    register_access(1'b1, 8'h0C, {16'(HEIGHT), 16'(WIDTH)});

    // The last rows leave registration only with the flush, so the map
    // stream finishes after it.
    fork
      send_map();
      begin
        fork
          send_pixels();
          register_access(1'b0, 8'h08, 32'd0);
        join
        register_access(1'b1, 8'h04, 32'd1);
        register_access(1'b0, 8'h04, 32'd0);
      end
    join
    repeat (300) @(posedge clk);
    register_access(1'b0, 8'h24, 32'd0);

    $display("xcheck: %0d compute and %0d configuration cycles checked, %0d records, %0d unknown values",
             compute_cycles, config_cycles, records, unknowns);
    if (unknowns == 0 && records == 3)
      $display("xcheck: PASS");
    else
      $display("xcheck: FAIL");
    $finish;
  end

  // TIMEOUT
  initial begin
    #(2.0 * COMPUTE_HALF * RUN_LIMIT);
    $display("xcheck: FAIL, timed out");
    $finish;
  end

endmodule
