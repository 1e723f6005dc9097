// Candidate record FIFO and stream output.
module dca_cand_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,     // rst_n asserted at once, for cand_tvalid
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [62:0] record,

  output logic        cand_tvalid,
  input  logic        cand_tready,
  output logic [63:0] cand_tdata,
  output logic        cand_room,

  output logic        count_contact,
  output logic        count_candidate,
  output logic        count_unscored
);

  // The head record sits in the output register, so the queue behind it
  // holds seven and the FIFO eight in all.
  localparam int QUEUE = 7;

  // OCCUPANCY
  logic       head_full;      // cand_tvalid for the logic behind the port
  logic       pop;
  logic       queue_empty;
  logic       load_head;
  logic       push_queue;
  logic       pull_queue;
  logic [2:0] queued;
  logic [2:0] queued_next;
  logic [3:0] total_next;
  logic [2:0] write_index;
  logic [2:0] read_index;

  assign pop         = head_full & cand_tready;
  assign queue_empty = queued == '0;
  assign pull_queue  = pop & ~queue_empty;
  assign load_head   = record_valid & (~head_full | (pop & queue_empty)) | pull_queue;
  assign push_queue  = record_valid & ~(~head_full | (pop & queue_empty));
  assign queued_next = queued + 3'(push_queue) - 3'(pull_queue);
  assign total_next  = {1'b0, queued_next} + {3'd0, load_head | (head_full & ~pop)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= '0;
      write_index <= '0;
      read_index  <= '0;
      head_full   <= 1'b0;
      cand_room   <= 1'b1;
    end else begin
      queued      <= queued_next;
      head_full   <= load_head | (head_full & ~pop);
      cand_room   <= total_next <= 4'd4;
      if (push_queue) begin
        write_index <= (write_index == 3'(QUEUE - 1)) ? '0 : write_index + 3'd1;
      end
      if (pull_queue) begin
        read_index <= (read_index == 3'(QUEUE - 1)) ? '0 : read_index + 3'd1;
      end
    end
  end

  // The port's copy is cleared as soon as rst_n falls, so that no record is
  // offered while the logic behind it waits for its reset at a clock edge.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      cand_tvalid <= 1'b0;
    end else begin
      cand_tvalid <= load_head | (head_full & ~pop);
    end
  end

  // QUEUE STORAGE
  logic [62:0] entries [QUEUE];

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic        entry_clk;
    logic [62:0] entry;

    dca_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push_queue & (write_index == 3'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= record;
      end
    end

    assign entries[i] = entry;
  end

  // OUTPUT REGISTER
  // cand_tready arrives late in the cycle, so both possible next heads are
  // formed without it and it only selects between them.
  logic [62:0] head;
  logic [62:0] queue_out;
  logic [62:0] head_taken;
  logic [62:0] head_kept;

  assign queue_out  = entries[read_index];
  assign head_taken = (head_full & ~queue_empty) ? queue_out : record;
  assign head_kept  = head_full ? head : record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= cand_tready ? head_taken : head_kept;
    end
  end

  assign cand_tdata = {1'b0, head};

  // COUNTER PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_contact   <= 1'b0;
      count_candidate <= 1'b0;
      count_unscored  <= 1'b0;
    end else begin
      count_contact   <= record_valid;
      count_candidate <= record_valid & record[60];
      count_unscored  <= record_valid & record[61];
    end
  end

endmodule
