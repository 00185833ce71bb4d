// Broadcast to the partitions

module broadcast
  import bin_pkg::*;
#(
  parameter int QUEUE_DEPTH = 10
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // entries from the quantizer
  input  logic                 entry_valid,
  input  logic [75:0]          entry_data,
  output logic                 entry_release,

  // shared word, one valid for each partition
  output logic [NUM_PARTS-1:0] bc_valid,
  output logic [BC_W-1:0]      bc_data,
  input  logic [NUM_PARTS-1:0] bc_credit,

  output logic                 idle
);

  localparam int CREDIT_W = $clog2(INTAKE_DEPTH + 1);

  logic                 head_valid;
  logic [75:0]          head_data;
  logic                 head_last;
  logic                 head_kept;
  logic [NUM_PARTS-1:0] head_groups;
  logic [49:0]          head_word;
  logic [15:0]          head_threshold;
  logic                 word_sent;
  logic                 marker_turn;
  logic [NUM_PARTS-1:0] need;
  logic [NUM_PARTS-1:0] has_credit;
  logic                 send;
  logic                 pop;
  logic [BC_W-1:0]      next_word;
  logic                 word_clock;
  logic [CREDIT_W-1:0]  credit [NUM_PARTS];

  // entry queue, slots reserved by the quantizer
  sync_fifo #(
    .WIDTH (76),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (entry_valid),
    .push_data  (entry_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign head_last = head_data[75];
  assign head_kept = head_data[74];
  assign head_groups = head_data[73:66];
  assign head_word = head_data[65:16];
  assign head_threshold = head_data[15:0];

  // A kept last beat sends its word first and then the marker. A dropped or empty
  // last beat sends only the marker.
  assign marker_turn = head_last && (word_sent || !head_kept);
  assign need = marker_turn ? {NUM_PARTS{1'b1}} : head_groups;
  assign send = head_valid && ((need & ~has_credit) == '0);
  assign pop = send && (marker_turn || !head_last);
  assign entry_release = pop;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_sent <= 1'b0;
    end else if (pop) begin
      word_sent <= 1'b0;
    end else if (send) begin
      word_sent <= 1'b1;
    end
  end

  // credits, one for each intake queue entry
  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_credit
    logic [CREDIT_W-1:0] credit_next;

    always_comb begin
      credit_next = credit[p];
      if (send && need[p] && !bc_credit[p]) begin
        credit_next = credit[p] - CREDIT_W'(1);
      end
      if (bc_credit[p] && !(send && need[p])) begin
        credit_next = credit[p] + CREDIT_W'(1);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_W'(INTAKE_DEPTH);
        has_credit[p] <= 1'b1;
      end else begin
        credit[p] <= credit_next;
        has_credit[p] <= (credit_next != '0);
      end
    end
  end

  // marker carries the pass's threshold in the id field
  assign next_word = marker_turn ? {1'b1, 34'd0, head_threshold} : {1'b0, head_word};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= send ? need : '0;
    end
  end

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    bc_data <= next_word;
  end

  assign idle = !head_valid && (bc_valid == '0) && !word_sent;

endmodule
