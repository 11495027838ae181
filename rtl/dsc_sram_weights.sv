// Weight table macro behind its input registers.
module dsc_sram_weights (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_valid,
  input  logic request_write,
  input  logic [6:0] request_addr,
  input  logic [63:0] request_data,
  output logic [63:0] read_data              // valid in the second cycle after the request
);

  // INPUT REGISTERS
  logic enable_q;
  logic write_q;
  logic [6:0] addr_q;
  logic [63:0] data_q;
  logic macro_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      write_q <= request_write;
      addr_q <= request_addr;
      data_q <= request_data;
    end
  end

  // MACRO CLOCK GATE
  dsc_clock_gate u_macro_gate (
    .clk(clk),
    .enable(enable_q),
    .scan_en(scan_en),
    .gclk(macro_clock)
  );

  // MACRO
  fakeram7_128x64 u_ram (
    .rd_out(read_data),
    .addr_in(addr_q),
    .we_in(write_q),
    .wd_in(data_q),
    .clk(macro_clock),
    .ce_in(enable_q)
  );

endmodule
