// One moment sum of the bank, from its capture register to its write register.
module dca_moment_lane #(
  parameter int WIDTH           = 32,
  parameter int INCREMENT_WIDTH = 20
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [WIDTH-1:0]           read_data,       // SRAM port A DOUT
  input  logic [3:0]                 select_next,     // one-hot: capture, f1, f2, f3
  input  logic [INCREMENT_WIDTH-1:0] increment_next,
  input  logic                       keep_next,       // valid and not last
  output logic [WIDTH-1:0]           total,           // f1, the sum of the last add
  output logic [WIDTH-1:0]           write_data       // SRAM port B DIN
);

  logic [WIDTH-1:0]           captured;
  logic [3:0]                 select;
  logic [INCREMENT_WIDTH-1:0] increment;
  logic                       keep;
  logic                       keep_write;
  logic [WIDTH-1:0]           sum;
  logic [WIDTH-1:0]           f1;
  logic [WIDTH-1:0]           f2;
  logic [WIDTH-1:0]           f3;
  logic [WIDTH-1:0]           selected;

  // CAPTURE STAGE

  // DOUT lands here with no gate in front, because the macro leaves about 1 ns of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured  <= '0;
      increment <= '0;
    end else begin
      captured  <= read_data;
      increment <= increment_next;
    end
  end

  // Every lane keeps its own select and clear flops next to its adder.
  // Without keep, synthesis merges the equal copies of all lanes into one
  // flop whose loads span the whole moment column, and the loop misses.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select     <= '0;
      keep       <= 1'b0;
      keep_write <= 1'b0;
    end else begin
      select     <= select_next;
      keep       <= keep_next;
      keep_write <= keep;
    end
  end

  // ADD STAGE

  // This loop closes in one cycle with no exception. It holds only the select
  // and the adder. The clear of a finished slot is applied to the written
  // value after f1, and a pixel that follows a last pixel of its slot at
  // distance 1 selects nothing, so it starts from zero.
  assign selected = ({WIDTH{select[0]}} & captured)
                  | ({WIDTH{select[1]}} & f1)
                  | ({WIDTH{select[2]}} & f2)
                  | ({WIDTH{select[3]}} & f3);

  assign sum = selected + WIDTH'(increment);

  // WRITE STAGE AND FORWARDING

  // Idle cycles write zero too, which the sweep after reset relies on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1 <= '0;
      f2 <= '0;
      f3 <= '0;
    end else begin
      f1 <= sum;
      f2 <= write_data;
      f3 <= f2;
    end
  end

  assign write_data = f1 & {WIDTH{keep_write}};
  assign total      = f1;

endmodule
