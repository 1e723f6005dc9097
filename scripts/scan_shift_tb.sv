// Shifts a random pattern through every scan chain of the netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [31:0] pix_tdata = '0;
  logic [1:0]  pix_tuser = '0;
  logic        map_tvalid = 1'b0;
  logic        map_tready;
  logic [15:0] map_tdata = '0;
  logic        cand_tvalid;
  logic        cand_tready = 1'b0;
  logic [63:0] cand_tdata;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dubbo_dca dut (.*);

  int length [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  bit pattern [CHAINS][$];

  // Both clocks run together at the 40 ns shift period. The resets stay
  // released, because scan mode drives every flop's reset from the ports.
  initial begin
    int seed;
    int cycles;
    int position;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      for (int index = 0; index < length[chain] + EXTRA; index++) begin
        pattern[chain].push_back(1'($urandom));
      end
      errors[chain] = 0;
      first_error[chain] = -1;
      cycles = (2 * length[chain] + EXTRA > cycles) ? 2 * length[chain] + EXTRA : cycles;
    end

    // SHIFT
    // Bit k of a pattern must appear at scan_out after exactly length + k
    // rising edges. The first length bits fill the chain, so every flop
    // carries random data before the check ends.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < pattern[chain].size()) ? pattern[chain][cycle] : 1'b0;
      end
      #20;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #20;
      clk = 1'b0;
      cfg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle + 1 - length[chain];
        if (position >= 0 && position < pattern[chain].size() && scan_out[chain] !== pattern[chain][position]) begin
          if (errors[chain] == 0) begin
            first_error[chain] = position;
          end
          errors[chain]++;
        end
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d checked %0d errors %0d first %0d", chain, length[chain],
               pattern[chain].size(), errors[chain], first_error[chain]);
    end
    $finish;
  end

endmodule
