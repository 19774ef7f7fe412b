// PRACH detector shared types

package prach_pkg;

  // Technologies
  localparam logic TECH_LTE = 1'b0;
  localparam logic TECH_NR  = 1'b1;

  // Transform sizes
  localparam logic SIZE_1024 = 1'b0;
  localparam logic SIZE_256  = 1'b1;

  // Sequence lengths and transform sizes
  localparam int LTE_SEQUENCE_LENGTH = 839;
  localparam int NR_SEQUENCE_LENGTH  = 139;
  localparam int LTE_POINTS          = 1024;
  localparam int NR_POINTS           = 256;
  localparam int BEAT_CYCLES         = 36;

  // Least difference between the input cycle of a 256-point frame's first
  // point and that of the last point of the 1,024-point frame before it. The
  // transform needs 777; the rest is margin for the scheduler's pipeline.
  localparam int SWITCH_GAP_CYCLES = 800;

  // Root and window limits
  localparam int LTE_MAX_ROOTS = 16;
  localparam int NR_MAX_ROOTS  = 8;
  localparam int MAX_WINDOWS   = 64;

  // Register byte addresses
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_FRAME_NUMBER  = 16'h000C;
  localparam logic [15:0] ADDR_LTE_OVERRUNS  = 16'h0010;
  localparam logic [15:0] ADDR_NR_OVERRUNS   = 16'h0014;
  localparam logic [15:0] ADDR_LTE_OCCASIONS = 16'h0018;
  localparam logic [15:0] ADDR_NR_OCCASIONS  = 16'h001C;
  localparam logic [15:0] ADDR_REPORTS       = 16'h0020;

  localparam logic [15:0] ADDR_LTE_ENABLE    = 16'h0100;
  localparam logic [15:0] ADDR_LTE_NCO_STEP  = 16'h0104;
  localparam logic [15:0] ADDR_LTE_RATIO     = 16'h0108;
  localparam logic [15:0] ADDR_LTE_SUBFRAMES = 16'h010C;
  localparam logic [15:0] ADDR_LTE_START     = 16'h0110;
  localparam logic [15:0] ADDR_LTE_ROOTS     = 16'h0114;
  localparam logic [15:0] ADDR_LTE_WINDOW    = 16'h0118;
  localparam logic [15:0] ADDR_LTE_THRESHOLD = 16'h011C;
  localparam logic [15:0] ADDR_LTE_ROOT_BASE = 16'h0140;

  localparam logic [15:0] ADDR_NR_ENABLE     = 16'h0200;
  localparam logic [15:0] ADDR_NR_NCO_STEP   = 16'h0204;
  localparam logic [15:0] ADDR_NR_RATIO      = 16'h0208;
  localparam logic [15:0] ADDR_NR_SLOTS      = 16'h020C;
  localparam logic [15:0] ADDR_NR_START      = 16'h0210;
  localparam logic [15:0] ADDR_NR_REPEAT     = 16'h0214;
  localparam logic [15:0] ADDR_NR_PERIOD     = 16'h0218;
  localparam logic [15:0] ADDR_NR_ROOTS      = 16'h021C;
  localparam logic [15:0] ADDR_NR_WINDOW     = 16'h0220;
  localparam logic [15:0] ADDR_NR_THRESHOLD  = 16'h0224;
  localparam logic [15:0] ADDR_NR_ROOT_BASE  = 16'h0240;

  localparam logic [31:0] ID_VALUE = 32'h5052_4143;

  // Committed configuration of one technology
  typedef struct packed {
    logic        enable;
    logic [31:0] nco_step;
    logic [31:0] ratio;
    logic [9:0]  subframes;
    logic        even_frames;
    logic [15:0] start;
    logic [3:0]  repetitions;
    logic [2:0]  occasions;
    logic [15:0] period;
    logic [4:0]  root_count;
    logic [15:0][9:0] roots;
    logic [17:0] window;
    logic [6:0]  shifts;
    logic [15:0] threshold;
  } tech_config_t;

  // Committed configuration of the block
  typedef struct packed {
    tech_config_t nr;
    tech_config_t lte;
  } config_t;

  // Frame number load request
  typedef struct packed {
    logic       load;
    logic [9:0] frame;
    logic [3:0] subframe;
  } frame_load_t;

  // Tag that travels with each transform frame
  typedef struct packed {
    logic       last_stream;
    logic       first_stream;
    logic       slot;
    logic       inverse;
    logic       source;
    logic [2:0] stream;
  } pass_tag_t;

  // Report beat kinds in bits 63:62
  localparam logic [1:0] BEAT_HEADER    = 2'b01;
  localparam logic [1:0] BEAT_DETECTION = 2'b10;
  localparam logic [1:0] BEAT_ABORT     = 2'b11;

  // Header fields of one root's report packet
  typedef struct packed {
    logic       tech;
    logic       last_root;
    logic [3:0] overruns;
    logic [9:0] frame;
    logic [3:0] subframe;
    logic [2:0] occasion;
    logic [3:0] root_index;
    logic [9:0] root;
  } report_header_t;

  // Root information that the scheduler gives the detector for each root
  typedef struct packed {
    report_header_t header;
    logic           size;
    logic [17:0]    window;
    logic [6:0]     shifts;
    logic [15:0]    threshold;
  } root_info_t;

endpackage
