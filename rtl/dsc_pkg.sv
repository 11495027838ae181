// Shared parameters and unit descriptors of the scan converter.
package dsc_pkg;

  // SIZES
  // The range-tap lane count is 4 unless a level's design description defines DSC_RANGE_LANES.
`ifdef DSC_RANGE_LANES
  parameter int RANGE_LANES = `DSC_RANGE_LANES;
`else
  parameter int RANGE_LANES = 4;
`endif
  parameter int AZ_LANES = RANGE_LANES / 4;
  parameter int EL_LANES = (RANGE_LANES >= 16) ? RANGE_LANES / 16 : 1;
  parameter int UNITS = 4;
  parameter int MISS_REGS = 8;

  // CONFIGURATION
  typedef struct packed {
    logic [17:0] brick_first;
    logic [17:0] brick_last;
    logic [5:0] grid_x;
    logic [5:0] grid_y;
    logic [5:0] grid_z;
    logic signed [23:0] origin_x;
    logic signed [23:0] origin_y;
    logic signed [23:0] origin_z;
    logic [15:0] step_x;
    logic [15:0] step_y;
    logic [15:0] step_z;
    logic [11:0] n_range;
    logic [7:0] n_az;
    logic [7:0] n_el;
    logic [17:0] range_scale;
    logic [17:0] az_scale;
    logic [17:0] el_scale;
    logic signed [20:0] range_start;
    logic signed [20:0] az_start;
    logic signed [20:0] el_start;
    logic [4:0] slot;
  } cfg_t;

  // UNIT OF WORK
  typedef struct packed {
    logic [1:0] id;
    logic empty;
    logic [6:0] rb_lo;
    logic [6:0] rb_hi;
    logic [5:0] ab_lo;
    logic [5:0] ab_hi;
    logic [5:0] eb_lo;
    logic [5:0] eb_hi;
  } region_t;

  typedef struct packed {
    logic [1:0] id;
    logic [1:0] kind;              // 0 brick, 1 sub-brick, 2 voxel
    logic [5:0] first;             // Morton index of the first voxel
    logic signed [22:0] org_r;
    logic signed [22:0] org_a;
    logic signed [22:0] org_e;
    logic signed [21:0] dx_r;
    logic signed [21:0] dx_a;
    logic signed [21:0] dx_e;
    logic signed [21:0] dy_r;
    logic signed [21:0] dy_a;
    logic signed [21:0] dy_e;
    logic signed [21:0] dz_r;
    logic signed [21:0] dz_a;
    logic signed [21:0] dz_e;
  } map_t;

  // VOXEL
  typedef struct packed {
    logic [1:0] unit;
    logic last;
    logic in_sector;
    logic [10:0] r_int;
    logic [6:0] r_frac;
    logic [6:0] a_int;
    logic [6:0] a_frac;
    logic [6:0] e_int;
    logic [6:0] e_frac;
  } voxel_t;

  localparam logic [1:0] UNIT_BRICK = 2'd0;
  localparam logic [1:0] UNIT_SUB_BRICK = 2'd1;
  localparam logic [1:0] UNIT_VOXEL = 2'd2;

endpackage
