// Binner partition
module bin_engine
  import bin_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic [2:0]             part_id,
  input  logic                   bc_valid,
  input  logic [BC_W-1:0]        bc_data,
  output logic                   bc_credit,
  output logic                   sp_valid,
  output logic                   sp_last,
  output logic [PSP_W-1:0]       sp_data,
  input  logic                   sp_credit,
  output logic                   rc_valid,
  input  logic                   rc_ready,
  output logic                   rc_last,
  output logic                   rc_end,
  output logic [RC_W-1:0]        rc_data,
  input  logic                   rt_valid,
  input  logic [RT_W-1:0]        rt_data,
  input  logic                   tr_req,
  input  logic [6:0]             tr_addr,
  output logic                   tr_ack,
  output logic [31:0]            tr_data,
  input  logic                   cfg_skip,
  output logic                   st_idle,
  output logic                   st_drain,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  // Register the strap
  logic [2:0] part;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      part <= '0;
    end else begin
      part <= part_id;
    end
  end

  // Intake queue
  logic               head_valid;
  logic               head_marker;
  logic [1:0]         head_y_max;
  logic [1:0]         head_y_min;
  logic [1:0]         head_x_max;
  logic [1:0]         head_x_min;
  logic [3:0]         head_slice;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_pop;
  logic               intake_busy;

  intake_queue intake (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .part_id     (part),
    .bc_valid    (bc_valid),
    .bc_data     (bc_data),
    .bc_credit   (bc_credit),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_marker (head_marker),
    .head_y_max  (head_y_max),
    .head_y_min  (head_y_min),
    .head_x_max  (head_x_max),
    .head_x_min  (head_x_min),
    .head_slice  (head_slice),
    .head_entry  (head_entry),
    .busy        (intake_busy)
  );

  // Tile expander
  logic               tile_valid;
  logic               tile_marker;
  logic [7:0]         tile_list;
  logic [ENTRY_W-1:0] tile_entry;
  logic               tile_accept;

  tile_expander expander (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_marker (head_marker),
    .head_y_max  (head_y_max),
    .head_y_min  (head_y_min),
    .head_x_max  (head_x_max),
    .head_x_min  (head_x_min),
    .head_slice  (head_slice),
    .head_entry  (head_entry),
    .pop         (head_pop),
    .tile_valid  (tile_valid),
    .tile_marker (tile_marker),
    .tile_list   (tile_list),
    .tile_entry  (tile_entry),
    .tile_accept (tile_accept)
  );

  // List writer
  logic               spill_room;
  logic               spill_push;
  logic               spill_last;
  logic [PSP_W-1:0]   spill_word;
  logic               write_valid;
  logic [2:0]         write_slot;
  logic [7:0]         write_list;
  logic [ENTRY_W-1:0] write_entry;
  logic               marker_taken;
  logic [15:0]        marker_threshold;
  logic               pass_binned;
  logic               release_pass;
  logic [3:0]         fill_counts [LISTS];
  logic               writer_busy;

  list_writer writer (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tile_valid       (tile_valid),
    .tile_marker      (tile_marker),
    .tile_list        (tile_list),
    .tile_entry       (tile_entry),
    .tile_accept      (tile_accept),
    .spill_room       (spill_room),
    .spill_push       (spill_push),
    .spill_last       (spill_last),
    .spill_word       (spill_word),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_list       (write_list),
    .write_entry      (write_entry),
    .marker_taken     (marker_taken),
    .marker_threshold (marker_threshold),
    .pass_binned      (pass_binned),
    .release_pass     (release_pass),
    .fill_counts      (fill_counts),
    .busy             (writer_busy)
  );

  // Spill queue
  logic spill_busy;

  spill_queue spill (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .push      (spill_push),
    .push_last (spill_last),
    .push_word (spill_word),
    .room      (spill_room),
    .sp_valid  (sp_valid),
    .sp_last   (sp_last),
    .sp_data   (sp_data),
    .sp_credit (sp_credit),
    .busy      (spill_busy)
  );

  // Drain controller
  logic [15:0]      masks [TILES];
  logic [TILES-1:0] dead;
  logic             return_taken;
  logic             drain_start;
  logic [15:0]      drain_threshold;
  logic             buffer_popped;
  logic             read_valid;
  logic             list_valid;
  logic             list_end;
  logic [3:0]       list_length;
  logic [15:0]      list_mask;
  logic [3:0]       list_slice;
  logic [3:0]       list_tile;
  logic             draining;
  logic             outstanding_zero;

  drain_control drain (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .cfg_skip         (cfg_skip),
    .fill_counts      (fill_counts),
    .pass_binned      (pass_binned),
    .marker_taken     (marker_taken),
    .marker_threshold (marker_threshold),
    .release_pass     (release_pass),
    .masks            (masks),
    .dead             (dead),
    .return_taken     (return_taken),
    .drain_start      (drain_start),
    .drain_threshold  (drain_threshold),
    .buffer_popped    (buffer_popped),
    .read_valid       (read_valid),
    .list_valid       (list_valid),
    .list_end         (list_end),
    .list_length      (list_length),
    .list_mask        (list_mask),
    .list_slice       (list_slice),
    .list_tile        (list_tile),
    .draining         (draining),
    .outstanding_zero (outstanding_zero)
  );

  // List banks
  logic [ENTRY_W-1:0] bank_data [SLOTS];

  list_banks banks (
    .clk         (clk_core),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_list  (write_list),
    .write_entry (write_entry),
    .read_valid  (read_valid),
    .read_list   ({list_slice, list_tile}),
    .bank_data   (bank_data)
  );

  // Sorter
  logic               sorted_valid;
  logic               sorted_end;
  logic [3:0]         sorted_length;
  logic [15:0]        sorted_mask;
  logic [3:0]         sorted_slice;
  logic [3:0]         sorted_tile;
  logic [ENTRY_W-1:0] sorted_entries [SLOTS];
  logic               sorter_busy;

  list_sorter sorter (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .bank_data      (bank_data),
    .list_valid     (list_valid),
    .list_end       (list_end),
    .list_length    (list_length),
    .list_mask      (list_mask),
    .list_slice     (list_slice),
    .list_tile      (list_tile),
    .sorted_valid   (sorted_valid),
    .sorted_end     (sorted_end),
    .sorted_length  (sorted_length),
    .sorted_mask    (sorted_mask),
    .sorted_slice   (sorted_slice),
    .sorted_tile    (sorted_tile),
    .sorted_entries (sorted_entries),
    .busy           (sorter_busy)
  );

  // Output buffer
  logic buffer_busy;

  output_buffer buffer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sorted_valid   (sorted_valid),
    .sorted_end     (sorted_end),
    .sorted_length  (sorted_length),
    .sorted_mask    (sorted_mask),
    .sorted_slice   (sorted_slice),
    .sorted_tile    (sorted_tile),
    .sorted_entries (sorted_entries),
    .rc_valid       (rc_valid),
    .rc_ready       (rc_ready),
    .rc_last        (rc_last),
    .rc_end         (rc_end),
    .rc_data        (rc_data),
    .popped         (buffer_popped),
    .busy           (buffer_busy)
  );

  // Transmittance table
  transmittance_table transmittance (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .part_id         (part),
    .rt_valid        (rt_valid),
    .rt_data         (rt_data),
    .drain_threshold (drain_threshold),
    .drain_start     (drain_start),
    .return_taken    (return_taken),
    .masks           (masks),
    .dead            (dead),
    .tr_req          (tr_req),
    .tr_addr         (tr_addr),
    .tr_ack          (tr_ack),
    .tr_data         (tr_data)
  );

  // Status
  logic busy;

  assign busy = intake_busy || tile_valid || writer_busy || pass_binned || draining || !outstanding_zero
             || spill_busy || list_valid || sorter_busy || buffer_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      st_idle <= 1'b0;
    end else begin
      st_idle <= !busy;
    end
  end

  assign st_drain = draining;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
