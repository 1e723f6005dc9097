// Candidate record FIFO and stream output.
module dca_cand_out (
  input  logic        clk,
  input  logic        rst_n,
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

  assign pop         = cand_tvalid & cand_tready;
  assign queue_empty = queued == '0;
  assign pull_queue  = pop & ~queue_empty;
  assign load_head   = record_valid & (~cand_tvalid | (pop & queue_empty)) | pull_queue;
  assign push_queue  = record_valid & ~(~cand_tvalid | (pop & queue_empty));
  assign queued_next = queued + 3'(push_queue) - 3'(pull_queue);
  assign total_next  = {1'b0, queued_next} + {3'd0, load_head | (cand_tvalid & ~pop)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= '0;
      write_index <= '0;
      read_index  <= '0;
      cand_tvalid <= 1'b0;
      cand_room   <= 1'b1;
    end else begin
      queued      <= queued_next;
      cand_tvalid <= load_head | (cand_tvalid & ~pop);
      cand_room   <= total_next <= 4'd4;
      if (push_queue) begin
        write_index <= (write_index == 3'(QUEUE - 1)) ? '0 : write_index + 3'd1;
      end
      if (pull_queue) begin
        read_index <= (read_index == 3'(QUEUE - 1)) ? '0 : read_index + 3'd1;
      end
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
  // cand_tready arrives late in the cycle, so it only selects and enables the
  // head register here. A clock gate would need it earlier still.
  logic [62:0] head;
  logic [62:0] queue_out;

  assign queue_out = entries[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (load_head) begin
      head <= pull_queue ? queue_out : record;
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
