// Eight cache banks, with fill writes taking priority over gather reads.
module dsc_banks (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fill_wr_valid,
  input  logic [1:0] fill_wr_pair,
  input  logic [7:0] fill_wr_addr,
  input  logic [127:0] fill_wr_data,

  input  logic gather_rd_valid,
  input  logic [7:0][7:0] gather_rd_addr,
  output logic gather_rd_ready,

  output logic bank_rd_valid,
  output logic [7:0][63:0] bank_rd_data
);

  // Read data leaves the capture registers three cycles after the cycle in which the read is accepted.
  localparam int READ_LATENCY = 3;

  logic read_accept;
  logic [READ_LATENCY-1:0] read_pipe_q;

  // ARBITRATION
  // Any fill write blocks all eight reads, because a footprint reads every bank in the same cycle.
  assign gather_rd_ready = rst_n && !fill_wr_valid;
  assign read_accept = gather_rd_valid && gather_rd_ready;

  // BANKS
  // Bank b holds range word parity b[2] of beam parity pair b[1:0].
  for (genvar b = 0; b < 8; b++) begin : bank
    logic write_hit;

    assign write_hit = fill_wr_valid && (fill_wr_pair == 2'(b % 4));

    dsc_sram_bank u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(write_hit || read_accept),
      .write(write_hit),
      .addr(write_hit ? fill_wr_addr : gather_rd_addr[b]),
      .write_data(fill_wr_data[64 * (b / 4) +: 64]),
      .read_data(bank_rd_data[b])
    );
  end

  // READ VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[READ_LATENCY-2:0], read_accept};
    end
  end

  assign bank_rd_valid = read_pipe_q[READ_LATENCY-1];

endmodule
