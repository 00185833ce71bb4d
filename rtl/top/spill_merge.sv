// Spill merge

module spill_merge
  import bin_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // partition spill streams
  input  logic [NUM_PARTS-1:0]            part_valid,
  input  logic [NUM_PARTS-1:0]            part_last,
  input  logic [NUM_PARTS-1:0][PSP_W-1:0] part_data,
  output logic [NUM_PARTS-1:0]            part_credit,

  // merged stream
  output logic                            sp_valid,
  input  logic                            sp_ready,
  output logic                            sp_last,
  output logic [SP_W-1:0]                 sp_data,

  output logic [NUM_PARTS-1:0]            overflow_increment,
  output logic                            idle
);

  localparam int WORD_W = SP_W + 1;

  logic [NUM_PARTS-1:0]             head_valid;
  logic [NUM_PARTS-1:0][PSP_W:0]    head_word;
  logic [NUM_PARTS-1:0]             grant;
  logic [NUM_PARTS-1:0]             pop;
  logic [2:0]                       pointer;
  logic [2:0]                       grant_index;
  logic                             issue;
  logic [WORD_W-1:0]                issue_word;

  logic                             skid_write_pointer;
  logic                             skid_read_pointer;
  logic [1:0]                       skid_count;
  logic [1:0]                       skid_count_next;
  logic                             skid_room;
  logic                             skid_pop;
  logic [WORD_W-1:0]                skid_entry [2];
  logic [1:0]                       skid_clock;
  logic                             output_clock;

  // One buffer entry for each credit. The partitions drive their spill ports from
  // flops, so words go straight into the buffers.
  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_part
    sync_fifo #(
      .WIDTH (PSP_W + 1),
      .DEPTH (SPILL_CREDITS)
    ) u_buffer (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (part_valid[p]),
      .push_data  ({part_last[p], part_data[p]}),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_word[p])
    );
  end

  // round robin from the partition after the last one served
  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int offset = NUM_PARTS - 1; offset >= 0; offset--) begin
      if (head_valid[3'(pointer + 3'(offset))]) begin
        grant = '0;
        grant[3'(pointer + 3'(offset))] = 1'b1;
        grant_index = 3'(pointer + 3'(offset));
      end
    end
  end

  assign issue = skid_room && (head_valid != '0);
  assign pop = issue ? grant : '0;

  // end-of-pass words carry only the partition
  always_comb begin
    issue_word = '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (grant[p]) begin
        issue_word = {head_word[p][PSP_W], 3'(p), head_word[p][PSP_W] ? PSP_W'(0) : head_word[p][PSP_W-1:0]};
      end
    end
  end

  // credits back and overflow counts
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pointer <= '0;
      part_credit <= '0;
      overflow_increment <= '0;
    end else begin
      if (issue) begin
        pointer <= grant_index + 3'd1;
      end
      part_credit <= pop;
      for (int p = 0; p < NUM_PARTS; p++) begin
        overflow_increment[p] <= pop[p] && !head_word[p][PSP_W];
      end
    end
  end

  // two-entry skid ahead of the output register
  assign skid_pop = (skid_count != 2'd0) && (!sp_valid || sp_ready);

  always_comb begin
    skid_count_next = skid_count;
    if (issue && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop && !issue) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      skid_room <= 1'b1;
    end else begin
      if (issue) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count_next;
      skid_room <= (skid_count_next != 2'd2);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (issue && (skid_write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[i])
    );

    logic [WORD_W-1:0] value;

    always_ff @(posedge skid_clock[i]) begin
      value <= issue_word;
    end

    assign skid_entry[i] = value;
  end

  // output register, held while sp_ready is low
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sp_valid <= 1'b0;
    end else if (!sp_valid || sp_ready) begin
      sp_valid <= (skid_count != 2'd0);
    end
  end

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (skid_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      sp_last <= 1'b0;
      sp_data <= '0;
    end else begin
      sp_last <= skid_entry[skid_read_pointer][SP_W];
      sp_data <= skid_entry[skid_read_pointer][SP_W-1:0];
    end
  end

  assign idle = (head_valid == '0) && (skid_count == 2'd0) && !sp_valid;

endmodule
