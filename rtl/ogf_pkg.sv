// Jerez-OGF shared constants

package ogf_pkg;

  // grid size
  localparam int ROWS = 512;
  localparam int COLS = 128;
  localparam int ROW_BITS = 9;
  localparam int COL_BITS = 7;

  // grid word fields
  localparam int GRID_MO_LSB = 0;
  localparam int GRID_MF_LSB = 9;
  localparam int GRID_VR_LSB = 18;
  localparam int GRID_VT_LSB = 26;
  localparam int GRID_U_LSB = 34;
  localparam int GRID_USED = 40;

  // measurement word fields
  localparam int MEAS_ZO_LSB = 0;
  localparam int MEAS_ZF_LSB = 9;
  localparam int MEAS_ZV_LSB = 18;
  localparam int MEAS_ZU_LSB = 26;
  localparam int MEAS_USED = 32;

  // window word fields
  localparam int WIN_WO_LSB = 0;
  localparam int WIN_WF_LSB = 16;
  localparam int WIN_WR_LSB = 32;
  localparam int WIN_WT_LSB = 43;
  localparam int WIN_WU_LSB = 54;
  localparam int WIN_WR_BITS = 11;
  localparam int WIN_WT_BITS = 11;
  localparam int WIN_WU_BITS = 10;

  // mass of 1.0
  localparam int MASS_ONE = 256;

  // largest motion per frame in range and across the beam, 1/1024 bin
  localparam int MOTION_LIMIT = 7168;

  // self-row window: slots keyed by the column's low bits, in even and
  // odd rows, and the tail entries of each pair
  localparam int SELF_KEY_BITS_EVEN = 6;
  localparam int SELF_KEY_BITS_ODD = 5;
  localparam int TAIL_ENTRIES [8] = '{37, 17, 15, 15, 15, 15, 15, 15};
  localparam int TAIL_ENTRIES_MOST = 37;

  // clear of all bank words after reset and protocol errors
  localparam int CLEAR_CYCLES = 128;

  // protocol error causes
  localparam logic [2:0] CAUSE_GAP = 3'd1;
  localparam logic [2:0] CAUSE_START = 3'd2;
  localparam logic [2:0] CAUSE_STRAY = 3'd3;
  localparam logic [2:0] CAUSE_EARLY = 3'd4;
  localparam logic [2:0] CAUSE_MEAS_VALID = 3'd5;
  localparam logic [2:0] CAUSE_MEAS_START = 3'd6;

  // register offsets, word addresses of paddr[11:2]
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_COMMIT = 10'h002;
  localparam logic [9:0] REG_EGO_X = 10'h004;
  localparam logic [9:0] REG_EGO_Y = 10'h005;
  localparam logic [9:0] REG_YAW = 10'h006;
  localparam logic [9:0] REG_LAYOUT = 10'h007;
  localparam logic [9:0] REG_GAINS = 10'h008;
  localparam logic [9:0] REG_DET_MIN = 10'h009;
  localparam logic [9:0] REG_TABLE_ADDR = 10'h00C;
  localparam logic [9:0] REG_TABLE_DATA = 10'h00D;
  localparam logic [9:0] REG_ERROR_COUNT = 10'h010;
  localparam logic [9:0] REG_SATURATION_COUNT = 10'h011;
  localparam logic [9:0] REG_CONFLICT_COUNT = 10'h012;
  localparam logic [9:0] REG_INVALID_COUNT = 10'h013;
  localparam logic [9:0] REG_FRAME_COUNT = 10'h014;
  localparam logic [9:0] REG_FALLBACK_COUNT = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h4F47_4631;

  // reset values of the configuration set
  localparam logic [7:0] ALPHA_RESET = 8'h40;
  localparam logic [7:0] BETA_RESET = 8'h20;
  localparam logic [7:0] GAMMA_RESET = 8'h80;
  localparam logic [8:0] DET_MIN_RESET = 9'h080;

endpackage
