// Register port crossing between cfg_clk and clk, a level handshake each way.
module dca_reg_cdc (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        compute_rst_n_cfg,
  input  logic        port_rst_n,    // cfg_rst_n asserted at once, for reg_ack
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,       // configuration reset in clk, in step
  output logic        req,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        done,
  input  logic [31:0] rdata
);

  // CFG_CLK SIGNALS

  logic        request_in;     // reg_req registered
  logic        acked;          // reg_ack for the logic behind the port
  logic        compute_ready;  // compute domain out of reset
  logic        pending;        // launched, not yet answered
  logic        cancel;         // the compute domain was reset while pending
  logic        request;        // request level towards clk
  logic        ack_seen;       // acknowledge level in cfg_clk
  logic        launch;
  logic        answer;
  logic        link_rst_n;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;

  // CLK SIGNALS

  logic        request_seen;   // request level in clk
  logic        capture;
  logic        waiting;
  logic        acknowledge;    // acknowledge level towards cfg_clk
  logic [31:0] held_rdata;

  // CFG_CLK HALF

  // Two stages take the compute reset as it stood at the edge that launched
  // reg_req. A request raised before rst_n fell is then cancelled, and one
  // raised after it waits for the release.
  dca_sync u_compute_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (compute_rst_n_cfg),
    .q     (compute_ready)
  );

  dca_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  assign launch = request_in & compute_ready & ~pending & ~acked & ~ack_seen;

  // A compute reset answers a pending request with 0 once the domain is back.
  assign answer = pending & ~acked & compute_ready & (cancel ? ~ack_seen : ack_seen);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_in <= 1'b0;
      pending    <= 1'b0;
      cancel     <= 1'b0;
      acked    <= 1'b0;
    end else begin
      request_in <= reg_req;

      if (launch) begin
        pending <= 1'b1;
      end else if (acked) begin
        pending <= 1'b0;
      end

      if (!pending || acked) begin
        cancel <= 1'b0;
      end else if (!compute_ready) begin
        cancel <= 1'b1;
      end

      // Only this flop samples the compute reset directly, so no answer goes
      // out after rst_n has fallen. The read data is loaded either way.
      if (answer && compute_rst_n_cfg) begin
        acked <= 1'b1;
      end else if (!request_in) begin
        acked <= 1'b0;
      end
    end
  end

  // The port's copy falls as soon as cfg_rst_n falls, while the logic behind
  // it takes the reset at a clock edge.
  always_ff @(posedge cfg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else if (answer && compute_rst_n_cfg) begin
      reg_ack <= 1'b1;
    end else if (!request_in) begin
      reg_ack <= 1'b0;
    end
  end

  // The level is cleared by a compute reset at once, so the compute side never
  // finds a stale request when it comes out of reset.
  assign link_rst_n = cfg_rst_n & compute_rst_n_cfg;

  always_ff @(posedge cfg_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acked && !request_in) begin
      request <= 1'b0;
    end
  end

  // The held copies have no reset, so a configuration reset never changes the
  // address and data that the compute side may be sampling.
  always_ff @(posedge cfg_clk) begin
    if (launch) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // ANSWER
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
    end else if (answer) begin
      reg_rdata <= cancel ? '0 : held_rdata;
    end
  end

  // CLK HALF
  // The configuration reset clears this half only at a clk edge, so the
  // register file never samples req while it falls. The request level is
  // already low when the clear ends, as it drops with cfg_rst_n.
  dca_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen & ~req & ~waiting & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req         <= 1'b0;
      waiting     <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!clear_n) begin
      req         <= 1'b0;
      waiting     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      req <= capture;

      if (req) begin
        waiting <= 1'b1;
      end else if (done) begin
        waiting <= 1'b0;
      end

      if (waiting && done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // No reset here either, for the same reason as the held copies. A request
  // still queued in the register file after a configuration reset is executed
  // from these.
  always_ff @(posedge clk) begin
    if (capture) begin
      we    <= held_we;
      addr  <= held_addr;
      wdata <= held_wdata;
    end
  end

  // Without reset as well, so a compute reset cannot disturb the word while
  // the cfg_clk half is loading it.
  always_ff @(posedge clk) begin
    if (waiting && done) begin
      held_rdata <= rdata;
    end
  end

endmodule
