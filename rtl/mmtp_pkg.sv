// ----------------------------------------------------------------------------
// mmtp_pkg.sv  Shared types and constants of the trigger core
// ----------------------------------------------------------------------------

package mmtp_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int NPLANE      = 8;
  localparam int NLANE       = 4;
  localparam int NROAD       = 512;
  localparam int NQUARTER    = 4;
  localparam int QROADS      = NROAD / NQUARTER;
  localparam int ROADS_PER_Q = 3;
  localparam int NSLOT       = 4;
  localparam int TICKS       = 3;

  // ------------------------------------------------------------------------
  // Plane kinds, plane p at index p - 1
  // ------------------------------------------------------------------------
  localparam logic [7:0] PLANE_IS_X = 8'b1100_0011;
  localparam logic [7:0] PLANE_IS_U = 8'b0001_0100;
  localparam logic [7:0] PLANE_IS_V = 8'b0010_1000;

  // ------------------------------------------------------------------------
  // Roads and slope codes
  // ------------------------------------------------------------------------
  localparam int SLOPE_W     = 19;
  localparam int ROAD_W      = 9;
  localparam int SLOPE_BASE  = 65536;
  localparam int ROAD_SHIFT  = 9;

  // ------------------------------------------------------------------------
  // Frames and words
  // ------------------------------------------------------------------------
  localparam int FRAME_W     = 56;
  localparam int LANE_W      = 14;
  // Training frame, lane 0 in the top bits as on the wire
  localparam logic [FRAME_W-1:0] TRAIN_WORD = {14'h3F80, 14'h3FC0, 14'h3FE0, 14'h3FF0};
  localparam logic [55:0] IDLE_WORD  = 56'h0000_0000_0000_AF;

  // ------------------------------------------------------------------------
  // Stream types
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                 valid;
    logic [ROAD_W-1:0]    road;
    logic [SLOPE_W-1:0]   slope;
  } hit_t;

  typedef struct packed {
    logic                 valid;
    logic                 carry;
    logic [ROAD_W-1:0]    road;
  } road_sel_t;

  typedef struct packed {
    logic                 valid;
    logic [ROAD_W-1:0]    road;
    logic [7:0]           mask;
    logic [3:0]           nplanes;
    logic [11:0]          abs_dt;
    logic [9:0]           slope10;
    logic [7:0]           dt8;
    logic [7:0]           roi;
  } fit_t;

  typedef struct packed {
    logic [2:0]           thr_x;
    logic [2:0]           thr_uv;
    logic                 both_uv;
    logic [1:0]           w_prec;
    logic [3:0]           w_stereo;
    logic [11:0]          dt_limit;
  } trig_cfg_t;

  // Fields in declaration order: THR_X, THR_UV, BOTH_UV, W_PREC, W_STEREO,
  // DT_LIMIT. Icarus takes neither a named pattern nor a member select of
  // a parameter.
  localparam trig_cfg_t TRIG_CFG_RESET = {3'd2, 3'd2, 1'b0, 2'd2, 4'd7, 12'd3932};

  // ------------------------------------------------------------------------
  // Table write port, shared by all core tables
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                 we;
    logic [23:0]          addr;
    logic [31:0]          data;
  } table_wr_t;

  typedef struct packed {
    logic                 re;
    logic [23:0]          addr;
  } table_rd_t;

  // ------------------------------------------------------------------------
  // Register bus
  // ------------------------------------------------------------------------
  // A request is a one-cycle strobe and is answered by exactly one done
  // strobe, with err and rdata, one or more cycles later. A master keeps one
  // request outstanding.
  typedef struct packed {
    logic                 req;
    logic                 write;
    logic [23:0]          addr;
    logic [31:0]          wdata;
  } bus_req_t;

  typedef struct packed {
    logic                 done;
    logic                 err;
    logic [31:0]          rdata;
  } bus_rsp_t;

  // ------------------------------------------------------------------------
  // UDP datagram description, stable from the first byte to the last
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [47:0]          remote_mac;
    logic [31:0]          remote_ip;
    logic [15:0]          remote_port;
    logic [15:0]          local_port;
    logic [15:0]          length;
  } udp_meta_t;

endpackage
