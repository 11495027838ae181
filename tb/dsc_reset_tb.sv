`timescale 1ns/1ps

// Four-state run from an unknown state through the shortest reset pulses of both domains.
module dsc_reset_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // IDLE INPUTS
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         fill_in_valid = 1'b0;
  logic [19:0]  fill_in_tag = '0;
  logic [2:0]   fill_in_beat = '0;
  logic [127:0] fill_in_data = '0;
  logic         req_ready = 1'b1;
  logic         vox_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_en_ring = 1'b0;
  logic [8:0]   scan_in = '0;

  // OUTPUTS
  logic         ring_clk_out;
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
    .fill_in_valid  (fill_in_valid),
    .fill_in_tag    (fill_in_tag),
    .fill_in_beat   (fill_in_beat),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_tag   (fill_out_tag),
    .fill_out_beat  (fill_out_beat),
    .fill_out_data  (fill_out_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .vox_valid      (vox_valid),
    .vox_ready      (vox_ready),
    .vox_data       (vox_data),
    .scan_en        (scan_en),
    .scan_en_ring   (scan_en_ring),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESET PULSES
  // Pin edges fall half a period away from the clock edges, so that neither pulse gains a cycle.
  localparam real RESET_START = 20.0;
  localparam real CORE_RELEASE = RESET_START + 3.0;
  localparam real RING_RELEASE = RESET_START + 30.0;
  localparam real RUN_END = 3000.0;

  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;

  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(CORE_RELEASE - RESET_START);
    rst_n = 1'b1;
    #(RING_RELEASE - CORE_RELEASE);
    ring_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RELEASE + 1.0);
    core_checked = 1'b1;
  end

  initial begin
    #(RING_RELEASE + 10.0);
    ring_checked = 1'b1;
  end

  // CONTROL OUTPUTS
  int unsigned failures = 0;
  int unsigned core_samples = 0;
  int unsigned ring_samples = 0;
  int unsigned data_unknown = 0;

  task automatic expect_known(input string name, input logic [8:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("reset_check: FAIL %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      expect_known("fill_out_valid", 9'(fill_out_valid));
      expect_known("req_valid", 9'(req_valid));
      expect_known("vox_valid", 9'(vox_valid));
      expect_known("scan_out", scan_out);
      if ((req_valid === 1'b1 && $isunknown(req_addr)) || (vox_valid === 1'b1 && $isunknown(vox_data))
          || (fill_out_valid === 1'b1 && $isunknown({fill_out_tag, fill_out_beat, fill_out_data}))) begin
        data_unknown++;
      end
    end
  end

  // Ring outputs change on the falling edge, so they are sampled on the rising one.
  always @(posedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      expect_known("ring_out_valid", 9'(ring_out_valid));
      expect_known("ring_clk_out", 9'(ring_clk_out));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        data_unknown++;
      end
    end
  end

  // STATUS READ
  // A register read of STATUS after both releases must come back whole and known.
  localparam int FRAME_BYTES = 10;

  logic [7:0] request [FRAME_BYTES];
  logic [7:0] reply [$];
  logic [7:0] reply_byte;

  initial begin
    request[0] = 8'h40;
    request[1] = 8'h01;
    for (int index = 2; index < FRAME_BYTES; index++) begin
      request[index] = 8'h00;
    end
    #(RING_RELEASE + 100.0);
    @(negedge ring_clk);
    for (int index = 0; index < FRAME_BYTES; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = request[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    if (ring_checked && ring_out_valid === 1'b1) begin
      reply.push_back(ring_out_data);
    end
  end

  // RESULT
  initial begin
    #(RUN_END);
    $display("reset_check: core samples %0d, ring samples %0d, unknown data beside a valid %0d",
             core_samples, ring_samples, data_unknown);
    if (reply.size() != FRAME_BYTES) begin
      failures++;
      $display("reset_check: FAIL STATUS read returned %0d bytes, not %0d", reply.size(), FRAME_BYTES);
    end else begin
      $display("reset_check: STATUS read header %h %h, value %h%h%h%h%h%h%h%h", reply[0], reply[1],
               reply[9], reply[8], reply[7], reply[6], reply[5], reply[4], reply[3], reply[2]);
      for (int index = 0; index < FRAME_BYTES; index++) begin
        reply_byte = reply[index];
        if ($isunknown(reply_byte)) begin
          failures++;
          $display("reset_check: FAIL STATUS read byte %0d is %b", index, reply_byte);
        end
      end
      if (reply[0] !== 8'h5f || reply[1] !== 8'h01) begin
        failures++;
        $display("reset_check: FAIL STATUS read header is %h %h, not 5f 01", reply[0], reply[1]);
      end
    end
    if (data_unknown) begin
      failures++;
      $display("reset_check: FAIL %0d samples of unknown data beside a valid", data_unknown);
    end
    if (core_samples == 0 || ring_samples == 0) begin
      failures++;
      $display("reset_check: FAIL no samples taken");
    end
    if (failures) begin
      $display("reset_check: FAIL %0d unknown or wrong values", failures);
    end else begin
      $display("reset_check: PASS");
    end
    $finish;
  end

endmodule
