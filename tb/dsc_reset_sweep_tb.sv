`timescale 1ns/1ps

// Short core resets across a core command handshake (interface document, sections Resets and Conflicts and
// ordering, row "rst_n during a core command handshake").
// For each command (volume start, table write), each rst_n pulse width from the documented minimum of three clk
// cycles up, and each position of the pulse from just after the edge that captures the frame's tenth byte to past
// the end of the handshake:
//   - the core executes the command at most once, and never once its reset has ended;
//   - when the core did not execute it, STATUS bit 2 reads 1;
//   - once the handshake is idle, STATUS bits 0, 1 and 3 read 0.
// The core's command strobes are read by hierarchical reference, so this bench runs on the RTL only.
module dsc_reset_sweep_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.25;         // ring edges fall between clk edges
  localparam real OFFSET_STEP = 0.7;         // not a multiple of the clk period, so the pulse meets every phase
  localparam real OFFSET_LAST = 110.0;       // past the longest handshake (ten ring clocks after the tenth byte)
  localparam int WIDTHS[8] = '{3, 4, 5, 7, 10, 20, 40, 80};
  localparam logic [7:0] STATUS = 8'h01;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  logic         ring_clk_out;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         fill_out_valid;
  logic [19:0]  fill_out_tag;
  logic [2:0]   fill_out_beat;
  logic [127:0] fill_out_data;
  logic         req_valid;
  logic [23:0]  req_addr;
  logic         vox_valid;
  logic [63:0]  vox_data;
  logic [8:0]   scan_out;

  dsc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_clk_in    (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_clk_out   (ring_clk_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .fill_in_valid  (1'b0),
    .fill_in_tag    (20'd0),
    .fill_in_beat   (3'd0),
    .fill_in_data   (128'd0),
    .fill_out_valid (fill_out_valid),
    .fill_out_tag   (fill_out_tag),
    .fill_out_beat  (fill_out_beat),
    .fill_out_data  (fill_out_data),
    .req_valid      (req_valid),
    .req_ready      (1'b1),
    .req_addr       (req_addr),
    .vox_valid      (vox_valid),
    .vox_ready      (1'b1),
    .vox_data       (vox_data),
    .scan_en        (1'b0),
    .scan_en_ring   (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  dsc_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_clk_out   (ring_clk_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // COMMAND MONITOR
  // Counts the commands that the core executes in a trial, and those that it executes after its reset has ended.
  int  executed;
  int  executed_after_reset;
  bit  core_was_reset;
  logic command_strobe;

  assign command_strobe = dut.u_ring.u_core.vol_start
                          || (dut.u_ring.u_core.table_wr_valid && dut.u_ring.u_core.table_wr_ready);

  always @(posedge clk) begin
    if (!dut.core_rst_n) begin
      core_was_reset <= 1'b1;
    end
    if (command_strobe === 1'b1) begin
      executed <= executed + 1;
      if (core_was_reset && dut.core_rst_n) begin
        executed_after_reset <= executed_after_reset + 1;
      end
    end
  end

  // ARMING DELAY
  // Rising edges of clk from the rise of rst_n to the edge after which STATUS bit 1 falls in the core.
  localparam int ARM_EDGES_MIN = 66;       // interface document, section Registers (STATUS)
  int arm_edges = -1;
  int arm_edges_min = 1 << 30;
  int arm_edges_max = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      arm_edges <= 0;
    end else if (arm_edges >= 0) begin
      if (dut.u_ring.u_core.armed === 1'b1) begin
        arm_edges_min <= arm_edges < arm_edges_min ? arm_edges : arm_edges_min;
        arm_edges_max <= arm_edges > arm_edges_max ? arm_edges : arm_edges_max;
        arm_edges <= -1;
      end else begin
        arm_edges <= arm_edges + 1;
      end
    end
  end

  // TRIALS
  localparam int HANDSHAKE_EDGES_MAX = 10;  // interface document, section Core commands
  int handshake_edges_max = 0;
  int failures = 0;
  int trials = 0;
  int dropped_count = 0;
  int executed_dropped = 0;                // executed before the reset, and reported dropped
  int executed_taken = 0;                  // executed before the reset, and not reported dropped

  task automatic miss(input string reason);
    failures++;
    if (failures <= 20) begin
      $display("reset_sweep: MISS %s", reason);
    end
  endtask

  task automatic trial(input bit table_command, input int width, input real offset);
    logic [63:0] value;
    string name;
    name = $sformatf("%s, %0d-cycle rst_n %0.1f ns after the tenth byte", table_command ? "table write"
                     : "volume start", width, offset);
    executed = 0;
    executed_after_reset = 0;
    core_was_reset = 1'b0;
    fork
      begin
        if (table_command) begin
          ring.table_write(7'(trials), {$urandom, $urandom}, 0, 0, 1);
        end else begin
          ring.start(0, 0, 0, 1);
        end
      end
      begin
        repeat (10) @(posedge ring_clk iff ring_in_valid);
        #(offset);
        rst_n = 1'b0;
        #(CLK_PERIOD * width);
        rst_n = 1'b1;
      end
    join
    repeat (30) @(posedge ring_clk);
    ring.read(STATUS, value);
    trials++;
    if (executed > 1) begin
      miss($sformatf("%s: the core executed the command %0d times", name, executed));
    end
    if (executed_after_reset != 0) begin
      miss($sformatf("%s: the core executed the command after its reset", name));
    end
    if (executed == 0 && !value[2]) begin
      miss($sformatf("%s: the command was not executed and STATUS bit 2 reads 0 (STATUS %h)", name, value));
    end
    if (value[3:0] & 4'b1011) begin
      miss($sformatf("%s: STATUS reads %h once the handshake is idle", name, value));
    end
    if (executed != 0) begin
      if (value[2]) executed_dropped++;
      else executed_taken++;
    end
    if (value[2]) begin
      dropped_count++;
      ring.write(STATUS, 64'h4, 0, 0, 1);
    end
  endtask

  initial begin
    ring.gap_min = 1;
    ring.gap_max = 1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (5) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    #(CLK_PERIOD * 10.3);
    rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    // Length of a handshake with no reset: ring edges from the one that captures the tenth byte to the one after
    // which STATUS bit 3 is low (interface document, section Core commands).
    for (int command = 0; command < 2; command++) begin
      for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
        int edges_in_flight;
        bit seen_in_flight;
        logic [63:0] value;
        fork
          begin
            if (command[0]) ring.table_write(7'(repeat_index), {$urandom, $urandom}, 0, 0, 1);
            else ring.start(0, 0, 0, 1);
          end
          begin
            repeat (10) @(posedge ring_clk iff ring_in_valid);
            edges_in_flight = 0;
            seen_in_flight = 1'b0;
            forever begin
              @(posedge ring_clk);
              #0.1;
              edges_in_flight++;
              if (dut.u_ring.u_link.in_flight === 1'b1) begin
                seen_in_flight = 1'b1;
              end else if (seen_in_flight || edges_in_flight >= 100) begin
                break;
              end
            end
            if (!seen_in_flight) begin
              miss("a core command with no reset never went in flight");
            end
          end
        join
        handshake_edges_max = edges_in_flight > handshake_edges_max ? edges_in_flight : handshake_edges_max;
        repeat (5) @(posedge ring_clk);
        // Shift the phase of the next frame against clk.
        #(0.37 * (repeat_index % 3));
        ring.read(STATUS, value);
        if (value[3:0] !== 4'b0000) begin
          miss($sformatf("STATUS reads %h after a handshake with no reset", value));
        end
      end
    end
    $display("reset_sweep: a core command was in flight for at most %0d ring clocks after its tenth byte",
             handshake_edges_max);
    if (handshake_edges_max > HANDSHAKE_EDGES_MAX) begin
      miss($sformatf("a core command was in flight for %0d ring clocks after its tenth byte, more than %0d",
                     handshake_edges_max, HANDSHAKE_EDGES_MAX));
    end
    for (int command = 0; command < 2; command++) begin
      foreach (WIDTHS[w]) begin
        for (real offset = 0.5; offset <= OFFSET_LAST; offset += OFFSET_STEP) begin
          trial(command[0], WIDTHS[w], offset);
        end
      end
    end
    $display("reset_sweep: STATUS bit 1 fell %0d to %0d rising edges of clk after rst_n rose", arm_edges_min,
             arm_edges_max);
    if (arm_edges_min < ARM_EDGES_MIN) begin
      miss($sformatf("STATUS bit 1 fell %0d rising edges of clk after rst_n rose, before the %0dth", arm_edges_min,
                     ARM_EDGES_MIN));
    end
    $display("reset_sweep: %0d trials, %0d reported dropped, %0d misses", trials, dropped_count, failures);
    $display("reset_sweep: executed before the reset: %0d reported dropped, %0d not; not executed: %0d",
             executed_dropped, executed_taken, trials - executed_dropped - executed_taken);
    if (failures == 0 && trials > 0) begin
      $display("reset_sweep: PASS");
    end else begin
      $display("reset_sweep: FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("reset_sweep: FAIL watchdog");
    $finish;
  end

endmodule
