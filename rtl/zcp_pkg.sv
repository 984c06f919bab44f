// Shared widths and codes of the placement engine.
package zcp_pkg;

  localparam int PID_W = 13;            // packet ID inside a frame
  localparam int VA_W = 31;             // per-stream virtual address
  localparam int VPN_W = 19;            // virtual page number
  localparam int PPN_W = 52;            // physical page number
  localparam int CTX_W = 3;             // {stream, context 0..2}
  localparam int SLOT_W = 4;            // staging burst slot
  localparam int WORD_W = 8;            // staging word address
  localparam int LINE_W = 18;           // line length in bytes
  localparam int IMAGE_W = 32;          // image size in bytes

  // PARSER TO HOLE MAP OPERATIONS
  localparam logic [2:0] OP_BIND = 3'd1;
  localparam logic [2:0] OP_RETIRE = 3'd2;
  localparam logic [2:0] OP_CHECK = 3'd3;
  localparam logic [2:0] OP_MARK = 3'd4;
  localparam logic [2:0] OP_DROP = 3'd5;

  // DROP REASONS
  localparam logic [3:0] DROP_NONE = 4'd0;
  localparam logic [3:0] DROP_NO_CONTEXT = 4'd1;
  localparam logic [3:0] DROP_BAD_ID = 4'd2;
  localparam logic [3:0] DROP_DUPLICATE = 4'd3;
  localparam logic [3:0] DROP_BAD_FLAG = 4'd4;
  localparam logic [3:0] DROP_FAULT = 4'd5;
  localparam logic [3:0] DROP_HOST_RESET = 4'd6;
  localparam logic [3:0] DROP_FORMAT = 4'd7;

  // EVENT TYPES
  localparam logic [3:0] EVT_FRAME_START = 4'd1;
  localparam logic [3:0] EVT_FRAME_DONE = 4'd2;
  localparam logic [3:0] EVT_RESEND = 4'd3;
  localparam logic [3:0] EVT_DROP = 4'd4;
  localparam logic [3:0] EVT_LOST = 4'd7;

  // REGISTER NUMBERS
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_RESEND_TIMEOUT = 16'h0001;
  localparam logic [15:0] REG_XLATE_INVALIDATE = 16'h0002;
  localparam logic [15:0] REG_STREAM0 = 16'h0010;
  localparam logic [15:0] REG_STREAM1 = 16'h0020;
  localparam logic [3:0] REG_WIDTH = 4'd0;
  localparam logic [3:0] REG_HEIGHT = 4'd1;
  localparam logic [3:0] REG_BYTES_PER_PIXEL = 4'd2;
  localparam logic [3:0] REG_STRIDE = 4'd3;
  localparam logic [3:0] REG_PAYLOAD_SIZE = 4'd4;
  localparam logic [3:0] REG_PACKET_COUNT = 4'd5;
  localparam logic [3:0] REG_BUFFER_BASE = 4'd6;
  localparam logic [3:0] REG_CHUNK_BASE = 4'd7;
  localparam logic [3:0] REG_PT_BASE = 4'd8;
  localparam logic [3:0] REG_PT_LENGTH = 4'd9;

endpackage
