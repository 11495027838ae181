// Inverse-map volume scan converter, one flat macro of the four-copy row.
module dsc
  import dsc_pkg::*;
(
  // CLOCK AND RESETS
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  // RING
  input  logic ring_clk_in,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_clk_out,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // FILL BUS IN, WEST
  input  logic fill_in_valid,
  input  logic [19:0] fill_in_tag,
  input  logic [2:0] fill_in_beat,
  input  logic [127:0] fill_in_data,

  // FILL BUS OUT, EAST
  output logic fill_out_valid,
  output logic [19:0] fill_out_tag,
  output logic [2:0] fill_out_beat,
  output logic [127:0] fill_out_data,

  // FILL REQUEST, NORTH
  output logic req_valid,
  input  logic req_ready,
  output logic [23:0] req_addr,

  // VOXEL STREAM, SOUTH
  output logic vox_valid,
  input  logic vox_ready,
  output logic [63:0] vox_data,

  // SCAN
  input  logic scan_en,
  input  logic scan_en_ring,               // chain 8, timed on ring_clk
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_sync_n;

  dsc_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  dsc_reset_sync u_ring_reset (
    .clk(ring_clk_in),
    .rst_in_n(ring_rst_n),
    .rst_out_n(ring_rst_sync_n)
  );

  // Forwarded ring clock
  assign ring_clk_out = ring_clk_in;

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // RING AND CONFIGURATION
  cfg_t cfg;
  logic vol_start;
  logic vol_same_slot;
  logic core_busy;
  logic table_wr_valid;
  logic [6:0] table_wr_addr;
  logic [63:0] table_wr_data;
  logic table_wr_ready;

  dsc_ring u_ring (
    .ring_clk(ring_clk_in),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .vol_start(vol_start),
    .vol_same_slot(vol_same_slot),
    .core_busy(core_busy),
    .table_wr_valid(table_wr_valid),
    .table_wr_addr(table_wr_addr),
    .table_wr_data(table_wr_data),
    .table_wr_ready(table_wr_ready),
    .scan_en(scan_en)
  );

  // BRICK WALKER
  region_t region;
  logic region_valid;
  logic region_ready;
  map_t map;
  logic map_valid;
  logic map_ready;
  logic walker_busy;

  dsc_walker u_walker (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .vol_start(vol_start),
    .region(region),
    .region_valid(region_valid),
    .region_ready(region_ready),
    .map(map),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .walker_busy(walker_busy)
  );

  // INVERSE MAPPER
  voxel_t voxel;
  logic voxel_valid;
  logic voxel_ready;
  logic mapper_busy;

  dsc_mapper u_mapper (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .map(map),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .voxel(voxel),
    .voxel_valid(voxel_valid),
    .voxel_ready(voxel_ready),
    .mapper_busy(mapper_busy)
  );

  // PREFETCHER AND TAG STORE
  logic req_valid_q;
  logic [3:0] unit_resident;
  logic unit_done;
  logic [1:0] unit_done_id;
  logic miss_alloc_valid;
  logic [2:0] miss_alloc_reg;
  logic [19:0] miss_alloc_tag;
  logic miss_done_valid;
  logic [2:0] miss_done_reg;
  logic prefetch_busy;

  dsc_prefetch u_prefetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .vol_start(vol_start),
    .vol_same_slot(vol_same_slot),
    .region(region),
    .region_valid(region_valid),
    .region_ready(region_ready),
    .req_valid(req_valid_q),
    .req_addr(req_addr),
    .req_ready(req_ready),
    .unit_resident(unit_resident),
    .unit_done(unit_done),
    .unit_done_id(unit_done_id),
    .miss_alloc_valid(miss_alloc_valid),
    .miss_alloc_reg(miss_alloc_reg),
    .miss_alloc_tag(miss_alloc_tag),
    .miss_done_valid(miss_done_valid),
    .miss_done_reg(miss_done_reg),
    .prefetch_busy(prefetch_busy)
  );

  // FILL UNIT
  logic fill_wr_valid;
  logic [1:0] fill_wr_pair;
  logic [7:0] fill_wr_addr;
  logic [127:0] fill_wr_data;

  dsc_fill u_fill (
    .clk(clk),
    .rst_n(core_rst_n),
    .fill_in_valid(fill_in_valid),
    .fill_in_tag(fill_in_tag),
    .fill_in_beat(fill_in_beat),
    .fill_in_data(fill_in_data),
    .fill_out_valid(fill_out_valid),
    .fill_out_tag(fill_out_tag),
    .fill_out_beat(fill_out_beat),
    .fill_out_data(fill_out_data),
    .miss_alloc_valid(miss_alloc_valid),
    .miss_alloc_reg(miss_alloc_reg),
    .miss_alloc_tag(miss_alloc_tag),
    .miss_done_valid(miss_done_valid),
    .miss_done_reg(miss_done_reg),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_pair(fill_wr_pair),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data)
  );

  // BANK ARRAY
  logic gather_rd_valid;
  logic [7:0][7:0] gather_rd_addr;
  logic gather_rd_ready;
  logic bank_rd_valid;
  logic [7:0][63:0] bank_rd_data;

  dsc_banks u_banks (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_pair(fill_wr_pair),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data),
    .gather_rd_valid(gather_rd_valid),
    .gather_rd_addr(gather_rd_addr),
    .gather_rd_ready(gather_rd_ready),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_data(bank_rd_data)
  );

  // GATHER
  logic phase_valid;
  logic phase_ready;
  logic [6:0] phase_range;
  logic [6:0] phase_azimuth;
  logic [6:0] phase_elevation;
  logic footprint_present;
  logic [1:0] footprint_line;
  logic [3:0][3:0][15:0] footprint_data;
  logic footprint_azimuth_parity;
  logic footprint_elevation_parity;
  logic footprint_line_done;
  logic gather_busy;

  dsc_gather #(
    .BANK_READ_LATENCY(3)
  ) u_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .voxel(voxel),
    .voxel_valid(voxel_valid),
    .voxel_ready(voxel_ready),
    .unit_resident(unit_resident),
    .unit_done(unit_done),
    .unit_done_id(unit_done_id),
    .gather_rd_valid(gather_rd_valid),
    .gather_rd_addr(gather_rd_addr),
    .gather_rd_ready(gather_rd_ready),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_data(bank_rd_data),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase_range(phase_range),
    .phase_azimuth(phase_azimuth),
    .phase_elevation(phase_elevation),
    .footprint_present(footprint_present),
    .footprint_line(footprint_line),
    .footprint_data(footprint_data),
    .footprint_azimuth_parity(footprint_azimuth_parity),
    .footprint_elevation_parity(footprint_elevation_parity),
    .footprint_line_done(footprint_line_done),
    .gather_busy(gather_busy)
  );

  // WEIGHT TABLE
  logic range_weight_valid;
  logic [3:0][11:0] range_weights;
  logic range_weight_pop;
  logic [3:0][11:0] azimuth_weights;
  logic azimuth_weight_pop;
  logic [3:0][11:0] elevation_weights;
  logic elevation_weight_pop;

  dsc_weights u_weights (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .table_wr_valid(table_wr_valid),
    .table_wr_addr(table_wr_addr),
    .table_wr_data(table_wr_data),
    .table_wr_ready(table_wr_ready),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase_range(phase_range),
    .phase_azimuth(phase_azimuth),
    .phase_elevation(phase_elevation),
    .range_weight_valid(range_weight_valid),
    .range_weights(range_weights),
    .range_weight_pop(range_weight_pop),
    .azimuth_weights(azimuth_weights),
    .azimuth_weight_pop(azimuth_weight_pop),
    .elevation_weights(elevation_weights),
    .elevation_weight_pop(elevation_weight_pop)
  );

  // RANGE STAGE
  logic voxel_credit;
  logic voxel_start;
  logic line_valid;
  logic [1:0] line_index;
  logic line_azimuth_parity;
  logic line_elevation_parity;
  logic signed [3:0][17:0] line_sum;

  dsc_range u_range (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .footprint_present(footprint_present),
    .footprint_line(footprint_line),
    .footprint_data(footprint_data),
    .footprint_azimuth_parity(footprint_azimuth_parity),
    .footprint_elevation_parity(footprint_elevation_parity),
    .footprint_line_done(footprint_line_done),
    .range_weight_valid(range_weight_valid),
    .range_weights(range_weights),
    .range_weight_pop(range_weight_pop),
    .voxel_credit(voxel_credit),
    .voxel_start(voxel_start),
    .line_valid(line_valid),
    .line_index(line_index),
    .line_azimuth_parity(line_azimuth_parity),
    .line_elevation_parity(line_elevation_parity),
    .line_sum(line_sum)
  );

  // AZIMUTH STAGE
  logic pair_valid;
  logic pair_index;
  logic signed [1:0][17:0] pair_sum;

  dsc_azimuth u_azimuth (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_index(line_index),
    .line_azimuth_parity(line_azimuth_parity),
    .line_elevation_parity(line_elevation_parity),
    .line_sum(line_sum),
    .azimuth_weights(azimuth_weights),
    .azimuth_weight_pop(azimuth_weight_pop),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_sum(pair_sum)
  );

  // ELEVATION STAGE
  logic value_valid;
  logic [15:0] value;

  dsc_elevation u_elevation (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_sum(pair_sum),
    .elevation_weights(elevation_weights),
    .elevation_weight_pop(elevation_weight_pop),
    .value_valid(value_valid),
    .value(value)
  );

  // OUTPUT
  logic vox_valid_q;
  logic output_busy;

  dsc_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .value_valid(value_valid),
    .value(value),
    .voxel_start(voxel_start),
    .voxel_credit(voxel_credit),
    .vox_valid(vox_valid_q),
    .vox_data(vox_data),
    .vox_ready(vox_ready),
    .output_busy(output_busy)
  );

  // Both valids fall with the synchronized reset, one edge before the units clear, so no transfer completes at
  // the edge that clears them.
  assign req_valid = req_valid_q & core_rst_n;
  assign vox_valid = vox_valid_q & core_rst_n;

  // BUSY
  assign core_busy = walker_busy | mapper_busy | prefetch_busy | gather_busy | output_busy;

endmodule
