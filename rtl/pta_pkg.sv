package pta_pkg;

  // buffer geometry
  localparam int LINE_BYTES = 16;
  localparam int PAGES = 128;
  localparam int PAGE_LINES = 4;
  localparam int PAGE_BYTES = 64;
  localparam int MAX_SEGMENT_BYTES = 1460;

  // held and parked data
  localparam int RESERVE_CAP_PAGES = 96;
  localparam int PARK_ENTRIES = 4;
  localparam int HELD_PAGES_MAX = 4;
  localparam int AHS_MAX_BYTES = 16;

  // pipeline depths
  localparam int ENGINE_FIFO_LINES = 6;
  localparam int ARRIVAL_BITS = 4;
  localparam int SEGBUF_LATENCY = 3;
  localparam int CTX_LATENCY = 3;
  localparam int SWEEP_CYCLES = 512;
  localparam int BIST_LATENCY = 4;

  // registers
  localparam logic [31:0] ID_VALUE = 32'h5054_4101;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ENGINES = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [7:0] REG_OVERLONG_COUNT = 8'h03;
  localparam logic [7:0] REG_UNFRAMED_COUNT = 8'h04;
  localparam logic [7:0] REG_PI_CONTROL = 8'h10;
  localparam logic [7:0] REG_PI_APP_TAG = 8'h11;

  // command opcodes
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_CONN_INIT = 8'h10;
  localparam logic [7:0] OP_CONN_READ = 8'h11;
  localparam logic [7:0] OP_CONN_REBIND = 8'h12;
  localparam logic [7:0] OP_TASK_WRITE = 8'h20;
  localparam logic [7:0] OP_TASK_READ = 8'h21;

  // completion status codes
  localparam logic [11:0] CPL_OK = 12'd0;
  localparam logic [11:0] CPL_BAD_OPCODE = 12'd1;
  localparam logic [11:0] CPL_REFUSED = 12'd2;
  localparam logic [11:0] CPL_BUSY = 12'd3;
  localparam logic [11:0] CPL_BAD_REGISTER = 12'd4;

  // error codes
  localparam logic [11:0] ERR_OVERLONG = 12'd1;

  // descriptor flags, as bit numbers of desc_t.flags
  localparam int FLAG_HEADER_DIGEST = 0;
  localparam int FLAG_DATA_DIGEST = 1;
  localparam int FLAG_TASK_ERROR = 2;
  localparam int FLAG_PDU_END = 3;
  localparam int FLAG_FINAL = 4;

  // iscsi
  localparam logic [5:0] OPCODE_DATA_IN = 6'h25;
  localparam int BHS_BYTES = 48;

  // task context bits below the protection-information fields
  localparam int TASK_FIELD_BITS = 77;

  typedef logic [6:0] page_t;

  typedef struct packed {
    page_t page;
    logic [1:0] line;
    logic [3:0] lane;
  } buf_ptr_t;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0] count;
    logic sop;
    logic eop;
    logic cfg;
    logic [7:0] conn;
    logic [31:0] seq;
  } in_beat_t;

  typedef enum logic [1:0] {
    REC_SEGMENT = 2'd0,
    REC_COMMAND = 2'd1,
    REC_OVERLONG = 2'd2
  } rec_kind_e;

  // thread queue entry; a command occupies line 0 of its own page
  typedef struct packed {
    rec_kind_e kind;
    logic [7:0] conn;
    logic [31:0] seq;
    logic [10:0] bytes;
    page_t head;
    logic [ARRIVAL_BITS-1:0] arrival;
  } seg_rec_t;

  // walk (or discard) bytes starting at a buffer pointer, following the page chain
  typedef struct packed {
    logic thread;
    logic discard;
    buf_ptr_t start;
    logic [10:0] bytes;
  } read_req_t;

  typedef struct packed {
    logic [3:0] thread;
    logic [3:0] lo;
    logic [4:0] hi;
    page_t page;
    logic page_end;
    logic last;
  } line_tag_t;

  // page list operations from an engine; reserve and give_back never in one cycle
  typedef struct packed {
    logic free;
    page_t free_page;
    logic reserve;
    logic give_back;
    logic [6:0] pages;
    logic relink;
    page_t relink_page;
    page_t relink_next;
    logic [5:0] relink_entry;
  } page_op_t;

  typedef enum logic [3:0] {
    KIND_RESTART = 4'd0,
    KIND_HEADER = 4'd1,
    KIND_DATAIN = 4'd2,
    KIND_PLACED = 4'd3,
    KIND_DATA = 4'd4,
    KIND_RAW = 4'd5,
    KIND_COMPLETION = 4'd6,
    KIND_ERROR = 4'd7,
    KIND_END = 4'd8,
    KIND_TASK_COMMAND = 4'd15
  } desc_kind_e;

  typedef struct packed {
    logic [63:0] info;
    logic [11:0] length;
    logic [7:0] flags;
    logic [7:0] conn;
    logic [3:0] kind;
  } desc_t;

  // descriptor parts on the engine output
  localparam int DESC_PART_BITS = 42;

  typedef struct packed {
    logic [29:0] info;
    logic [7:0] conn;
    logic [3:0] kind;
  } desc_head_t;

  typedef struct packed {
    logic [33:0] info;
    logic [7:0] flags;
  } desc_tail_t;

  // engine output; count 0 marks a record without a packet, or with last low a head before a one-beat packet
  typedef struct packed {
    logic [127:0] data;
    logic [4:0] count;
    logic last;
    logic [DESC_PART_BITS-1:0] desc;
  } out_beat_t;

  typedef struct packed {
    logic active;
    logic [7:0] select;
    logic wr;
    logic rd;
    logic [8:0] addr;
    logic [63:0] wdata;
  } bist_cmd_t;

endpackage
