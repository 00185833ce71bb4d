// Transmittance table and block-live masks
module transmittance_table
  import bin_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       part_id,
  input  logic             rt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RT_W-1:0]  rt_data,
  input  logic [15:0]      drain_threshold,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             drain_start,
  output logic             return_taken,
  output logic [15:0]      masks [TILES],
  output logic [TILES-1:0] dead,
  input  logic             tr_req,
  input  logic [6:0]       tr_addr,
  output logic             tr_ack,
  output logic [31:0]      tr_data
);

  localparam int BLOCKS = 16;
  localparam logic [31:0] UNITY = 32'h3C00_3C00;

  // Register the return bus
  // The slice field of a return word is not needed: masks and the table hold one pass.
  logic         return_valid;
  logic         return_kill;
  logic [2:0]   return_part;
  logic [3:0]   return_tile;
  logic [255:0] return_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_kill <= 1'b0;
      return_part <= '0;
      return_tile <= '0;
      return_blocks <= '0;
    end else begin
      return_valid <= rt_valid;
      return_kill <= rt_data[267];
      return_part <= rt_data[262:260];
      return_tile <= rt_data[259:256];
      return_blocks <= rt_data[255:0];
    end
  end

  assign return_taken = return_valid && return_part == part_id;

  // Compare every block with the pass's threshold
  logic [BLOCKS-1:0] block_live;

  for (genvar b = 0; b < BLOCKS; b++) begin : compare
    assign block_live[b] = return_blocks[16 * b +: 15] >= drain_threshold[14:0];
  end

  // Update the tile's mask and dead bit
  logic [TILES-1:0] word_valid;

  for (genvar t = 0; t < TILES; t++) begin : tile
    logic        hit;
    logic [15:0] updated;

    assign hit = return_taken && return_tile == 4'(t);
    assign updated = return_kill ? 16'h0000 : (masks[t] & block_live);

    always_ff @(posedge clk) begin
      if (!rst_n || drain_start) begin
        masks[t] <= 16'hFFFF;
        dead[t] <= 1'b0;
        word_valid[t] <= 1'b0;
      end else if (hit) begin
        masks[t] <= updated;
        dead[t] <= (updated == 16'h0000);
        word_valid[t] <= 1'b1;
      end
    end
  end

  // Register the table read request
  logic       request;
  logic [6:0] request_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_address <= '0;
    end else begin
      request <= tr_req;
      request_address <= tr_addr;
    end
  end

  // Read in a cycle with no return write
  logic         read_go;
  logic         read_pending;
  logic         read_word_valid;
  logic [2:0]   read_word;
  logic [255:0] table_data;

  assign read_go = request && !tr_ack && !read_pending && !return_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_word_valid <= 1'b0;
      read_word <= '0;
      tr_ack <= 1'b0;
      tr_data <= '0;
    end else begin
      read_pending <= read_go;
      if (read_go) begin
        read_word_valid <= word_valid[request_address[6:3]];
        read_word <= request_address[2:0];
      end
      if (read_pending) begin
        tr_ack <= 1'b1;
        tr_data <= read_word_valid ? table_data[32 * read_word +: 32] : UNITY;
      end else if (!request) begin
        tr_ack <= 1'b0;
      end
    end
  end

  // Table SRAM, one word per tile
  sram_table table_memory (
    .clk        (clk),
    .enable     (return_taken || read_go),
    .write      (return_taken),
    .address    ({2'b00, return_taken ? return_tile : request_address[6:3]}),
    .write_data (return_blocks),
    .read_data  (table_data)
  );

endmodule
