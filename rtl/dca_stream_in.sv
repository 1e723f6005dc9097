// Four-entry input FIFO for one AXI4-Stream with a registered ready.
module dca_stream_in #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n, // rst_n asserted at once, for s_tready
  input  logic             accept,     // ready may be raised next cycle
  input  logic             s_tvalid,
  output logic             s_tready,
  input  logic [WIDTH-1:0] s_tdata,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             empty,      // nothing stored and nothing in flight
  output logic             arrival     // a transfer taken at the last edge lands now
);

  // INPUT REGISTER
  // The port lands in plain flops. A transfer is qualified one cycle later
  // with the ready that was driven, so no logic sits ahead of them.
  logic             in_tvalid;
  logic             in_tready;
  logic             ready;      // s_tready for the logic behind the port
  logic [WIDTH-1:0] in_data;
  logic             in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tvalid <= 1'b0;
      in_tready <= 1'b0;
      in_data   <= '0;
    end else begin
      in_tvalid <= s_tvalid;
      in_tready <= ready;
      in_data   <= s_tdata;
    end
  end

  assign in_valid = in_tvalid & in_tready;
  assign arrival  = in_valid;

  // STORAGE
  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       stored;
  logic [2:0]       stored_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
      write_pointer <= 2'd0;
    end else if (in_valid) begin
      entry[write_pointer] <= in_data;
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  assign stored_next = stored + {2'd0, in_valid} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 3'd0;
    end else begin
      stored <= stored_next;
    end
  end

  assign head_valid = (stored != 3'd0);
  assign head_data  = entry[read_pointer];
  assign empty      = (stored == 3'd0) & ~in_valid;

  // READY
  // Ready counts a transfer whenever it was offered, so the four entries
  // cover the pair in the input register and one more in the next cycle.
  logic [2:0] committed;

  assign committed = stored_next + {2'd0, ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accept & (committed <= 3'd3);
    end
  end

  // The port's copy is cleared as soon as rst_n falls, so that no transfer is
  // taken while the logic behind it waits for its reset at a clock edge.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= accept & (committed <= 3'd3);
    end
  end

endmodule
