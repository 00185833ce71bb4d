// Drain controller
module drain_control
  import bin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_skip,
  input  logic [3:0]  fill_counts [LISTS],
  input  logic        pass_binned,
  input  logic        marker_taken,
  input  logic [15:0] marker_threshold,
  output logic        release_pass,
  input  logic [15:0] masks [TILES],
  input  logic [TILES-1:0] dead,
  input  logic        return_taken,
  output logic        drain_start,
  output logic [15:0] drain_threshold,
  input  logic        buffer_popped,
  output logic        read_valid,
  output logic        list_valid,
  output logic        list_end,
  output logic [3:0]  list_length,
  output logic [15:0] list_mask,
  output logic [3:0]  list_slice,
  output logic [3:0]  list_tile,
  output logic        draining,
  output logic        outstanding_zero
);

  localparam int BUFFER_DEPTH = 2 * SLOTS;

  // Register the skip control
  logic skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else begin
      skip <= cfg_skip;
    end
  end

  // Thresholds of the binned and the drained pass
  logic [15:0] binning_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binning_threshold <= '0;
      drain_threshold <= '0;
    end else begin
      if (marker_taken) begin
        binning_threshold <= marker_threshold;
      end
      if (drain_start) begin
        drain_threshold <= binning_threshold;
      end
    end
  end

  // Find the non-empty lists of every slice
  logic [TILES-1:0]      list_nonempty [NUM_SLICES];
  logic [NUM_SLICES-1:0] slice_nonempty;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : occupancy
    for (genvar t = 0; t < TILES; t++) begin : tile
      assign list_nonempty[s][t] = (fill_counts[s * TILES + t] != '0);
    end
    assign slice_nonempty[s] = |list_nonempty[s];
  end

  // Rows of the current and next non-empty slice
  logic                  current_valid;
  logic [3:0]            current_slice;
  logic [TILES-1:0]      current_todo;
  logic [3:0]            current_counts [TILES];
  logic                  next_valid;
  logic [3:0]            next_slice;
  logic [TILES-1:0]      next_todo;
  logic [3:0]            next_counts [TILES];
  logic [NUM_SLICES-1:0] slices_left;

  // Select the first slice left to load
  logic [NUM_SLICES-1:0] load_onehot;
  logic [3:0]            load_slice;
  logic [TILES-1:0]      load_todo;
  logic [3:0]            load_counts [TILES];

  assign load_onehot = slices_left & (~slices_left + 1'b1);

  always_comb begin
    load_slice = '0;
    load_todo = '0;
    for (int t = 0; t < TILES; t++) begin
      load_counts[t] = '0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (load_onehot[s]) begin
        load_slice = load_slice | 4'(s);
        load_todo = load_todo | list_nonempty[s];
        for (int t = 0; t < TILES; t++) begin
          load_counts[t] = load_counts[t] | fill_counts[s * TILES + t];
        end
      end
    end
  end

  // Search the live lists of both rows
  logic [TILES-1:0] live;
  logic [TILES-1:0] current_candidates;
  logic [TILES-1:0] next_candidates;
  logic             any_current;
  logic             any_next;
  logic [TILES-1:0] current_pick;
  logic [TILES-1:0] next_pick;
  logic [TILES-1:0] pick;
  logic             all_dead;

  assign live = ~(dead & {TILES{skip}});
  assign current_candidates = current_valid ? (current_todo & live) : '0;
  assign next_candidates = next_valid ? (next_todo & live) : '0;
  assign any_current = |current_candidates;
  assign any_next = |next_candidates;
  assign current_pick = current_candidates & (~current_candidates + 1'b1);
  assign next_pick = next_candidates & (~next_candidates + 1'b1);
  assign pick = any_current ? current_pick : next_pick;
  assign all_dead = skip && (&dead);

  // Clear the issued list and every list below it in its row. Those were passed
  // over as dead, and must not follow higher tiles once SKIP falls.
  logic [TILES-1:0] pick_and_below;

  assign pick_and_below = pick | (pick - 1'b1);

  // Check that the picked list fits the output buffer
  logic [4:0]       space;
  logic [TILES-1:0] current_fits;
  logic [TILES-1:0] next_fits;
  logic [TILES-1:0] fits;

  // The last decision is taken off here and from the counter a cycle later,
  // which keeps its length out of the decision path.
  logic [4:0]       space_left;

  assign space_left = space - (list_valid ? 5'(list_length) : 5'd0);

  for (genvar t = 0; t < TILES; t++) begin : fit
    assign current_fits[t] = (5'(current_counts[t]) <= space_left);
    assign next_fits[t] = (5'(next_counts[t]) <= space_left);
  end

  assign fits = any_current ? current_fits : next_fits;

  // Read the picked list's length, tile and mask
  logic [3:0]  pick_length;
  logic [3:0]  pick_tile;
  logic [15:0] pick_mask;

  always_comb begin
    pick_length = '0;
    pick_tile = '0;
    pick_mask = '0;
    for (int t = 0; t < TILES; t++) begin
      if (pick[t]) begin
        pick_length = pick_length | (any_current ? current_counts[t] : next_counts[t]);
        pick_tile = pick_tile | 4'(t);
        pick_mask = pick_mask | masks[t];
      end
    end
  end

  // Decide
  logic issue_list;
  logic issue_end;
  logic finished;
  logic advance;
  logic [3:0] issue_length;

  assign finished = all_dead || (!any_current && !any_next && slices_left == '0);
  assign issue_list = draining && !all_dead && (any_current || any_next) && |(pick & fits);
  assign issue_end = draining && finished && space_left != '0;
  assign advance = draining && !any_current;
  assign issue_length = issue_list ? pick_length : 4'(issue_end);
  assign drain_start = pass_binned && !draining && outstanding_zero;
  assign release_pass = issue_end;

  // Step the rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      slices_left <= '0;
      current_valid <= 1'b0;
      current_slice <= '0;
      current_todo <= '0;
      next_valid <= 1'b0;
      next_slice <= '0;
      next_todo <= '0;
      for (int t = 0; t < TILES; t++) begin
        current_counts[t] <= '0;
        next_counts[t] <= '0;
      end
    end else if (drain_start) begin
      draining <= 1'b1;
      slices_left <= slice_nonempty;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (advance) begin
      draining <= !issue_end;
      current_valid <= next_valid;
      current_slice <= next_slice;
      current_todo <= issue_list ? (next_todo & ~pick_and_below) : next_todo;
      current_counts <= next_counts;
      next_valid <= (slices_left != '0);
      next_slice <= load_slice;
      next_todo <= load_todo;
      next_counts <= load_counts;
      slices_left <= slices_left & ~load_onehot;
    end else if (issue_list) begin
      current_todo <= current_todo & ~pick_and_below;
    end else if (issue_end) begin
      draining <= 1'b0;
    end
  end

  // Reserve output buffer space by list length
  // A pop is seen one cycle late, which only makes the reservation safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 5'(BUFFER_DEPTH);
    end else begin
      space <= space_left + 5'(buffer_popped);
    end
  end

  // Count lists without a return word
  // A list counts from its registered decision. The next drain cannot start
  // before its marker has passed the writer, several cycles later.
  logic [8:0] outstanding;
  logic [8:0] outstanding_next;

  assign outstanding_next = outstanding + 9'(read_valid) - 9'(return_taken && outstanding != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      outstanding_zero <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      outstanding_zero <= (outstanding_next == '0);
    end
  end

  // Register the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      list_valid <= 1'b0;
      list_end <= 1'b0;
      list_length <= '0;
      list_mask <= '0;
      list_slice <= '0;
      list_tile <= '0;
    end else begin
      read_valid <= issue_list;
      list_valid <= issue_list || issue_end;
      list_end <= issue_end;
      list_length <= issue_length;
      list_mask <= issue_list ? pick_mask : '0;
      list_slice <= (issue_list && any_current) ? current_slice : (issue_list ? next_slice : '0);
      list_tile <= issue_list ? pick_tile : '0;
    end
  end

endmodule
