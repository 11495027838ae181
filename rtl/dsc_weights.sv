// Weight table reads for each voxel and the weight queues of the three filter stages.
module dsc_weights
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic table_wr_valid,
  input  logic [6:0] table_wr_addr,
  input  logic [63:0] table_wr_data,
  output logic table_wr_ready,

  input  logic phase_valid,
  output logic phase_ready,
  input  logic [6:0] phase_range,
  input  logic [6:0] phase_azimuth,
  input  logic [6:0] phase_elevation,

  output logic range_weight_valid,
  output logic [3:0][11:0] range_weights,
  input  logic range_weight_pop,
  output logic [3:0][11:0] azimuth_weights,
  input  logic azimuth_weight_pop,
  output logic [3:0][11:0] elevation_weights,
  input  logic elevation_weight_pop
);

  localparam int RANGE_DEPTH = (RANGE_LANES >= 16) ? 3 : 2;
  localparam int AZIMUTH_DEPTH = (RANGE_LANES >= 16) ? 4 : 3;
  localparam int ELEVATION_DEPTH = (RANGE_LANES >= 16) ? 5 : 3;

  // PHASE REGISTER
  logic held;
  logic [2:0][6:0] held_phase;               // 0 range, 1 azimuth, 2 elevation
  logic [1:0][6:0] later_phase;              // range and azimuth phases while their reads wait
  logic [1:0] step;
  logic start;
  logic reading;
  logic [6:0] read_phase;
  logic [1:0] read_select;
  logic [2:0] space;

  assign phase_ready = rst_n && (!held || start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (phase_valid && phase_ready) begin
      held <= 1'b1;
    end else if (start) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid && phase_ready) begin
      held_phase <= {phase_elevation, phase_azimuth, phase_range};
    end
    if (start) begin
      later_phase <= held_phase[1:0];
    end
  end

  // READ SEQUENCE
  // The range row is read last, so a voxel's azimuth and elevation rows are queued before the range stage can start it.
  assign start = held && step == 2'd0 && (&space);
  assign reading = start || step != 2'd0;
  assign read_select = start ? 2'd2 : (step == 2'd1 ? 2'd1 : 2'd0);
  assign read_phase = start ? held_phase[2] : later_phase[read_select[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 2'd0;
    end else if (reading) begin
      step <= (step == 2'd2) ? 2'd0 : step + 2'd1;
    end
  end

  // TABLE WRITES
  // Reads have priority, and a write waits for a cycle without one. A voxel's three reads are back to back, so
  // no write lands between them.
  assign table_wr_ready = rst_n && !reading;

  // TABLE
  logic request_valid;
  logic request_write;
  logic [6:0] request_addr;
  logic [63:0] read_data;

  assign request_valid = reading || (table_wr_valid && table_wr_ready);
  assign request_write = !reading;
  assign request_addr = reading ? read_phase : table_wr_addr;

  dsc_sram_weights u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_data(table_wr_data),
    .read_data(read_data)
  );

  // READ TRACKING
  logic [1:0] tag_valid;
  logic [1:0][1:0] tag_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], reading};
    end
  end

  always_ff @(posedge clk) begin
    tag_select <= {tag_select[0], read_select};
  end

  logic [3:0][11:0] row_weights;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      row_weights[tap] = read_data[16 * tap +: 12];
    end
  end

  // WEIGHT QUEUES
  logic [2:0] pop;
  logic [2:0][3:0][11:0] head;
  logic [2:0][2:0] count;

  assign pop = {elevation_weight_pop, azimuth_weight_pop, range_weight_pop};

  for (genvar phase = 0; phase < 3; phase++) begin : g_queue
    localparam int DEPTH = (phase == 0) ? RANGE_DEPTH : (phase == 1) ? AZIMUTH_DEPTH : ELEVATION_DEPTH;

    logic [DEPTH-1:0][3:0][11:0] entry;
    logic push;
    logic in_flight;
    logic [2:0] fill_index;

    assign push = tag_valid[1] && tag_select[1] == 2'(phase);
    assign in_flight = (tag_valid[0] && tag_select[0] == 2'(phase)) || push;
    assign space[phase] = 3'(count[phase]) + 3'(in_flight) < 3'(DEPTH);
    assign fill_index = count[phase] - 3'(pop[phase]);
    assign head[phase] = entry[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[phase] <= 3'd0;
      end else begin
        count[phase] <= count[phase] + 3'(push) - 3'(pop[phase]);
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && fill_index == 3'(index)) begin
          entry[index] <= row_weights;
        end else if (pop[phase] && index < DEPTH - 1) begin
          entry[index] <= entry[(index + 1) % DEPTH];
        end
      end
    end
  end

  assign range_weight_valid = count[0] != 3'd0;
  assign range_weights = head[0];
  assign azimuth_weights = head[1];
  assign elevation_weights = head[2];

endmodule
