// Depth quantizer

module depth_quantizer
  import bin_pkg::*;
#(
  parameter int QUEUE_DEPTH = 10
) (
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // skid head
  input  logic                        head_valid,
  input  logic [120:0]                head_data,
  output logic                        head_pop,

  // settings from the register file
  input  logic                        commit,
  input  logic [NUM_SLICES-1:0][31:0] start_setting,
  input  logic [NUM_SLICES-1:0][31:0] scale_setting,
  input  logic [31:0]                 far_setting,
  input  logic [31:0]                 window_setting,
  input  logic [15:0]                 threshold_setting,

  // broadcast queue
  output logic                        entry_valid,
  output logic [75:0]                 entry_data,
  input  logic                        entry_release,

  // drop events and status
  output logic                        drop_window,
  output logic                        drop_depth,
  output logic                        busy
);

  localparam int SLOT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int SLICE_W = $clog2(NUM_SLICES);

  // working copy
  logic                        load;
  logic [NUM_SLICES-1:0][31:0] start;
  logic [NUM_SLICES-1:0][31:0] scale;
  logic [31:0]                 far;
  logic [15:0]                 x_first;
  logic [16:0]                 x_last;
  logic [15:0]                 y_first;
  logic [16:0]                 y_last;
  logic [15:0]                 threshold;

  // admission
  logic              admit;
  logic              pass_start;
  logic [SLOT_W-1:0] slots;
  logic [SLOT_W-1:0] slots_next;
  logic              has_slot;
  logic              leave_without_entry;

  // stage 1: beat as taken from the skid
  logic        s1_valid;
  logic        s1_last;
  logic [15:0] s1_y_max;
  logic [15:0] s1_y_min;
  logic [15:0] s1_x_max;
  logic [15:0] s1_x_min;
  logic [31:0] s1_depth;
  logic [23:0] s1_id;
  logic        s1_empty;
  logic        s1_outside;
  logic [3:0]  s1_window_x_min;
  logic [3:0]  s1_window_x_max;
  logic [2:0]  s1_window_y_min;
  logic [2:0]  s1_window_y_max;
  logic [7:0]  s1_groups;
  logic [NUM_SLICES-1:0] s1_at_or_above;

  // stage 2: compare results
  logic        s2_valid;
  logic        s2_last;
  logic        s2_empty;
  logic        s2_outside;
  logic        s2_depth_usable;
  logic [NUM_SLICES-1:0] s2_at_or_above;
  logic [13:0] s2_window;
  logic [7:0]  s2_groups;
  logic [30:0] s2_depth;
  logic [23:0] s2_id;
  logic [NUM_SLICES-1:0] s2_select;
  logic [SLICE_W-1:0] s2_slice;
  logic [30:0] s2_start;
  logic [31:0] s2_scale;
  logic        s2_in_range;
  logic        s2_kept;

  // stage 3: slice chosen
  logic        s3_valid;
  logic        s3_last;
  logic        s3_kept;
  logic [13:0] s3_window;
  logic [7:0]  s3_groups;
  logic [3:0]  s3_slice;
  logic [23:0] s3_id;
  logic [30:0] s3_depth;
  logic [30:0] s3_start;
  logic [31:0] s3_scale;
  logic [7:0]  s3_depth_exponent;
  logic [7:0]  s3_start_exponent;
  logic [23:0] s3_depth_mantissa;
  logic [23:0] s3_start_mantissa;
  logic [7:0]  s3_align;
  logic [4:0]  s3_align_clamped;
  logic [49:0] s3_aligned_pair;
  logic        s3_sticky;
  logic [24:0] s3_difference;
  logic [24:0] s3_truncated;
  logic [8:0]  s3_exponent_sum;
  logic [4:0]  s3_small_limit;

  // stage 4: truncated difference
  logic        s4_valid;
  logic        s4_last;
  logic        s4_kept;
  logic [13:0] s4_window;
  logic [7:0]  s4_groups;
  logic [3:0]  s4_slice;
  logic [23:0] s4_id;
  logic [24:0] s4_difference;
  logic [23:0] s4_scale_mantissa;
  logic        s4_scale_negative;
  logic        s4_scale_special;
  logic        s4_scale_zero;
  logic [8:0]  s4_exponent_sum;
  logic [4:0]  s4_small_limit;
  logic [32:0] s4_product_low;
  logic [32:0] s4_product_middle;
  logic [32:0] s4_product_high;
  logic        s4_difference_zero;

  // stage 5: partial products
  logic        s5_valid;
  logic        s5_last;
  logic        s5_kept;
  logic [13:0] s5_window;
  logic [7:0]  s5_groups;
  logic [3:0]  s5_slice;
  logic [23:0] s5_id;
  logic [32:0] s5_product_low;
  logic [32:0] s5_product_middle;
  logic [32:0] s5_product_high;
  logic        s5_force_zero;
  logic        s5_force_full;
  logic        s5_below_one;
  logic [5:0]  s5_shift;
  // the low 16 bits of the product only carry into the key's bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] s5_product;
  /* verilator lint_on UNUSEDSIGNAL */

  // stage 6: full product
  logic        s6_valid;
  logic        s6_last;
  logic        s6_kept;
  logic [13:0] s6_window;
  logic [7:0]  s6_groups;
  logic [3:0]  s6_slice;
  logic [23:0] s6_id;
  logic [32:0] s6_product;
  logic        s6_zero;
  logic        s6_full;
  logic [5:0]  s6_shift;
  logic [32:0] s6_overflow_mask;
  logic [7:0]  s6_shifted;
  logic [7:0]  s6_key;

  logic [5:0] stage_clock;

  // working copy, loaded as the first beat of a pass enters
  settings_copy u_copy (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load              (load),
    .start_setting     (start_setting),
    .scale_setting     (scale_setting),
    .far_setting       (far_setting),
    .window_setting    (window_setting),
    .threshold_setting (threshold_setting),
    .start             (start),
    .scale             (scale),
    .far               (far),
    .x_first           (x_first),
    .x_last            (x_last),
    .y_first           (y_first),
    .y_last            (y_last),
    .threshold         (threshold)
  );

  // admit a beat
  // The first beat of a pass waits until every stage is empty, so that no beat of
  // the previous pass sees the new copy. Queue slots are reserved at admission, so
  // the stages never stall.
  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid;
  assign admit = head_valid && has_slot && (!pass_start || !busy);
  assign load = admit && pass_start && commit;
  assign head_pop = admit;

  // release a slot when a beat leaves with no queue entry
  assign leave_without_entry = s6_valid && !s6_kept && !s6_last;

  always_comb begin
    slots_next = slots;
    if (admit) begin
      slots_next = slots_next - SLOT_W'(1);
    end
    if (entry_release) begin
      slots_next = slots_next + SLOT_W'(1);
    end
    if (leave_without_entry) begin
      slots_next = slots_next + SLOT_W'(1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pass_start <= 1'b1;
      slots <= SLOT_W'(QUEUE_DEPTH);
      has_slot <= 1'b1;
    end else begin
      if (admit) begin
        pass_start <= head_data[120];
      end
      slots <= slots_next;
      has_slot <= (slots_next != '0);
    end
  end

  // stage valids
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= admit;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // gate each stage's data with the valid of the stage before
  for (genvar i = 0; i < 6; i++) begin : g_stage_gate
    logic stage_enable;

    if (i == 0) begin : g_first
      assign stage_enable = admit;
    end else if (i == 1) begin : g_second
      assign stage_enable = s1_valid;
    end else if (i == 2) begin : g_third
      assign stage_enable = s2_valid;
    end else if (i == 3) begin : g_fourth
      assign stage_enable = s3_valid;
    end else if (i == 4) begin : g_fifth
      assign stage_enable = s4_valid;
    end else begin : g_sixth
      assign stage_enable = s5_valid;
    end

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[i])
    );
  end

  // stage 1: take the beat
  always_ff @(posedge stage_clock[0]) begin
    s1_last <= head_data[120];
    s1_y_max <= head_data[119:104];
    s1_y_min <= head_data[103:88];
    s1_x_max <= head_data[87:72];
    s1_x_min <= head_data[71:56];
    s1_depth <= head_data[55:24];
    s1_id <= head_data[23:0];
  end

  // clip to the window and find the groups
  window_clip u_clip (
    .x_min        (s1_x_min),
    .x_max        (s1_x_max),
    .y_min        (s1_y_min),
    .y_max        (s1_y_max),
    .x_first      (x_first),
    .x_last       (x_last),
    .y_first      (y_first),
    .y_last       (y_last),
    .empty        (s1_empty),
    .outside      (s1_outside),
    .window_x_min (s1_window_x_min),
    .window_x_max (s1_window_x_max),
    .window_y_min (s1_window_y_min),
    .window_y_max (s1_window_y_max),
    .groups       (s1_groups)
  );

  // compare the depth with every slice start, as unsigned integers
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      s1_at_or_above[s] = (s1_depth >= start[s]);
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    s2_last <= s1_last;
    s2_empty <= s1_empty;
    s2_outside <= s1_outside;
    s2_depth_usable <= !s1_depth[31] && (s1_depth[30:23] != 8'hFF) && (s1_depth < far);
    s2_at_or_above <= s1_at_or_above;
    s2_window <= {s1_window_y_max, s1_window_y_min, s1_window_x_max, s1_window_x_min};
    s2_groups <= s1_groups;
    s2_depth <= s1_depth[30:0];
    s2_id <= s1_id;
  end

  // pick the highest slice whose start is at or below the depth
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      s2_select[s] = s2_at_or_above[s];
      for (int t = s + 1; t < NUM_SLICES; t++) begin
        s2_select[s] = s2_select[s] && !s2_at_or_above[t];
      end
    end
  end

  always_comb begin
    s2_slice = '0;
    s2_start = '0;
    s2_scale = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      s2_slice = s2_slice | (s2_select[s] ? SLICE_W'(s) : '0);
      s2_start = s2_start | (s2_select[s] ? start[s][30:0] : '0);
      s2_scale = s2_scale | (s2_select[s] ? scale[s] : '0);
    end
  end

  // window first, then depth
  assign s2_in_range = s2_depth_usable && s2_at_or_above[0];
  assign s2_kept = !s2_empty && !s2_outside && s2_in_range;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop_window <= 1'b0;
      drop_depth <= 1'b0;
    end else begin
      drop_window <= s2_valid && !s2_empty && s2_outside;
      drop_depth <= s2_valid && !s2_empty && !s2_outside && !s2_in_range;
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    s3_last <= s2_last;
    s3_kept <= s2_kept;
    s3_window <= s2_window;
    s3_groups <= s2_groups;
    s3_slice <= 4'(s2_slice);
    s3_id <= s2_id;
    s3_depth <= s2_depth;
    s3_start <= s2_start;
    s3_scale <= s2_scale;
  end

  // align the start to the depth, operands below 2^-126 taken as zero
  assign s3_depth_exponent = s3_depth[30:23];
  assign s3_start_exponent = s3_start[30:23];
  assign s3_depth_mantissa = (s3_depth_exponent != 8'd0) ? {1'b1, s3_depth[22:0]} : 24'd0;
  assign s3_start_mantissa = (s3_start_exponent != 8'd0) ? {1'b1, s3_start[22:0]} : 24'd0;
  assign s3_align = s3_depth_exponent - s3_start_exponent;
  assign s3_align_clamped = (s3_align > 8'd25) ? 5'd25 : s3_align[4:0];
  assign s3_aligned_pair = {s3_start_mantissa, 26'd0} >> s3_align_clamped;
  assign s3_sticky = |s3_aligned_pair[24:0];

  // Subtract with one guard bit, and one LSB more when any start bit was shifted
  // out. Truncating this to 24 significant bits gives the exact difference
  // truncated, because the truncation step is never finer than the guard bit.
  assign s3_difference = {s3_depth_mantissa, 1'b0} - s3_aligned_pair[49:25] - 25'(s3_sticky);
  assign s3_truncated = {s3_difference[24:1], s3_difference[0] && !s3_difference[24]};

  // exponent of the product and the smallest difference that counts
  assign s3_exponent_sum = {1'b0, s3_depth_exponent} + {1'b0, s3_scale[30:23]};
  assign s3_small_limit = (s3_depth_exponent >= 8'd25) ? 5'd0 : 5'(8'd25 - s3_depth_exponent);

  always_ff @(posedge stage_clock[3]) begin
    s4_last <= s3_last;
    s4_kept <= s3_kept;
    s4_window <= s3_window;
    s4_groups <= s3_groups;
    s4_slice <= s3_slice;
    s4_id <= s3_id;
    s4_difference <= s3_truncated;
    s4_scale_mantissa <= {1'b1, s3_scale[22:0]};
    s4_scale_negative <= s3_scale[31];
    s4_scale_special <= (s3_scale[30:23] == 8'hFF);
    s4_scale_zero <= (s3_scale[30:23] == 8'd0);
    s4_exponent_sum <= s3_exponent_sum;
    s4_small_limit <= s3_small_limit;
  end

  // partial products, split in three so that each fits the period
  assign s4_product_low = s4_difference * s4_scale_mantissa[7:0];
  assign s4_product_middle = s4_difference * s4_scale_mantissa[15:8];
  assign s4_product_high = s4_difference * s4_scale_mantissa[23:16];
  assign s4_difference_zero = ((s4_difference & (25'h1FF_FFFF << s4_small_limit)) == 25'd0);

  always_ff @(posedge stage_clock[4]) begin
    s5_last <= s4_last;
    s5_kept <= s4_kept;
    s5_window <= s4_window;
    s5_groups <= s4_groups;
    s5_slice <= s4_slice;
    s5_id <= s4_id;
    s5_product_low <= s4_product_low;
    s5_product_middle <= s4_product_middle;
    s5_product_high <= s4_product_high;
    s5_force_zero <= s4_scale_negative || s4_difference_zero || s4_scale_zero;
    s5_force_full <= s4_scale_special || (s4_exponent_sum >= 9'd286);
    s5_below_one <= (s4_exponent_sum <= 9'd252);
    s5_shift <= 6'(9'd285 - s4_exponent_sum);
  end

  // full product
  assign s5_product = {16'd0, s5_product_low} + {8'd0, s5_product_middle, 8'd0} + {s5_product_high, 16'd0};

  // Fold the special cases into two flags, and mark the bits whose presence
  // saturates the key, so the last stage has only the shift left.
  always_ff @(posedge stage_clock[5]) begin
    s6_last <= s5_last;
    s6_kept <= s5_kept;
    s6_window <= s5_window;
    s6_groups <= s5_groups;
    s6_slice <= s5_slice;
    s6_id <= s5_id;
    s6_product <= s5_product[48:16];
    s6_zero <= s5_force_zero || (!s5_force_full && s5_below_one);
    s6_full <= !s5_force_zero && s5_force_full;
    s6_shift <= s5_shift;
    s6_overflow_mask <= 33'h1_FFFF_FFFF << (7'(s5_shift) + 7'd8);
  end

  // floor and clamp to 255
  assign s6_shifted = 8'(s6_product >> s6_shift);

  always_comb begin
    if (s6_zero) begin
      s6_key = 8'd0;
    end else if (s6_full || ((s6_product & s6_overflow_mask) != '0)) begin
      s6_key = 8'd255;
    end else begin
      s6_key = s6_shifted;
    end
  end

  // queue entry: last, kept, groups, word without marker, threshold
  assign entry_valid = s6_valid && (s6_kept || s6_last);
  assign entry_data = {s6_last, s6_kept, s6_groups, s6_window, s6_slice, s6_key, s6_id, threshold};

endmodule
