// Shared sizes of the upstream framer.
package penichel_pkg;

  // FRAME TIMING
  localparam int FRAME_CYCLES = 125000;
  localparam int COUNT_WIDTH = 17;
  localparam int LEAD_CYCLES = 64;
  localparam int READ_MARGIN = 16;
  localparam int OFFSET_TOLERANCE = 8;
  localparam int FIRE_LATENCY = 4;

  // LINE CADENCE
  localparam int CADENCE_PERIOD = 9;
  localparam int CADENCE_WORDS = 7;

  // CODE
  localparam int CIRCULANT_BITS = 256;
  localparam int WORDS_PER_CIRCULANT = 4;
  localparam int BASE_ROWS = 12;
  localparam int INFO_COLUMNS = 57;
  localparam int INFO_WORDS = 228;
  localparam int PARITY_WORDS = 42;
  localparam int MAX_EXTRA_PUNCTURE = 22;
  localparam int MAX_COLUMN_ENTRIES = 8;

  // QUEUES
  localparam int QUEUES = 8;
  localparam int QUEUE_WORDS = 512;
  localparam int PROFILES = 16;
  localparam int PLOAM_SLOTS = 8;
  localparam int PLOAM_WORDS = 8;
  localparam int LINE_FIFO_DEPTH = 32;

  // BUS
  localparam int TBUS_WIDTH = 144;

  localparam logic [31:0] BLOCK_ID = 32'h5054_0001;

endpackage
