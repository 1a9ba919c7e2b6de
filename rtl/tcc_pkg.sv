package tcc_pkg;

  localparam int LANES = 4;
  localparam int CELLS_PER_GROUP = 8;
  localparam int GROUPS = 128;
  localparam int MAX_LABELS = 128;
  localparam int MAX_RECORDS = 128;

  // cell state in a bank half-word
  localparam int E_LSB = 0;
  localparam int L_LSB = 16;
  localparam int F_LAB = 23;
  localparam int F_SEED = 24;
  localparam int F_MAX = 25;
  localparam int F_BND = 26;
  localparam int F_SHR = 27;

  // threshold reset values
  localparam logic [15:0] TS_RESET = 16'd160;
  localparam logic [15:0] TG_RESET = 16'd80;
  localparam logic [15:0] TB_RESET = 16'd0;

  typedef struct packed {
    logic        init;
    logic [6:0]  label;
    logic [9:0]  addr;
    logic [19:0] energy;
    logic [21:0] mphi;
  } upd_t;

  // record word
  localparam int R_ADDR_LSB = 0;
  localparam int R_A_LSB = 10;
  localparam int R_B_LSB = 17;
  localparam int R_WA_LSB = 24;
  localparam int R_WB_LSB = 36;
  localparam int R_E_LSB = 48;

endpackage
