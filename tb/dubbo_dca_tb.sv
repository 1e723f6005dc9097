// Self-checking testbench of dubbo_dca that runs one command file per test.
`timescale 1ns / 1ps

// Delays taken from +period_ns and from reset lengths are never zero, which Verilator cannot see.
/* verilator lint_off ZERODLY */

module dubbo_dca_tb #(
  parameter int LAGS = 5
);

  // COMMAND FILE
  localparam logic [7:0] OPCODE_PIX    = 8'h01;
  localparam logic [7:0] OPCODE_MAP    = 8'h02;
  localparam logic [7:0] OPCODE_REGW   = 8'h03;
  localparam logic [7:0] OPCODE_REGR   = 8'h04;
  localparam logic [7:0] OPCODE_REC    = 8'h05;
  localparam logic [7:0] OPCODE_WREC   = 8'h06;
  localparam logic [7:0] OPCODE_WDRAIN = 8'h07;
  localparam logic [7:0] OPCODE_FLUSH  = 8'h08;
  localparam logic [7:0] OPCODE_END    = 8'h09;
  localparam logic [7:0] OPCODE_WIDLE  = 8'h0A;
  localparam logic [7:0] OPCODE_WSENT  = 8'h0B;
  localparam logic [7:0] OPCODE_HOLD   = 8'h0C;
  localparam logic [7:0] OPCODE_RESET  = 8'h0D;

  localparam int COMMAND_DEPTH = 1 << 20;
  localparam int STREAM_DEPTH  = 1 << 20;
  localparam int RECORD_DEPTH  = 1 << 18;

  // REGISTERS
  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL        = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h08;
  localparam logic [7:0] ADDRESS_GEOMETRY    = 8'h0C;
  localparam logic [7:0] ADDRESS_FORGET      = 8'h14;
  localparam logic [7:0] ADDRESS_CLASS_INDEX = 8'h18;
  localparam logic [7:0] ADDRESS_CLASS_LO    = 8'h1C;
  localparam logic [7:0] ADDRESS_CLASS_HI    = 8'h20;
  localparam logic [7:0] ADDRESS_CONTACTS    = 8'h24;
  localparam logic [7:0] ADDRESS_MIN_COUNT   = 8'h34;

  localparam logic [31:0] STATUS_IDLE  = 32'h8;
  localparam logic [31:0] FORGET_RESET = 32'h4;

  // TIMING
  localparam real CFG_PERIOD_NS    = 20.0;
  localparam real RESET_MINIMUM_NS = 40.0;
  localparam int  CLEAR_CYCLES     = 256;
  localparam int  STALL_LIMIT      = 20000;  // clk cycles without any transfer, record or acknowledge
  localparam int  RECORD_TIMEOUT   = 4000;
  localparam int  ERROR_LIMIT      = 10;

  // Frames of the reset experiments: 16 x 4 pairs, two contacts of 32 pairs each, constant samples.
  localparam int FRAME_WIDTH  = 16;
  localparam int FRAME_HEIGHT = 4;
  localparam int FRAME_PAIRS  = FRAME_WIDTH * FRAME_HEIGHT;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        pix_tvalid = 1'b0;
  wire         pix_tready;
  logic [31:0] pix_tdata = '0;
  logic [1:0]  pix_tuser = '0;
  logic        map_tvalid = 1'b0;
  wire         map_tready;
  logic [15:0] map_tdata = '0;
  wire         cand_tvalid;
  logic        cand_tready = 1'b0;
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

  // The sign-off bench may not override the design's parameters, so LAGS reaches the design only in the
  // bench-lags build.
`ifdef BENCH_LAGS
  dubbo_dca #(.LAGS(LAGS)) dut (
