// Core side of the register crossing

module core_access
  import bin_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,

  // requests from the register file, timed as synchronous paths
  input  logic                            read_request,
  input  logic [10:0]                     read_word,
  output logic                            read_acknowledge,
  output logic [31:0]                     read_data,
  input  logic                            clear_request,
  output logic                            clear_acknowledge,

  // counters
  output logic                            counter_clear,
  output logic [3:0]                      counter_index,
  input  logic [31:0]                     counter_value,

  // partition table reads
  output logic [NUM_PARTS-1:0]            tr_req,
  output logic [6:0]                      tr_addr,
  input  logic [NUM_PARTS-1:0]            tr_ack,
  input  logic [NUM_PARTS-1:0][31:0]      tr_data,

  // settings and status that cross with no handshake
  input  logic                            skip_setting,
  output logic                            cfg_skip,
  input  logic [NUM_PARTS-1:0]            part_idle,
  input  logic                            top_idle,
  output logic [NUM_PARTS-1:0]            part_idle_status,
  output logic                            top_idle_status,
  output logic                            core_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_RELEASE,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] part;
  logic       table_read;

  // The clear acts in the one cycle where the request is high and the
  // acknowledge still low, so a request held for two core cycles clears once.
  assign counter_clear = clear_request && !clear_acknowledge;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      clear_acknowledge <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request;
    end
  end

  // OVERFLOW[p] at word 0x40 + p, DROP_WINDOW at 0x48, DROP_DEPTH at 0x49
  assign counter_index = read_word[3] ? {3'b100, read_word[0]} : {1'b0, read_word[2:0]};
  assign table_read = read_word[10];

  // read, four-phase towards both the register file and the partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      read_acknowledge <= 1'b0;
      read_data <= '0;
      part <= '0;
      tr_req <= '0;
      tr_addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (read_request) begin
            if (table_read) begin
              part <= read_word[9:7];
              tr_addr <= read_word[6:0];
              tr_req[read_word[9:7]] <= 1'b1;
              state <= TABLE_WAIT;
            end else begin
              read_data <= counter_value;
              read_acknowledge <= 1'b1;
              state <= DONE;
            end
          end
        end
        TABLE_WAIT: begin
          if (tr_ack[part]) begin
            read_data <= tr_data[part];
            tr_req <= '0;
            state <= TABLE_RELEASE;
          end
        end
        TABLE_RELEASE: begin
          if (!tr_ack[part]) begin
            read_acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!read_request) begin
            read_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // skip setting and status, registered at the spine base
  always_ff @(posedge clk_core) begin
    cfg_skip <= skip_setting;
    part_idle_status <= part_idle;
    top_idle_status <= top_idle;
  end

  assign core_in_reset = !rst_n;

endmodule
