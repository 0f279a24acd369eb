// Engine types and widths

package rma_pkg;

  localparam int DATA_BITS = 512;
  localparam int STROBE_BITS = 64;
  localparam int REQ_USER_BITS = 119;
  localparam int RSP_USER_BITS = 54;
  localparam int HANDLE_BITS = 10;
  localparam int KEY_BITS = 32;
  localparam int OFFSET_BITS = 40;
  localparam int LENGTH_BITS = 13;
  localparam int COUNTER_BITS = 9;
  localparam int REPLY_TAG_BITS = 12;
  localparam int COMPLETED_BITS = 40;
  localparam int MAX_LENGTH = 4096;

  // Request header in req_tuser
  typedef struct packed {
    logic [REPLY_TAG_BITS-1:0] reply_tag;
    logic [COUNTER_BITS-1:0]   counter;
    logic [LENGTH_BITS-1:0]    length;
    logic [OFFSET_BITS-1:0]    offset;
    logic [KEY_BITS-1:0]       key;
    logic [HANDLE_BITS-1:0]    handle;
    logic                      fence;
    logic                      get;
    logic                      first;
  } header_t;

  // Reply header in rsp_tuser
  typedef struct packed {
    logic [1:0]                status;
    logic [OFFSET_BITS-1:0]    offset;
    logic [REPLY_TAG_BITS-1:0] reply_tag;
  } reply_t;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ACCESS = 2'd1;
  localparam logic [1:0] STATUS_HOSTERR = 2'd2;

  // Window descriptor
  typedef struct packed {
    logic [51:0]            base;
    logic [OFFSET_BITS-1:0] size;
    logic [KEY_BITS-1:0]    key;
    logic                   reserved;
    logic                   write;
    logic                   read;
    logic                   valid;
  } descriptor_t;

  // Error log causes
  localparam logic [3:0] CAUSE_INVALID = 4'd1;
  localparam logic [3:0] CAUSE_KEY = 4'd2;
  localparam logic [3:0] CAUSE_PERMISSION = 4'd3;
  localparam logic [3:0] CAUSE_LENGTH = 4'd4;
  localparam logic [3:0] CAUSE_BOUNDS = 4'd5;
  localparam logic [3:0] CAUSE_HOST_WRITE = 4'd6;
  localparam logic [3:0] CAUSE_HOST_READ = 4'd7;

  // Burst beat from the request path to the memory master
  typedef struct packed {
    logic                      get;
    logic                      fence;
    logic                      first;
    logic                      last;
    logic [COUNTER_BITS-1:0]   counter;
    logic [63:0]               address;
    logic [7:0]                beats;
    logic [LENGTH_BITS-1:0]    bytes;
    logic [REPLY_TAG_BITS-1:0] reply_tag;
    logic [OFFSET_BITS-1:0]    offset;
    logic [STROBE_BITS-1:0]    strobe;
    logic [DATA_BITS-1:0]      data;
  } beat_t;

  // Core operations requested by the control domain
  localparam logic [2:0] OP_DESC_WRITE = 3'd0;
  localparam logic [2:0] OP_DESC_READ = 3'd1;
  localparam logic [2:0] OP_COUNTER_READ = 3'd2;
  localparam logic [2:0] OP_COUNTER_CLEAR = 3'd3;
  localparam logic [2:0] OP_ERROR_READ = 3'd4;
  localparam logic [2:0] OP_LOG_POP = 3'd5;

  // Lowest set bit of 16 as a one-hot vector, through a log-depth prefix OR
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] seen;
    seen = bits;
    for (int shift = 1; shift < 16; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [3:0] one_hot_index(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | (bits[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

endpackage