`else
  dubbo_dca dut (
`endif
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

  // RUN SETTINGS
  string       test_name = "";
  string       cases_folder = "tests/cases/";
  int unsigned seed = 1;
  real         period_ns = 7.142;
  real         cfg_phase_ns = 0.0;
  bit          stalls = 1'b0;

  // COMMANDS AND QUEUES
  logic [95:0] commands [COMMAND_DEPTH];
  int          command_total = 0;
  logic [33:0] pixel_data [STREAM_DEPTH];
  int          pixel_head = 0;
  int          pixel_tail = 0;
  logic [15:0] map_data [STREAM_DEPTH];
  int          map_head = 0;
  int          map_tail = 0;
  logic [63:0] expected [RECORD_DEPTH];
  int          expect_head = 0;
  int          expect_tail = 0;
  bit          stream_restart = 1'b0;
  bit          cand_hold = 1'b0;      // cand_tready held low by the command file

  // MONITOR STATE
  longint      cycle = 0;
  longint      cycle_limit = 0;
  longint      last_event_cycle = 0;
  bit          idle_wait = 1'b0;
  bit          reset_acted = 1'b0;
  int          clear_count = 0;
  int          errors = 0;
  bit          finishing = 1'b0;
  int          record_count = 0;
  int          contacts_since_reset = 0;
  bit          cand_waiting = 1'b0;
  logic [63:0] cand_waiting_data = '0;
  bit          ack_previous = 1'b0;

  // FIGURES
  longint      pixels_accepted = 0;
  longint      first_pixel_cycle = 0;
  longint      last_pixel_cycle = 0;
  longint      last_entry_cycle [RECORD_DEPTH];
  int          last_entry_head = 0;
  int          last_entry_tail = 0;
  longint      latency_max = 0;

  // RANDOM PATTERNS
  int unsigned pixel_random = 1;
  int unsigned map_random = 2;
  int unsigned ready_random = 3;
  int unsigned reset_random = 4;
  int          pixel_gap_percent = 0;
  int          pixel_phase_left = 0;
  int          map_gap_percent = 0;
  int          map_phase_left = 0;
  int          ready_percent = 100;
  int          ready_phase_left = 0;

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic int pick_percent(int unsigned value, bit ready);
    int table_gap [5] = '{0, 10, 30, 60, 90};
    int table_ready [5] = '{100, 90, 60, 30, 0};
    return ready ? table_ready[value % 5] : table_gap[value % 5];
  endfunction

  // ERRORS AND END OF RUN
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic note(string message);
    if (!finishing)
      $display("%s", message);
  endtask

  task automatic fail(string message);
    if (finishing)
      return;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // CLOCK DOMAIN CHECKS
  always @(posedge clk) begin
    cycle++;

    if (reset_acted) begin
      if ($isunknown({pix_tready, map_tready, cand_tvalid}))
        fail("unknown value on pix_tready, map_tready or cand_tvalid");
      if (!rst_n || clear_count < CLEAR_CYCLES) begin
        if (pix_tready || map_tready)
          fail($sformatf("stream ready while in reset or clearing (clear cycle %0d)", clear_count));
        if (cand_tvalid)
          fail($sformatf("record offered while in reset or clearing (clear cycle %0d)", clear_count));
      end
    end

    if (!rst_n)
      clear_count = 0;
    else if (clear_count < CLEAR_CYCLES)
      clear_count++;

    if (cycle > cycle_limit && cycle_limit > 0) begin
      fail("watchdog: cycle limit of the run reached");
      finish_run();
    end
    else if (!idle_wait && cycle - last_event_cycle > longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no progress for %0d cycles (pixels %0d/%0d, map %0d/%0d, records %0d/%0d)",
                     STALL_LIMIT, pixel_head, pixel_tail, map_head, map_tail, expect_head, expect_tail));
      finish_run();
    end
  end

  // PIXEL STREAM
  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      pixel_head++;
      if (pixels_accepted == 0)
        first_pixel_cycle = cycle;
      pixels_accepted++;
      last_pixel_cycle = cycle;
      last_event_cycle = cycle;
    end

    if (stalls && pixel_phase_left == 0) begin
      pixel_random = xorshift(pixel_random);
      pixel_gap_percent = pick_percent(pixel_random, 1'b0);
      pixel_phase_left = 32 + int'(pixel_random[17:8]);
    end
    else if (pixel_phase_left > 0)
      pixel_phase_left--;

    if (stream_restart) begin
      pixel_head = pixel_tail;
      pix_tvalid <= 1'b0;
    end
    else if (!pix_tvalid || pix_tready) begin
      pixel_random = xorshift(pixel_random);
      if (pixel_head < pixel_tail && pixel_random % 100 >= pixel_gap_percent) begin
        pix_tvalid <= 1'b1;
        {pix_tuser, pix_tdata} <= pixel_data[pixel_head];
      end
      else
        pix_tvalid <= 1'b0;
    end
  end

  // MAP STREAM
  always @(posedge clk) begin
    if (map_tvalid && map_tready) begin
      map_head++;
      last_event_cycle = cycle;
      if (map_tdata[12] && map_tdata[13]) begin
        last_entry_cycle[last_entry_tail % RECORD_DEPTH] = cycle;
        last_entry_tail++;
      end
    end

    if (stalls && map_phase_left == 0) begin
      map_random = xorshift(map_random);
      map_gap_percent = pick_percent(map_random, 1'b0);
      map_phase_left = 32 + int'(map_random[17:8]);
    end
    else if (map_phase_left > 0)
      map_phase_left--;

    if (stream_restart) begin
      map_head = map_tail;
      map_tvalid <= 1'b0;
    end
    else if (!map_tvalid || map_tready) begin
      map_random = xorshift(map_random);
      if (map_head < map_tail && map_random % 100 >= map_gap_percent) begin
        map_tvalid <= 1'b1;
        map_tdata <= map_data[map_head];
      end
      else
        map_tvalid <= 1'b0;
    end
  end

  // CANDIDATE STREAM
  always @(posedge clk) begin
    if (reset_acted && rst_n) begin
      if (cand_waiting) begin
        if (!cand_tvalid)
          fail("cand_tvalid fell before the record was taken");
        else if (cand_tdata !== cand_waiting_data)
          fail($sformatf("record changed while waiting: %h became %h", cand_waiting_data, cand_tdata));
      end

      if (cand_tvalid && cand_tready) begin
        record_count++;
        contacts_since_reset++;
        last_event_cycle = cycle;
        if (last_entry_head < last_entry_tail) begin
          if (cycle - last_entry_cycle[last_entry_head % RECORD_DEPTH] > latency_max)
            latency_max = cycle - last_entry_cycle[last_entry_head % RECORD_DEPTH];
          last_entry_head++;
        end
        if (expect_head >= expect_tail)
          fail($sformatf("unexpected record %h", cand_tdata));
        else begin
          if (cand_tdata !== expected[expect_head % RECORD_DEPTH])
            fail($sformatf("record %0d is %h, expected %h", expect_head, cand_tdata,
                           expected[expect_head % RECORD_DEPTH]));
          expect_head++;
        end
      end

      cand_waiting = cand_tvalid && !cand_tready;
      cand_waiting_data = cand_tdata;
    end
    else
      cand_waiting = 1'b0;

    if (stalls) begin
      if (ready_phase_left == 0) begin
        ready_random = xorshift(ready_random);
        ready_percent = pick_percent(ready_random, 1'b1);
        ready_phase_left = 16 + int'(ready_random[16:8]);
      end
      else
        ready_phase_left--;
      ready_random = xorshift(ready_random);
      cand_tready <= ready_random % 100 < ready_percent;
    end
    else
      cand_tready <= 1'b1;
    if (cand_hold)
      cand_tready <= 1'b0;
  end

  // REGISTER PORT CHECKS
  always @(posedge cfg_clk) begin
    if (reset_acted) begin
      if ($isunknown(reg_ack))
        fail("unknown value on reg_ack");
      if (!cfg_rst_n && reg_ack)
        fail("reg_ack high while cfg_rst_n is low");
      if (reg_ack && !ack_previous && !reg_req)
        fail("reg_ack rose without a request");
    end
    ack_previous = reg_ack;
  end

  // REGISTER ACCESS
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    last_event_cycle = cycle;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    register_access(1'b1, address, data, read_data);
    if (read_data !== 32'h0)
      fail($sformatf("write to %h returned read data %h", address, read_data));
  endtask

  task automatic register_check(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    register_access(1'b0, address, 32'h0, read_data);
    if (read_data !== value)
      fail($sformatf("register %h reads %h, expected %h", address, read_data, value));
  endtask

  // Pairs queued ahead of the flush command go out before it.
  task automatic flush_scan();
    logic [31:0] read_data;
    wait_pixels_sent();
    register_write(ADDRESS_CTRL, 32'h1);
    do
      register_access(1'b0, ADDRESS_CTRL, 32'h0, read_data);
    while (read_data[0] === 1'b1);
  endtask

  // WAITS
  task automatic wait_streams_drained();
    while (pixel_head < pixel_tail || map_head < map_tail || pix_tvalid || map_tvalid)
      @(posedge clk);
  endtask

  task automatic wait_pixels_sent();
    while (pixel_head < pixel_tail || pix_tvalid)
      @(posedge clk);
  endtask

  task automatic wait_records();
    int last_count = record_count;
    int quiet = 0;
    while (expect_head < expect_tail && quiet < RECORD_TIMEOUT) begin
      @(posedge clk);
      if (record_count != last_count || pix_tvalid || map_tvalid)
        quiet = 0;
      else
        quiet++;
      last_count = record_count;
    end
    if (expect_head < expect_tail)
      fail($sformatf("missing records: %0d of %0d received", expect_head, expect_tail));
  endtask

  task automatic wait_cycles(int count);
    idle_wait = 1'b1;
    repeat (count)
      @(posedge clk);
    idle_wait = 1'b0;
    last_event_cycle = cycle;
  endtask

  // COMMAND FILE
  task automatic load_commands();
    string   file_name = {cases_folder, test_name, ".hex"};
    int      handle;
    longint  budget = 100000;
    longint  frame_pairs = 65536;
    bit      found_end = 1'b0;

    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      fail({"cannot open ", file_name});
      finish_run();
      return;
    end
    $fclose(handle);

    foreach (commands[index])
      commands[index] = '0;
    $readmemh(file_name, commands);

    // Lines past the end of the file read as zero.
    for (int index = 0; index < COMMAND_DEPTH && !found_end; index++) begin
      logic [7:0]  opcode = commands[index][95:88];
      logic [23:0] argument = commands[index][87:64];
      logic [63:0] data = commands[index][63:0];
      case (opcode)
        OPCODE_PIX, OPCODE_MAP:
          budget += (stalls ? 12 : 3) * (longint'(argument) + 1);
        OPCODE_REC: begin
          expected[expect_tail % RECORD_DEPTH] = data;
          expect_tail++;
          budget += 100;
        end
        OPCODE_REGW: begin
          budget += 300;
          if (argument[7:0] == ADDRESS_GEOMETRY && data[8:0] >= 16 && data[8:0] <= 256 && data[31:16] >= 4)
            frame_pairs = longint'(data[8:0]) * longint'(data[31:16]);
        end
        OPCODE_REGR, OPCODE_WREC, OPCODE_WDRAIN, OPCODE_WSENT, OPCODE_HOLD:
          budget += 300;
        OPCODE_FLUSH:
          budget += 2 * frame_pairs + 5000;
        OPCODE_WIDLE:
          budget += longint'(argument);
        OPCODE_RESET:
          budget += CLEAR_CYCLES + 600;
        OPCODE_END:
          found_end = 1'b1;
        8'h00:
          break;
        default: begin
          fail($sformatf("unknown opcode %h in command %0d of %s", opcode, index, file_name));
          finish_run();
          return;
        end
      endcase
      command_total = index + 1;
    end
    if (!found_end) begin
      fail({file_name, " has no END command"});
      finish_run();
      return;
    end
    cycle_limit = cycle + budget;
    note($sformatf("%s: %0d commands, %0d records expected, cycle limit %0d", file_name, command_total,
                   expect_tail, cycle_limit));
  endtask

  task automatic run_commands();
    for (int index = 0; index < command_total && !finishing; index++) begin
      logic [7:0]  opcode = commands[index][95:88];
      logic [23:0] argument = commands[index][87:64];
      logic [63:0] data = commands[index][63:0];
      case (opcode)
        // the argument repeats the word
        OPCODE_PIX:
          for (int copy = 0; copy <= int'(argument); copy++) begin
            if (pixel_tail >= STREAM_DEPTH) begin
              fail("pixel queue overflow");
              finish_run();
            end
            pixel_data[pixel_tail % STREAM_DEPTH] = data[33:0];
            pixel_tail++;
          end
        OPCODE_MAP:
          for (int copy = 0; copy <= int'(argument); copy++) begin
            if (map_tail >= STREAM_DEPTH) begin
              fail("map queue overflow");
              finish_run();
            end
            map_data[map_tail % STREAM_DEPTH] = data[15:0];
            map_tail++;
          end
        OPCODE_REGW:
          register_write(argument[7:0], data[31:0]);
        OPCODE_REGR:
          register_check(argument[7:0], data[31:0]);
        OPCODE_WREC:
          while (record_count < int'(argument))
            @(posedge clk);
        OPCODE_WDRAIN:
          wait_streams_drained();
        OPCODE_FLUSH:
          flush_scan();
        OPCODE_WIDLE:
          wait_cycles(int'(argument));
        OPCODE_WSENT:
          while (pixel_head < int'(argument) || map_head < int'(data[23:0]))
            @(posedge clk);
        OPCODE_HOLD:
          cand_hold = argument[0];
        OPCODE_RESET: begin
          pulse_resets(1'b1, 1'b0, minimum_length(1'b1, 1'b0));
          wait_cycles(CLEAR_CYCLES + 16);
        end
        OPCODE_END: begin
          wait_records();
          wait_cycles(200);
        end
        default: ;
      endcase
    end
  endtask

  // RESET EXPERIMENT TRAFFIC
  function automatic logic [9:0] class_se(int index);
    logic [9:0] values [4] = '{10'd100, 10'd512, 10'd1023, 10'd7};
    return values[index % 4];
  endfunction

  function automatic logic [9:0] class_bse(int index);
    logic [9:0] values [4] = '{10'd900, 10'd300, 10'd0, 10'd1023};
    return values[index % 4];
  endfunction

  function automatic logic [3:0] class_number(int index);
    return 4'(3 + 4 * (index % 4));
  endfunction

  // A contact of constant samples has zero central moments and means equal to its class mean, so it is
  // scored, is no candidate and leaves its class unchanged whatever FORGET holds.
  task automatic write_classes();
    for (int index = 0; index < 4; index++) begin
      logic [63:0] words [4];
      words[0] = {14'h0, class_bse(index), 8'h0, 14'h0, class_se(index), 8'h0};
      words[1] = 64'h0;
      words[2] = 64'h0;
      words[3] = 64'h0;
      for (int word = 0; word < 4; word++) begin
        register_write(ADDRESS_CLASS_INDEX, {26'h0, class_number(index), 2'(word)});
        register_write(ADDRESS_CLASS_LO, words[word][31:0]);
        register_write(ADDRESS_CLASS_HI, words[word][63:32]);
      end
    end
  endtask

  // Ignored bits carry a pattern to show that they stay ignored.
  task automatic append_scan(int frames, int first_class, ref int slot);
    for (int frame = 0; frame < frames; frame++) begin
      int index = first_class + frame;

      for (int y = 0; y < FRAME_HEIGHT; y++)
        for (int x = 0; x < FRAME_WIDTH; x++) begin
          pixel_data[pixel_tail] = {x == 0 && y == 0, x == 0, 6'h2A, class_bse(index), 6'h15, class_se(index)};
          pixel_tail++;
        end

      for (int contact = 0; contact < 2; contact++) begin
        for (int pair = 0; pair < FRAME_PAIRS / 2; pair++) begin
          map_data[map_tail] = {2'b10, pair == FRAME_PAIRS / 2 - 1, 1'b1, class_number(index), 8'(slot)};
          map_tail++;
        end
        expected[expect_tail % RECORD_DEPTH] = {4'b0000, class_number(index), 8'(slot), class_bse(index), 8'h0,
                                                class_se(index), 8'h0, 12'(FRAME_PAIRS / 2)};
        expect_tail++;
        slot = (slot + 1) % 256;
      end
    end
  endtask

  task automatic restart_streams();
    stream_restart = 1'b1;
    @(posedge clk);
    #(period_ns * 0.25);
    stream_restart = 1'b0;
    pixel_head = 0;
    pixel_tail = 0;
    map_head = 0;
    map_tail = 0;
    expect_head = expect_tail;
    last_entry_head = last_entry_tail;
  endtask

  task automatic scan_and_check(int frames, int first_class, ref int slot, input bit check_contacts);
    append_scan(frames, first_class, slot);
    wait_pixels_sent();
    wait_cycles(16);
    flush_scan();
    wait_records();
    register_check(ADDRESS_STATUS, STATUS_IDLE);
    if (check_contacts)
      register_check(ADDRESS_CONTACTS, 32'(contacts_since_reset));
  endtask

  task automatic wait_pairs_sent(int count);
    while (pixel_head < count && pixel_head < pixel_tail)
      @(posedge clk);
  endtask

  // RESET EXPERIMENTS
  // Each reset is asserted a fraction of a period away from the edges of its own clock.
  task automatic pulse_resets(bit compute, bit configuration, real length_ns);
    if (configuration) begin
      @(posedge cfg_clk);
      #(CFG_PERIOD_NS * 0.3);
    end
    else begin
      @(posedge clk);
      #(period_ns * 0.4);
    end

    if (compute) begin
      rst_n = 1'b0;
      contacts_since_reset = 0;
    end
    if (configuration) begin
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
    end
    #0.1;
    if (compute && (pix_tready || map_tready || cand_tvalid))
      fail("stream ports did not fall at once with rst_n");
    if (configuration && reg_ack)
      fail("reg_ack did not fall at once with cfg_rst_n");

    #(length_ns - 0.1);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  function automatic real minimum_length(bit compute, bit configuration);
    real length = RESET_MINIMUM_NS;
    if (compute && 2.0 * period_ns > length)
      length = 2.0 * period_ns;
    if (configuration && 2.0 * CFG_PERIOD_NS > length)
      length = 2.0 * CFG_PERIOD_NS;
    return length;
  endfunction

  // rst_n in mid-traffic, with the next scan offered through the reset and a register write raised in the
  // first cfg_clk cycle after the release
  task automatic compute_reset_in_traffic(real length_ns, int after_pairs, ref int slot);
    register_write(ADDRESS_FORGET, 32'd11);
    register_write(ADDRESS_MIN_COUNT, 32'd2000);
    append_scan(6, 0, slot);
    wait_pairs_sent(after_pairs);

    fork
      pulse_resets(1'b1, 1'b0, length_ns);
      begin
        @(negedge rst_n);
        #(period_ns * 1.5);
        restart_streams();
        append_scan(3, 1, slot);
      end
    join

    register_write(ADDRESS_GEOMETRY, {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)});
    register_check(ADDRESS_FORGET, FORGET_RESET);
    register_check(ADDRESS_MIN_COUNT, 32'h0);
    wait_pixels_sent();
    wait_cycles(16);
    flush_scan();
    wait_records();
    register_check(ADDRESS_STATUS, STATUS_IDLE);
    register_check(ADDRESS_CONTACTS, 32'(contacts_since_reset));
  endtask

  // rst_n once the request has been sampled by two cfg_clk edges, which is too early for an acknowledge
  task automatic compute_reset_on_request(bit write);
    logic [31:0] read_data;

    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = write ? ADDRESS_FORGET : ADDRESS_ID;
    reg_wdata = 32'd9;
    repeat (2)
      @(posedge cfg_clk);
    #3;
    rst_n = 1'b0;
    contacts_since_reset = 0;
    #(minimum_length(1'b1, 1'b0) + 20.0);
    rst_n = 1'b1;

    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b0);
    if (read_data !== 32'h0)
      fail($sformatf("request ended by rst_n returned read data %h", read_data));

    register_check(ADDRESS_FORGET, FORGET_RESET);
    register_write(ADDRESS_GEOMETRY, {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)});
  endtask

  // cfg_rst_n asserted a given number of cfg_clk cycles after a GEOMETRY write was raised
  task automatic configuration_reset_on_request(int position, logic [31:0] old_value, logic [31:0] new_value,
                                                output logic [31:0] read_value);
    logic [31:0] read_data;

    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDRESS_GEOMETRY;
    reg_wdata = new_value;
    for (int count = 0; count < position; count++) begin
      bit acknowledged;
      @(posedge cfg_clk);
      acknowledged = reg_ack === 1'b1;
      if (count < position - 1) begin
        @(negedge cfg_clk);
        if (acknowledged)
          reg_req = 1'b0;
      end
    end
    #(CFG_PERIOD_NS * 0.3);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    #0.1;
    if (reg_ack)
      fail("reg_ack did not fall at once with cfg_rst_n");
    #(minimum_length(1'b0, 1'b1) - 0.1);
    cfg_rst_n = 1'b1;

    register_access(1'b0, ADDRESS_GEOMETRY, 32'h0, read_data);
    if (read_data !== old_value && read_data !== new_value)
      fail($sformatf("cfg_rst_n at cycle %0d of a write: GEOMETRY reads %h, expected %h or %h", position,
                     read_data, old_value, new_value));
    read_value = read_data;

    wait_cycles(40);
  endtask

  task automatic measure_transfer(output int length);
    bit acknowledged;
    length = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_ID;
    do begin
      @(posedge cfg_clk);
      length++;
      acknowledged = reg_ack === 1'b1;
      if (reg_req && acknowledged) begin
        @(negedge cfg_clk);
        reg_req = 1'b0;
      end
    end
    while (reg_req || acknowledged);
  endtask

  task automatic run_reset_experiments();
    int          slot = 0;
    int          transfer_length;
    logic [31:0] geometry;
    logic [31:0] read_value;

    cycle_limit = cycle + 60000;

    note($sformatf("reset experiment: baseline scan at cycle %0d", cycle));
    write_classes();
    register_write(ADDRESS_GEOMETRY, {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)});
    scan_and_check(4, 0, slot, 1'b1);

    note($sformatf("reset experiment: rst_n alone in traffic at cycle %0d", cycle));
    compute_reset_in_traffic(100.0, 150, slot);
    compute_reset_in_traffic(minimum_length(1'b1, 1'b0), 230, slot);

    note($sformatf("reset experiment: rst_n while a request waits at cycle %0d", cycle));
    compute_reset_on_request(1'b1);
    compute_reset_on_request(1'b0);
    scan_and_check(2, 2, slot, 1'b1);

    note($sformatf("reset experiment: cfg_rst_n alone in traffic at cycle %0d", cycle));
    append_scan(6, 3, slot);
    wait_pairs_sent(120);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDRESS_FORGET;
    reg_wdata = 32'd13;
    repeat (2)
      @(posedge cfg_clk);
    pulse_resets(1'b0, 1'b1, minimum_length(1'b0, 1'b1));
    register_access(1'b0, ADDRESS_FORGET, 32'h0, read_value);
    if (read_value !== FORGET_RESET && read_value !== 32'd13)
      fail($sformatf("FORGET reads %h after cfg_rst_n, expected 4 or d", read_value));
    wait_pixels_sent();
    wait_cycles(16);
    flush_scan();
    wait_records();
    register_check(ADDRESS_CONTACTS, 32'(contacts_since_reset));

    note($sformatf("reset experiment: cfg_rst_n over one transfer at cycle %0d", cycle));
    measure_transfer(transfer_length);
    note($sformatf("register transfer takes %0d cfg_clk cycles", transfer_length));
    geometry = {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)};
    for (int position = 0; position <= transfer_length; position++) begin
      logic [31:0] next = {16'(5 + 3 * position), 16'(17 + position)};
      configuration_reset_on_request(position, geometry, next, read_value);
      geometry = read_value;
    end
    register_write(ADDRESS_GEOMETRY, {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)});
    scan_and_check(2, 0, slot, 1'b1);

    note($sformatf("reset experiment: both resets at their minimum at cycle %0d", cycle));
    append_scan(6, 1, slot);
    wait_pairs_sent(200);
    fork
      pulse_resets(1'b1, 1'b1, minimum_length(1'b1, 1'b1));
      begin
        @(negedge rst_n);
        #(period_ns * 1.5);
        restart_streams();
        append_scan(3, 2, slot);
      end
    join
    register_write(ADDRESS_GEOMETRY, {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)});
    register_check(ADDRESS_FORGET, FORGET_RESET);
    wait_pixels_sent();
    wait_cycles(16);
    flush_scan();
    wait_records();
    register_check(ADDRESS_CONTACTS, 32'(contacts_since_reset));

    note($sformatf("reset experiment: random resets in traffic at cycle %0d", cycle));
    for (int trial = 0; trial < 4; trial++) begin
      bit  compute;
      bit  configuration;
      int  delay;
      real length_ns;

      reset_random = xorshift(reset_random);
      compute = reset_random % 3 != 1;
      configuration = reset_random % 3 != 0;
      reset_random = xorshift(reset_random);
      delay = 40 + int'(reset_random % 500);
      reset_random = xorshift(reset_random);
      length_ns = minimum_length(compute, configuration) + real'(reset_random % 160);
      note($sformatf("random reset %0d: rst_n %0d, cfg_rst_n %0d, after %0d cycles, %0.1f ns", trial, compute,
                     configuration, delay, length_ns));

      append_scan(8, trial, slot);
      wait_cycles(delay);
      fork
        pulse_resets(compute, configuration, length_ns);
        if (compute) begin
          @(negedge rst_n);
          #(period_ns * 1.5);
          restart_streams();
          append_scan(2, trial + 1, slot);
        end
      join
      if (compute)
        register_write(ADDRESS_GEOMETRY, {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)});
      wait_pixels_sent();
      wait_cycles(16);
      flush_scan();
      wait_records();
      register_check(ADDRESS_STATUS, STATUS_IDLE);
      register_check(ADDRESS_CONTACTS, 32'(contacts_since_reset));
    end

    // scan_mode takes the resets past their synchronizers, and the block must run as before with scan_en low
    note($sformatf("reset experiment: both resets in scan mode at cycle %0d", cycle));
    scan_mode = 1'b1;
    pulse_resets(1'b1, 1'b1, minimum_length(1'b1, 1'b1));
    register_write(ADDRESS_GEOMETRY, {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)});
    scan_and_check(2, 1, slot, 1'b1);
    scan_mode = 1'b0;
  endtask

  // MAIN SEQUENCE
  task automatic apply_resets(real length_ns);
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(length_ns);
    reset_acted = 1'b1;
    #(length_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    contacts_since_reset = 0;
    last_event_cycle = cycle;
  endtask

  task automatic run_test();
    int unsigned hash;
    string       pattern;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
      return;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_folder));
    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/")
      cases_folder = {cases_folder, "/"};
    stalls = test_name == "stalls" || $test$plusargs("stalls");

    // Stall mode seeds its patterns and the cfg_clk phase as the stalls test does, so that +stalls +seed=N
    // gives another case exactly the pattern of the stalls run with that seed.
    pattern = stalls ? "stalls" : test_name;
    hash = seed * 32'd2654435761;
    foreach (pattern[index])
      hash = hash * 31 + int'(pattern[index]);
    cfg_phase_ns = real'(hash % 997) / 997.0 * CFG_PERIOD_NS;
    pixel_random = hash | 32'h1;
    map_random = xorshift(pixel_random ^ 32'h5A5A_0F0F);
    ready_random = xorshift(map_random ^ 32'h3C3C_F0F0);
    reset_random = xorshift(ready_random ^ 32'h1234_5678);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, cfg_clk phase %0.3f ns", test_name, seed, period_ns,
                   cfg_phase_ns));

    // clocks
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(CFG_PERIOD_NS / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
    join_none

    // A design that starts in a random state may already hold its synchronized resets low, and then no
    // flop sees a reset edge. The resets are therefore pulsed once before the reset that counts.
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #100;
    apply_resets(200.0);

    if (test_name == "resets") begin
      run_reset_experiments();
      apply_resets(100.0);
      restart_streams();
      expect_head = 0;
      expect_tail = 0;
      record_count = 0;
      last_entry_head = 0;
      last_entry_tail = 0;
      latency_max = 0;
      pixels_accepted = 0;
    end

    load_commands();
    run_commands();

    if (test_name == "workload" && !finishing) begin
      if (pixels_accepted == 0)
        fail("no pixel pair accepted");
      else
        $display("FIGURE pixels_per_kcycle %0d",
                 1000 * pixels_accepted / (last_pixel_cycle - first_pixel_cycle + 1));
      $display("FIGURE record_latency_max %0d", latency_max);
    end
    finish_run();
  endtask

  initial
    run_test();

endmodule
