// List writer
module list_writer
  import bin_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tile_valid,
  input  logic               tile_marker,
  input  logic [7:0]         tile_list,
  input  logic [ENTRY_W-1:0] tile_entry,
  output logic               tile_accept,
  input  logic               spill_room,
  output logic               spill_push,
  output logic               spill_last,
  output logic [PSP_W-1:0]   spill_word,
  output logic               write_valid,
  output logic [2:0]         write_slot,
  output logic [7:0]         write_list,
  output logic [ENTRY_W-1:0] write_entry,
  output logic               marker_taken,
  output logic [15:0]        marker_threshold,
  output logic               pass_binned,
  input  logic               release_pass,
  output logic [3:0]         fill_counts [LISTS],
  output logic               busy
);

  // W1 stage
  logic               stage1_valid;
  logic               stage1_marker;
  logic [7:0]         stage1_list;
  logic [ENTRY_W-1:0] stage1_entry;
  logic [3:0]         stage1_count;

  // Last count update, for the W2-to-W1 bypass
  logic       previous_valid;
  logic [7:0] previous_list;
  logic [3:0] previous_count;

  // Decide the slot in W2
  logic       bypass;
  logic [3:0] current_count;
  logic [3:0] next_count;
  logic       list_full;
  logic       stage1_done;
  logic       count_write;

  assign bypass = previous_valid && previous_list == stage1_list;
  assign current_count = bypass ? previous_count : stage1_count;
  assign next_count = current_count + 4'd1;
  assign list_full = current_count[3];
  assign stage1_done = stage1_valid;
  assign count_write = stage1_done && !stage1_marker && !list_full;

  // Take an entry only while the spill queue has room for it, so W2 never stalls
  // Take no entry behind a marker until the drain has released the banks
  assign tile_accept = spill_room && !pass_binned && !(stage1_valid && stage1_marker);

  // Read the fill count through the 256-way select
  logic [3:0] count_read;

  assign count_read = fill_counts[tile_list];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_marker <= 1'b0;
      stage1_list <= '0;
      stage1_entry <= '0;
      stage1_count <= '0;
    end else if (tile_accept) begin
      stage1_valid <= tile_valid;
      stage1_marker <= tile_marker;
      stage1_list <= tile_list;
      stage1_entry <= tile_entry;
      stage1_count <= count_read;
    end else begin
      stage1_valid <= 1'b0;
    end
  end

  // Update the bypass and the pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_list <= '0;
      previous_count <= '0;
      pass_binned <= 1'b0;
    end else if (release_pass) begin
      previous_valid <= 1'b0;
      pass_binned <= 1'b0;
    end else if (stage1_done) begin
      previous_valid <= !stage1_marker;
      previous_list <= stage1_list;
      previous_count <= list_full ? current_count : next_count;
      pass_binned <= stage1_marker;
    end
  end

  // Register the bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_slot <= '0;
      write_list <= '0;
      write_entry <= '0;
    end else begin
      write_valid <= count_write;
      write_slot <= current_count[2:0];
      write_list <= stage1_list;
      write_entry <= stage1_entry;
    end
  end

  // Spill a ninth entry, or the end-of-pass word at the marker
  assign spill_push = stage1_done && (stage1_marker || list_full);
  assign spill_last = stage1_marker;
  assign spill_word = stage1_marker ? '0 : {stage1_list, stage1_entry};
  assign marker_taken = stage1_done && stage1_marker;
  assign marker_threshold = stage1_entry[15:0];

  // Fill counts, one clock gate per slice
  for (genvar s = 0; s < NUM_SLICES; s++) begin : slice_counts
    logic slice_enable;
    logic slice_clock;

    assign slice_enable = !rst_n || release_pass || (count_write && stage1_list[7:4] == 4'(s));

    clock_gate gate (
      .clk         (clk),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    for (genvar t = 0; t < TILES; t++) begin : tile_count
      logic [3:0] value;

      always_ff @(posedge slice_clock) begin
        if (!rst_n || release_pass) begin
          value <= '0;
        end else if (count_write && stage1_list == 8'(s * TILES + t)) begin
          value <= next_count;
        end
      end

      assign fill_counts[s * TILES + t] = value;
    end
  end

  assign busy = stage1_valid || write_valid;

endmodule
