// List banks
module list_banks
  import bin_pkg::*;
(
  input  logic               clk,
  input  logic               write_valid,
  input  logic [2:0]         write_slot,
  input  logic [7:0]         write_list,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic               read_valid,
  input  logic [7:0]         read_list,
  output logic [ENTRY_W-1:0] bank_data [SLOTS]
);

  // Share one address between the drain's read and the writer's write
  // The two never meet, because the writer holds while its pass is drained.
  logic [7:0] address;

  assign address = read_valid ? read_list : write_list;

  // Slot k of every list in bank k
  for (genvar k = 0; k < SLOTS; k++) begin : bank
    logic write;

    assign write = !read_valid && write_valid && write_slot == 3'(k);

    sram_bank memory (
      .clk        (clk),
      .enable     (read_valid || write),
      .write      (write),
      .address    (address),
      .write_data (write_entry),
      .read_data  (bank_data[k])
    );
  end

endmodule
