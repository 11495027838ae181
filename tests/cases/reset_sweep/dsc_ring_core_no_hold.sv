// Bad input for make reset-sweep-cases: the ring core without the hold after reset, which arms as soon as
// the request is withdrawn.
// expect: executed the command after its reset
// Core side of the configuration port: executes table writes and volume starts sent from the ring.
module dsc_ring_core
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic request_n_sync,
  input  logic command_table,
  input  logic [6:0] command_addr,
  input  logic [63:0] command_data,
  input  cfg_t ring_cfg,
  input  logic core_busy,
  output logic acknowledge_n,
  output logic [1:0] core_status,          // {busy, ready}
  output cfg_t cfg,
  output logic vol_start,
  output logic vol_same_slot,
  output logic table_wr_valid,
  output logic [6:0] table_wr_addr,
  output logic [63:0] table_wr_data,
  input  logic table_wr_ready
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_CHECK,
    COMMAND_TABLE,
    COMMAND_RELEASE
  } command_state_t;

  command_state_t command_state;
  logic armed;
  logic busy_held;
  logic command_is_table;
  logic same_slot;
  logic [1:0] check_count;
  logic capture;
  logic execute;

  assign core_status = {busy_held, armed};

  // ARMING
  // The request synchronizer resets to "requested", and a request already present when the core leaves reset is
  // ignored until the ring withdraws it, so a command is never executed twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy_held <= 1'b0;
    end else begin
      busy_held <= core_busy;
      if (request_n_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // PAYLOAD CAPTURE
  // The ring reset clears its registers asynchronously to this clock. The request is checked again four cycles after
  // the copy, so a copy taken across a ring reset is never used.
  assign capture = command_state == COMMAND_IDLE && armed && !request_n_sync;
  assign execute = command_state == COMMAND_CHECK && check_count == 2'd3 && !request_n_sync;

  always_ff @(posedge clk) begin
    if (capture) begin
      command_is_table <= command_table;
      same_slot <= command_data[0];
      table_wr_addr <= command_addr;
      table_wr_data <= command_data;
    end
    if (command_state == COMMAND_CHECK && check_count == 2'd0 && !command_is_table) begin
      cfg <= ring_cfg;
    end
  end

  // COMMAND SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      check_count <= '0;
      acknowledge_n <= 1'b1;
      vol_start <= 1'b0;
      vol_same_slot <= 1'b0;
      table_wr_valid <= 1'b0;
    end else begin
      vol_start <= 1'b0;
      vol_same_slot <= 1'b0;
      case (command_state)
        COMMAND_IDLE: begin
          check_count <= '0;
          if (capture) begin
            command_state <= COMMAND_CHECK;
          end
        end
        COMMAND_CHECK: begin
          check_count <= check_count + 2'd1;
          if (check_count == 2'd3) begin
            if (!execute) begin
              command_state <= COMMAND_IDLE;
            end else if (command_is_table) begin
              table_wr_valid <= 1'b1;
              command_state <= COMMAND_TABLE;
            end else begin
              vol_start <= 1'b1;
              vol_same_slot <= same_slot;
              acknowledge_n <= 1'b0;
              command_state <= COMMAND_RELEASE;
            end
          end
        end
        COMMAND_TABLE: begin
          if (table_wr_ready) begin
            table_wr_valid <= 1'b0;
            acknowledge_n <= 1'b0;
            command_state <= COMMAND_RELEASE;
          end
        end
        default: begin
          if (request_n_sync) begin
            acknowledge_n <= 1'b1;
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

endmodule
