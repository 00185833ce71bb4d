// Spill queue
module spill_queue
  import bin_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic             push_last,
  input  logic [PSP_W-1:0] push_word,
  output logic             room,
  output logic             sp_valid,
  output logic             sp_last,
  output logic [PSP_W-1:0] sp_data,
  input  logic             sp_credit,
  output logic             busy
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(SPILL_CREDITS + 1);

  // Register the credit return
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= sp_credit;
    end
  end

  // Send the head while a credit is held
  // Room is flagged only while two more words fit, so it can be a register
  // and the writer never stalls in W2.
  logic [PSP_W:0]       entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   next_count;
  logic [CREDIT_W-1:0]  credits;
  logic                 send;

  assign send = (count != '0) && (credits != '0);
  assign next_count = count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b0;
      credits <= CREDIT_W'(SPILL_CREDITS);
      sp_valid <= 1'b0;
      sp_last <= 1'b0;
      sp_data <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer <= read_pointer + POINTER_W'(send);
      count <= next_count;
      room <= (next_count < (POINTER_W + 1)'(DEPTH - 1));
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_returned);
      sp_valid <= send;
      if (send) begin
        sp_last <= entries[read_pointer][PSP_W];
        sp_data <= entries[read_pointer][PSP_W-1:0];
      end
    end
  end

  // Store pushed words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else if (push) begin
      entries[write_pointer] <= {push_last, push_word};
    end
  end

  assign busy = (count != '0) || sp_valid;

endmodule
