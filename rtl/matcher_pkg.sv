// ============================================================================
// matcher_pkg.sv : shared widths, field layouts and codes
// ============================================================================

package matcher_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  // Two builds from this one source. The released build has four
  // predicate lanes and four event slots; the eight-lane derivative
  // (MATCHER_LANES8 defined by its design files and synthesis) has eight
  // lanes and six slots. The 3-bit credit count allows up to seven slots.
`ifdef MATCHER_LANES8
  localparam int LANES           = 8;
  localparam int SLOTS           = 6;
`else
  localparam int LANES           = 4;
  localparam int SLOTS           = 4;
`endif

  localparam int PARTITIONS      = 8;
  localparam int ATTRIBUTES      = 16;
  localparam int ATTR_BITS       = 24;
  localparam int EVENT_BITS      = ATTRIBUTES * ATTR_BITS;   // 384
  localparam int BEAT_BITS       = 128;
  localparam int HALF_BITS       = 64;
  localparam int EVENT_HALVES    = EVENT_BITS / HALF_BITS;    // 6
  localparam int SLOT_BITS       = 3;
  localparam int SUB_ID_BITS     = 12;
  localparam int TAG_BITS        = 8;
  localparam int CAM_ENTRIES     = 32;
  localparam int BANKS           = 4;
  localparam int DIR_WORDS       = 64;
  localparam int DIR_ADDR_BITS   = 6;
  localparam int DIR_WORD_BITS   = 256;
  localparam int DESCRIPTORS     = 4;
  localparam int LEAF_ADDR_BITS  = 10;
  localparam int LEAF_ROW_BITS   = 8;
  localparam int LEAF_WORD_BITS  = 128;
  localparam int COUNT_BITS      = 6;
  localparam int INDEX_COUNT_BITS = 4;

  // ------------------------------------------------------------------------
  // Broadcast control word (bcast_ctrl)
  // ------------------------------------------------------------------------
  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_TABLE = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  localparam logic [1:0] TABLE_INDEX     = 2'd0;
  localparam logic [1:0] TABLE_DIRECTORY = 2'd1;
  localparam logic [1:0] TABLE_LEAF      = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  half;
    logic [1:0]  table_sel;
    logic        all;
    logic [2:0]  target;
    logic [9:0]  address;
  } bcast_ctrl_t;                                            // 21 bits

  localparam int BCAST_CTRL_BITS = $bits(bcast_ctrl_t);

  // ------------------------------------------------------------------------
  // Table entries
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [INDEX_COUNT_BITS-1:0] count;
    logic [DIR_ADDR_BITS-1:0]    first;
  } index_entry_t;                                           // 10 bits

  typedef struct packed {
    logic [COUNT_BITS-1:0]     count;
    logic [LEAF_ADDR_BITS-1:0] base;
    logic [ATTR_BITS-1:0]      high;
    logic [ATTR_BITS-1:0]      low;
  } descriptor_t;                                            // 64 bits

  typedef struct packed {
    logic [ATTR_BITS-1:0] high;
    logic [ATTR_BITS-1:0] low;
    logic [3:0]           attribute;
  } predicate_t;                                             // 52 bits

  typedef struct packed {
    logic [10:0]            reserved;
    predicate_t             second;
    predicate_t             first;
    logic [SUB_ID_BITS-1:0] subscriber;
    logic                   valid;
  } leaf_word_t;                                             // 128 bits

  // ------------------------------------------------------------------------
  // Result and match beats
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                     overflow;
    logic                     last;
    logic [3:0]               slot_valid;
    logic [4*SUB_ID_BITS-1:0] ids;
  } result_beat_t;                                           // 54 bits

  localparam int RESULT_BITS = $bits(result_beat_t);

  typedef struct packed {
    logic [TAG_BITS-1:0]      tag;
    logic                     last;
    logic [2:0]               reserved;
    logic [3:0]               slot_valid;
    logic [4*SUB_ID_BITS-1:0] ids;
  } match_beat_t;                                            // 64 bits

  // ------------------------------------------------------------------------
  // Shift groups
  // ------------------------------------------------------------------------
  // group of partition p = 2c + r; group 0 also holds the top's flops
  localparam logic [1:0] SHIFT_GROUP [PARTITIONS] = '{2'd0, 2'd2, 2'd1, 2'd3, 2'd2, 2'd0, 2'd3, 2'd1};

endpackage
