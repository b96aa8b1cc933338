package dsc_pkg;

  // sizing
  // set from the first synthesis: 17,046 tile cells at 2 testers against 10,554 at 1
  localparam int TESTERS_PER_TILE = 2;
  localparam int TILES = 8;
  localparam int RAYS_PER_TILE = 8;
  localparam int GROUP_RAYS = TILES * RAYS_PER_TILE;
  localparam int PRISM_INTERVAL = RAYS_PER_TILE / TESTERS_PER_TILE;
  localparam int TILE_MASK_LATENCY = 8 + PRISM_INTERVAL;

  // record widths
  localparam int RAY_BITS = 128;
  localparam int BEAT_BITS = 128;
  localparam int BOX_BITS = 96;
  localparam int ID_BITS = 32;
  localparam int MASK_BITS = 64;
  localparam int DESC_BITS = 256;
  localparam int TRI_BEATS = 45;

  // pyramid and walker
  localparam int LEAF_LEVEL = 4;
  localparam int CONTEXTS = 3;
  localparam int CONTEXT_BITS = 2;
  localparam int LEVEL2_BEAT = 3;
  localparam int LEVEL3_BEAT = 5;
  localparam int LEVEL4_BEAT = 13;

  // tile bus kinds
  typedef enum logic [1:0] {
    BUS_IDLE  = 2'd0,
    BUS_PRISM = 2'd1,
    BUS_RAY   = 2'd2,
    BUS_SWAP  = 2'd3
  } bus_kind_t;

  // ray record fields
  typedef struct packed {
    logic [15:0] t_max;
    logic [15:0] t_min;
    logic [3:0]  shift_z;
    logic [11:0] mant_z;
    logic [3:0]  shift_y;
    logic [11:0] mant_y;
    logic [3:0]  shift_x;
    logic [11:0] mant_x;
    logic [15:0] origin_z;
    logic [15:0] origin_y;
    logic [15:0] origin_x;
  } ray_t;

  // exact prism box
  typedef struct packed {
    logic [15:0] hi_z;
    logic [15:0] hi_y;
    logic [15:0] hi_x;
    logic [15:0] lo_z;
    logic [15:0] lo_y;
    logic [15:0] lo_x;
  } box_t;

  // inverse direction as mantissa and shift
  typedef struct packed {
    logic [3:0]  shift;
    logic [11:0] mant;
  } inv_dir_t;

  // group descriptor, one word of the group bounds memory
  typedef struct packed {
    logic [24:0] reserved;
    logic [6:0]  ray_count;
    logic [15:0] t_max;
    logic [15:0] t_min;
    inv_dir_t    imax_z;
    inv_dir_t    imax_y;
    inv_dir_t    imax_x;
    inv_dir_t    imin_z;
    inv_dir_t    imin_y;
    inv_dir_t    imin_x;
    logic [15:0] omax_z;
    logic [15:0] omax_y;
    logic [15:0] omax_x;
    logic [15:0] omin_z;
    logic [15:0] omin_y;
    logic [15:0] omin_x;
  } group_desc_t;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] REG_PRISMS = 12'h010;
  localparam logic [11:0] REG_OFFERED_CYCLES = 12'h014;
  localparam logic [11:0] REG_SURVIVORS = 12'h018;
  localparam logic [11:0] REG_CANDIDATES = 12'h01C;
  localparam logic [11:0] REG_DROPPED = 12'h020;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h024;
  localparam logic [11:0] REG_ID = 12'h028;
  localparam logic [11:0] REG_REFUSED_CYCLES = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4453_4302;
  localparam int COUNTERS = 7;

endpackage
