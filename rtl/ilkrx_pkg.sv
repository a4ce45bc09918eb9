// ============================================================================
// ilkrx_pkg.sv -- shared sizes and buffer entry layout
// ============================================================================

package ilkrx_pkg;

  // Beat and buffer sizes
  localparam int LANES        = 8;
  localparam int WORD_BITS    = 64;
  localparam int BEAT_BITS    = LANES * WORD_BITS;
  localparam int ENTRIES      = 128;
  localparam int ENTRY_BITS   = 7;
  localparam int SEGMENTS     = 3;
  localparam int LENGTH_BITS  = 14;

  // Control word fields
  localparam int CW_CONTROL      = 63;
  localparam int CW_TYPE         = 62;
  localparam int CW_SOP          = 61;
  localparam int CW_EOP_HI       = 60;
  localparam int CW_EOP_LO       = 57;
  localparam int CW_RESET_CAL    = 56;
  localparam int CW_FC_HI        = 55;
  localparam int CW_FC_LO        = 40;
  localparam int CW_CHANNEL_HI   = 39;
  localparam int CW_CHANNEL_LO   = 32;
  localparam int CW_CRC_HI       = 23;
  localparam int CW_CRC_LO       = 0;

  // CRC-24
  localparam logic [23:0] CRC24_POLY = 24'h328B63;
  localparam logic [23:0] CRC24_INIT = 24'hFFFFFF;

  // Flags macro entry: one per buffered beat
  //   strip     prefix parity of the lanes not delivered (control words and
  //             discarded words): bit k is the parity of lanes 0 to k
  //   nseg      segments 0 to 3
  //   held      lane 7 waits for the next beat's word 0
  //   resolved  the held word's fields in the last segment are final
  //   segment s at FLAG_SEG_BASE + s * SEG_BITS, with last counted over the
  //   whole delivery of the entry, held word included
  localparam int FLAG_STRIP     = 0;
  localparam int FLAG_NSEG      = 8;
  localparam int FLAG_HELD      = 10;
  localparam int FLAG_RESOLVED  = 11;
  localparam int FLAG_SEG_BASE  = 12;
  localparam int SEG_BITS       = 17;

  // Segment descriptor, SEG_BITS wide
  localparam int SEG_LAST       = 0;
  localparam int SEG_CHANNEL    = 3;
  localparam int SEG_SOP        = 11;
  localparam int SEG_EOP        = 12;
  localparam int SEG_EMPTY      = 13;
  localparam int SEG_ERROR      = 16;

  typedef struct packed {
    logic       error;
    logic [2:0] empty;
    logic       eop;
    logic       sop;
    logic [7:0] channel;
    logic [2:0] last;
  } segment_t;

  typedef struct packed {
    logic       spare;
    segment_t   segment2;
    segment_t   segment1;
    segment_t   segment0;
    logic       resolved;
    logic       held;
    logic [1:0] nseg;
    logic [7:0] strip;
  } flags_t;

  // APB register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_PARAMS       = 12'h004;
  localparam logic [11:0] REG_MAX_LENGTH   = 12'h008;
  localparam logic [11:0] REG_CAL_GROUPS   = 12'h00C;
  localparam logic [11:0] REG_WATERMARK    = 12'h010;
  localparam logic [11:0] REG_HOLD_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_STATUS       = 12'h018;
  localparam logic [11:0] REG_COUNT_CLEAR  = 12'h01C;
  localparam logic [11:0] REG_FC_XOFF0     = 12'h020;
  localparam logic [11:0] REG_BUFFER_PEAK  = 12'h02C;
  localparam logic [11:0] REG_COUNT_BASE   = 12'h040;
  localparam logic [11:0] REG_CAL_BASE     = 12'h200;
  localparam logic [31:0] ID_VALUE         = 32'h494C4B52;
  localparam int          COUNTERS         = 7;

endpackage
