package wdma_pkg;

  // line and stream
  localparam int LINE_BYTES = 64;
  localparam int DATA_W = 512;
  localparam int STRB_W = 64;

  // addresses
  localparam int VA_W = 48;
  localparam int PA_W = 48;
  localparam int LINE_ADDR_W = VA_W - 6;
  localparam int PAGE_OFFSET_W = 12;
  localparam int VPN_W = VA_W - PAGE_OFFSET_W;
  localparam int PPN_W = PA_W - PAGE_OFFSET_W;
  localparam int ASID_W = 20;

  // channel sizing
  localparam int TRACKER_DEPTH = 16;
  localparam int TRACKER_STAGE_ENTRIES = 4;
  localparam int TRACKER_ENTRIES = TRACKER_DEPTH + TRACKER_STAGE_ENTRIES;
  localparam int ID_W = 7;
  localparam logic [ID_W-1:0] COMMIT_ID = '1;
  localparam int BUFFER_LINES = 128;
  localparam int LINE_INDEX_W = 7;
  localparam int UTLB_ENTRIES = 16;
  localparam int LOOKAHEAD_LINES = 16;
  localparam int TILE_SLOTS = 4;
  localparam int TILE_SLOT_W = 2;
  localparam int EPOCH_W = 4;
  localparam int SEQUENCE_W = 32;
  localparam int PRESSURE_LINES = 8;

  // top sizing
  localparam int CHANNELS = 4;
  localparam int CACHE_SETS = 64;
  localparam int CACHE_WAYS = 4;
  localparam int QUEUE_ENTRIES = 32;
  localparam int IOMMU_TAG_W = 2;

  // descriptor, as carried on the command link
  localparam int DESC_W = 184;
  localparam int CHANNEL_DESC_W = DESC_W - 2;
  localparam int CMD_W = 128;

  // register ring frame
  localparam int RING_W = 45;
  localparam int RING_DATA_LSB = 0;
  localparam int RING_ADDR_LSB = 32;
  localparam int RING_HOP_LSB = 40;
  localparam int RING_WRITE_BIT = 43;
  localparam int RING_ACK_BIT = 44;

  // scan chains per level
  localparam int SCAN_CHAINS_CHANNEL = 8;
  localparam int SCAN_CHAINS_TOP = 1;
  localparam int SCAN_PORTS = CHANNELS * SCAN_CHAINS_CHANNEL + SCAN_CHAINS_TOP;

  // AXI constants
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [7:0] AXI_LEN_SINGLE = 8'd0;
  localparam logic [2:0] AXI_SIZE_64B = 3'd6;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;

  // descriptor fields, channel view (channel number removed)
  typedef struct packed {
    logic [VA_W-4:0] flag_word;
    logic [19:0] stride3;
    logic [19:0] stride2;
    logic [19:0] stride1;
    logic [7:0] count3_m1;
    logic [7:0] count2_m1;
    logic [7:0] count1_m1;
    logic [8:0] row_len_m1;
    logic [VA_W-5:0] base;
  } descriptor_t;

endpackage
