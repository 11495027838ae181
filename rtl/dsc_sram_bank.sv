// One cache bank macro with registered pins and a read capture register.
module dsc_sram_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic enable_q;
  logic write_q;
  logic [7:0] addr_q;
  logic [63:0] write_data_q;
  logic read_done_q;
  logic [63:0] macro_data;
  logic macro_clock;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      enable_q <= enable;
      read_done_q <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write;
    addr_q <= addr;
    write_data_q <= write_data;
  end

  // MACRO CLOCK GATE
  // The macro samples ce_in at the edge that the gate passes, so it sees exactly the edges of its accesses.
  dsc_clock_gate u_macro_gate (
    .clk(clk),
    .enable(enable_q),
    .scan_en(scan_en),
    .gclk(macro_clock)
  );

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out(macro_data),
    .addr_in(addr_q),
    .we_in(write_q),
    .wd_in(write_data_q),
    .clk(macro_clock),
    .ce_in(enable_q)
  );

  // READ CAPTURE
  // Macro output is defined only in the cycle after a read, so it is sampled then and held.
  always_ff @(posedge clk) begin
    if (read_done_q) begin
      read_data <= macro_data;
    end
  end

endmodule
