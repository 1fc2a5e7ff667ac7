package erat_pkg;

  localparam int SET_COUNT = 256;
  localparam int MISS_COUNT = 4;
  localparam int TRANSLATION_BITS = 52;

  // fill channel opcodes
  localparam logic [1:0] FILL_OPCODE_FILL = 2'd0;
  localparam logic [1:0] FILL_OPCODE_FAULT = 2'd1;
  localparam logic [1:0] FILL_OPCODE_WRITE = 2'd2;
  localparam logic [1:0] FILL_OPCODE_READ = 2'd3;

  // miss channel opcodes
  localparam logic [1:0] MISS_OPCODE_MISS = 2'd0;
  localparam logic [1:0] MISS_OPCODE_REPLY = 2'd1;

  // fabric channel opcodes
  localparam logic [1:0] FABRIC_OPCODE_PAGE = 2'd0;
  localparam logic [1:0] FABRIC_OPCODE_ALL = 2'd1;

  // page sizes
  localparam logic [1:0] PAGE_4K = 2'd0;
  localparam logic [1:0] PAGE_64K = 2'd1;
  localparam logic [1:0] PAGE_16M = 2'd2;
  localparam logic [1:0] PAGE_16G = 2'd3;

  // replacement modes
  localparam logic [1:0] MODE_LRU = 2'd1;
  localparam logic [1:0] MODE_BIMODAL = 2'd2;

  typedef struct packed {
    logic [63:0] ea;
    logic [1:0] thread;
    logic [7:0] partition;
    logic [1:0] access;
  } lookup_request_t;

  typedef struct packed {
    logic [43:0] real_page;
    logic [1:0] page_size;
    logic [5:0] attributes;
  } translation_t;

  typedef struct packed {
    logic hit;
    logic [2:0] way;
    translation_t translation;
  } lookup_result_t;

  typedef struct packed {
    logic [43:0] ea_tag;
    logic [7:0] partition;
    logic [1:0] thread;
    translation_t translation;
    logic [5:0] slot;
    logic tag_parity;
    logic translation_parity;
    logic [13:0] reserved;
  } entry_t;

  typedef struct packed {
    entry_t odd_way;
    entry_t even_way;
  } way_pair_t;

  typedef struct packed {
    logic [5:0] slot;
    logic [1:0] thread;
  } segment_t;

  typedef struct packed {
    logic [51:0] ea;
    logic [1:0] thread;
    logic [7:0] partition;
  } page_t;

  typedef struct packed {
    logic [1:0] opcode;
    logic [1:0] miss_id;
    logic [1:0] thread;
    logic [7:0] partition;
    logic [51:0] ea;
    logic [5:0] slot;
    logic [43:0] real_page;
    logic [1:0] page_size;
    logic [5:0] attributes;
    logic [3:0] ignored;
    logic [31:0] value;
  } fill_packet_t;

  typedef struct packed {
    logic [1:0] opcode;
    logic [1:0] miss_id;
    logic [1:0] thread;
    logic [7:0] partition;
    logic [1:0] access;
    logic [51:0] ea;
    logic [11:0] zero;
  } miss_packet_t;

  typedef struct packed {
    logic [1:0] opcode;
    logic [1:0] page_size;
    logic [7:0] partition;
    logic [59:0] va;
  } fabric_packet_t;

  typedef struct packed {
    logic [1:0] opcode;
    logic [1:0] page_size;
    logic [7:0] set;
  } invalidation_t;

  function automatic logic page_covers(input logic [1:0] page_size, input logic [7:0] page_set, input logic [7:0] set);
    logic upper;
    logic lower;
    upper = page_set[7:4] == set[7:4];
    lower = page_set[3:0] == set[3:0];
    case (page_size)
      PAGE_4K: page_covers = upper & lower;
      PAGE_64K: page_covers = upper;
      default: page_covers = 1'b1;
    endcase
  endfunction

  // even parity, the stored bit makes each half's count even
  function automatic logic tag_parity(input logic [43:0] ea_tag, input logic [7:0] partition, input logic [1:0] thread, input logic [5:0] slot);
    tag_parity = ^{ea_tag, partition, thread, slot};
  endfunction

  function automatic logic translation_parity(input translation_t translation);
    translation_parity = ^translation;
  endfunction

endpackage
