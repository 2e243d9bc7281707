// Constants shared by the Periconia-SFR units.
package sfr_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int BANKS = 16;
  localparam int CHUNKS = 128;
  localparam int CHUNK_BITS = 7;
  localparam int CHUNK_WORDS = 32;
  localparam int BANK_ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int WORD_BITS = 128;
  localparam int MAX_FRAME_DWORDS = 384;
  localparam int FRAME_WORD_BITS = 7;   // frame words 0..95
  localparam int LENGTH_BITS = 9;       // dwords 0..384
  localparam int RECORD_BITS = 64;
  localparam int SCAN_CHAINS = 16;

  // PACKET TYPES
  localparam logic [1:0] TYPE_IDLE = 2'b00;
  localparam logic [1:0] TYPE_DATA = 2'b01;
  localparam logic [1:0] TYPE_CONTROL = 2'b10;
  localparam logic [1:0] TYPE_RESERVED = 2'b11;

  // PRIMITIVES
  // A control-packet dword with this marker in bits [31:24] is a primitive, coded in bits [23:16].
  localparam logic [7:0] PRIMITIVE_MARK = 8'hBC;
  localparam logic [7:0] PRIM_SOF = 8'h01;
  localparam logic [7:0] PRIM_EOF = 8'h02;
  localparam logic [7:0] PRIM_ACK = 8'h03;
  localparam logic [7:0] PRIM_NAK = 8'h04;
  localparam logic [7:0] PRIM_RRDY = 8'h05;
  localparam logic [7:0] PRIM_OPEN_ACCEPT = 8'h06;
  localparam logic [7:0] PRIM_CLOSE = 8'h07;
  localparam logic [7:0] PRIM_BREAK = 8'h08;

  // TRACKER EVENT CODES
  localparam logic [2:0] EVT_NONE = 3'd0;
  localparam logic [2:0] EVT_ACK = 3'd1;
  localparam logic [2:0] EVT_NAK = 3'd2;
  localparam logic [2:0] EVT_RRDY = 3'd3;
  localparam logic [2:0] EVT_CONN_END = 3'd4;

  // SSP HEADER
  localparam int HEADER_RETRANSMIT_DWORD = 2;
  localparam int HEADER_RETRANSMIT_BIT = 9;
  localparam int HEADER_TAG_DWORD = 4;
  localparam int MIN_FRAME_DWORDS = 7;

  // CRC-32
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

  // RECORD FIELDS
  localparam int REC_TIMESTAMP_LSB = 32;
  localparam int REC_STREAM_LSB = 27;
  localparam int REC_CHUNK_LSB = 20;
  localparam int REC_LENGTH_LSB = 11;
  localparam int REC_CRC_ERROR = 10;
  localparam int REC_TRUNCATED = 9;
  localparam int REC_SHORT = 8;
  localparam int REC_RETRY_LSB = 6;
  localparam int REC_WINDOW_OVERFLOW = 5;
  localparam int REC_CREDIT_UNDERFLOW = 4;
  localparam int REC_SEQUENCE_LSB = 0;

  // RETRY STATUS
  localparam logic [1:0] RETRY_NEW = 2'd0;
  localparam logic [1:0] RETRY_AFTER_NAK = 2'd1;
  localparam logic [1:0] RETRY_AFTER_TIMEOUT = 2'd2;
  localparam logic [1:0] RETRY_NO_ORIGINAL = 2'd3;

  // COUNTERS
  localparam int CNT_FRAMES = 0;
  localparam int CNT_CRC_ERROR = 1;
  localparam int CNT_TRUNCATED = 2;
  localparam int CNT_DROPPED_FRAME = 3;
  localparam int CNT_INVALID_STREAM = 4;
  localparam int CNT_INVALID_TYPE = 5;
  localparam int CNT_STRAY = 6;
  localparam int CNT_WRITER_OVERFLOW = 7;
  localparam int CNT_POOL_EMPTY = 8;
  localparam int CNT_UNEXPECTED_ACK_NAK = 9;
  localparam int CNT_NAK = 10;
  localparam int CNT_TIMEOUT = 11;
  localparam int CNT_WINDOW_OVERFLOW = 12;
  localparam int CNT_CREDIT_UNDERFLOW = 13;
  localparam int CNT_UNKNOWN_ORIGINAL = 14;
  localparam int CNT_RETRANSMISSION = 15;
  localparam int CNT_UNACKED_AT_CLOSE = 16;
  localparam int COUNTERS = 17;

  // REGISTER OFFSETS
  // Counter i < 16 of port p sits at REG_COUNTER_BASE + REG_COUNTER_STRIDE * p + 4 * i. Counter 16
  // does not fit in a port's 0x40 bytes, so it has a block of its own at REG_UNACKED_BASE + 4 * p.
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h100;
  localparam logic [11:0] REG_COUNTER_STRIDE = 12'h040;
  localparam logic [11:0] REG_UNACKED_BASE = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5346_5200;   // or'ed with LANES
  localparam logic [3:0] PORT_ENABLE_DEFAULT = 4'hF;
  localparam logic [15:0] TIMEOUT_DEFAULT = 16'd2000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // BUFFER AND DRAIN
  localparam int BANK_BITS = 4;
  localparam int TAG_BITS = 4;
  localparam int REQUEST_SLOTS = 4;     // pending entries per scheduler requester
  localparam int RETURN_ENTRIES = 8;    // drain return buffer beats, at most 2**TAG_BITS
  localparam int RECORD_SLOTS = 2;      // records held by a drain engine until their first beat
  localparam int QUEUE_RECORDS = 128;

  // Consecutive chunks of a map start four banks apart, and each map on a bank of its own modulo 4.
  function automatic logic [BANK_BITS-1:0] word_bank(input logic [CHUNK_BITS-1:0] chunk,
                                                     input logic [FRAME_WORD_BITS-1:0] word);
    return word[BANK_BITS-1:0] + {chunk[1:0], chunk[6:5]};
  endfunction

  // RETRY TRACKER
  localparam int TRACK_WINDOW = 8;      // window entries per direction
  localparam int TRACK_HISTORY = 4;     // history entries per direction
  localparam int STATUS_DEPTH = 2;      // status FIFO entries per port, besides its output register

  typedef struct packed {
    logic        valid;
    logic        timed_out;     // else NAKed
    logic [3:0]  number;
    logic [15:0] tag;
  } track_history_t;

  // Counts and window bits of one direction. Only the low bits of F and R are kept, since only they
  // are seen.
  typedef struct packed {
    logic [3:0]  frames;        // F
    logic [3:0]  responses;     // R
    logic [7:0]  outstanding;   // F - R modulo 256
    logic [7:0]  credit;
    logic [TRACK_WINDOW-1:0] stored;
  } track_count_t;

  typedef track_history_t [TRACK_HISTORY-1:0] track_past_t;   // entry 0 is the oldest

endpackage
