// Bank read and list sorter
module list_sorter
  import bin_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ENTRY_W-1:0] bank_data [SLOTS],
  input  logic               list_valid,
  input  logic               list_end,
  input  logic [3:0]         list_length,
  input  logic [15:0]        list_mask,
  input  logic [3:0]         list_slice,
  input  logic [3:0]         list_tile,
  output logic               sorted_valid,
  output logic               sorted_end,
  output logic [3:0]         sorted_length,
  output logic [15:0]        sorted_mask,
  output logic [3:0]         sorted_slice,
  output logic [3:0]         sorted_tile,
  output logic [ENTRY_W-1:0] sorted_entries [SLOTS],
  output logic               busy
);

  // Element: empty flag, key and slot form the sort key above the id
  localparam int ELEMENT_W = 36;
  localparam int SIDEBAND_W = 1 + 1 + 4 + 16 + 4 + 4;

  typedef logic [ELEMENT_W-1:0] element_t;
  typedef logic [SIDEBAND_W-1:0] sideband_t;

  // Align the list with the bank read
  sideband_t read_sideband;
  sideband_t stage1_sideband;
  sideband_t stage2_sideband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sideband <= '0;
    end else begin
      read_sideband <= {list_valid, list_end, list_length, list_mask, list_slice, list_tile};
    end
  end

  // Mark slots past the list's length empty, so they sort last
  // An empty slot's bank word is stale or was never written, so its key is zeroed to keep
  // every compare of the network independent of it.
  logic [3:0] read_length;
  element_t   layer0 [SLOTS];

  assign read_length = read_sideband[27:24];

  for (genvar k = 0; k < SLOTS; k++) begin : slot
    logic       empty;
    logic [7:0] key;

    assign empty = 4'(k) >= read_length;
    assign key = empty ? 8'h00 : bank_data[k][31:24];
    assign layer0[k] = {empty, key, 3'(k), bank_data[k][23:0]};
  end

  // Layers 1 to 3 sort each half
  element_t layer1 [SLOTS];
  element_t layer2 [SLOTS];
  element_t layer3 [SLOTS];

  compare_exchange l1_01 (.first(layer0[0]), .second(layer0[1]), .lower(layer1[0]), .upper(layer1[1]));
  compare_exchange l1_23 (.first(layer0[2]), .second(layer0[3]), .lower(layer1[2]), .upper(layer1[3]));
  compare_exchange l1_45 (.first(layer0[4]), .second(layer0[5]), .lower(layer1[4]), .upper(layer1[5]));
  compare_exchange l1_67 (.first(layer0[6]), .second(layer0[7]), .lower(layer1[6]), .upper(layer1[7]));

  compare_exchange l2_02 (.first(layer1[0]), .second(layer1[2]), .lower(layer2[0]), .upper(layer2[2]));
  compare_exchange l2_13 (.first(layer1[1]), .second(layer1[3]), .lower(layer2[1]), .upper(layer2[3]));
  compare_exchange l2_46 (.first(layer1[4]), .second(layer1[6]), .lower(layer2[4]), .upper(layer2[6]));
  compare_exchange l2_57 (.first(layer1[5]), .second(layer1[7]), .lower(layer2[5]), .upper(layer2[7]));

  compare_exchange l3_12 (.first(layer2[1]), .second(layer2[2]), .lower(layer3[1]), .upper(layer3[2]));
  compare_exchange l3_56 (.first(layer2[5]), .second(layer2[6]), .lower(layer3[5]), .upper(layer3[6]));

  assign layer3[0] = layer2[0];
  assign layer3[3] = layer2[3];
  assign layer3[4] = layer2[4];
  assign layer3[7] = layer2[7];

  // Stage 1 register
  // The top slot bit is constant within each sorted half, so it is rebuilt
  // here instead of being held in a flip-flop.
  logic [ELEMENT_W-2:0] stage1_stored [SLOTS];
  element_t             stage1 [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_sideband <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        stage1_stored[k] <= '0;
      end
    end else begin
      stage1_sideband <= read_sideband;
      for (int k = 0; k < SLOTS; k++) begin
        stage1_stored[k] <= {layer3[k][35:27], layer3[k][25:0]};
      end
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : rebuild
    assign stage1[k] = {stage1_stored[k][34:26], 1'(k / 4), stage1_stored[k][25:0]};
  end

  // Layers 4 to 6 merge the halves
  element_t layer4 [SLOTS];
  element_t layer5 [SLOTS];
  element_t layer6 [SLOTS];

  compare_exchange l4_04 (.first(stage1[0]), .second(stage1[4]), .lower(layer4[0]), .upper(layer4[4]));
  compare_exchange l4_15 (.first(stage1[1]), .second(stage1[5]), .lower(layer4[1]), .upper(layer4[5]));
  compare_exchange l4_26 (.first(stage1[2]), .second(stage1[6]), .lower(layer4[2]), .upper(layer4[6]));
  compare_exchange l4_37 (.first(stage1[3]), .second(stage1[7]), .lower(layer4[3]), .upper(layer4[7]));

  compare_exchange l5_24 (.first(layer4[2]), .second(layer4[4]), .lower(layer5[2]), .upper(layer5[4]));
  compare_exchange l5_35 (.first(layer4[3]), .second(layer4[5]), .lower(layer5[3]), .upper(layer5[5]));

  assign layer5[0] = layer4[0];
  assign layer5[1] = layer4[1];
  assign layer5[6] = layer4[6];
  assign layer5[7] = layer4[7];

  compare_exchange l6_12 (.first(layer5[1]), .second(layer5[2]), .lower(layer6[1]), .upper(layer6[2]));
  compare_exchange l6_34 (.first(layer5[3]), .second(layer5[4]), .lower(layer6[3]), .upper(layer6[4]));
  compare_exchange l6_56 (.first(layer5[5]), .second(layer5[6]), .lower(layer6[5]), .upper(layer6[6]));

  assign layer6[0] = layer5[0];
  assign layer6[7] = layer5[7];

  // Stage 2 register keeps key and id only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_sideband <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        sorted_entries[k] <= '0;
      end
    end else begin
      stage2_sideband <= stage1_sideband;
      for (int k = 0; k < SLOTS; k++) begin
        sorted_entries[k] <= {layer6[k][34:27], layer6[k][23:0]};
      end
    end
  end

  assign {sorted_valid, sorted_end, sorted_length, sorted_mask, sorted_slice, sorted_tile} = stage2_sideband;
  assign busy = read_sideband[29] || stage1_sideband[29] || stage2_sideband[29];

endmodule
