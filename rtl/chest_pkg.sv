// Build-wide sizes of the channel tracker.
package chest_pkg;

  // LANES: antenna lanes per partition (2 planned, 1 gives a 16-carrier build)
`ifdef CHEST_LANES
  localparam int LANES = `CHEST_LANES;
`else
  localparam int LANES = 2;
`endif

  localparam int CARRIERS = (LANES == 2) ? 8 : 4;    // carriers per partition
  localparam int CARRIER_BITS = (LANES == 2) ? 3 : 2; // carrier index within a partition
  localparam int SLOTS = (LANES == 2) ? 10 : 5;      // round-robin slots per round
  localparam int SLOT_CYCLES = (LANES == 2) ? 1 : 2; // cycles per slot

  localparam int PARTITIONS = 4;
  localparam int GROUPS = 31;
  localparam int SUBCARRIERS = 3276;
  localparam int GROUP_SIZE = 108;

  // SKEW BUFFER
  localparam int SKEW_WORDS = 32;       // words of one carrier's FIFO
  localparam int SKEW_WATERMARK = 24;   // high watermark in words
  localparam int SKEW_QUEUE = 8;        // write queue in words
  localparam int SYMBOL_LAST = SUBCARRIERS - 1;

  // LLR MERGE
  // The credit loop is the partition latency (6 cycles at two lanes, 7 at
  // one) plus five cycles of the top's own (slot, SRAM read, RE channel, LLR
  // channel, FIFO pop). The merge FIFO holds the most slots that one loop
  // can issue, and at least 16.
  localparam int TRACKER_LATENCY = 7;
  localparam int CREDIT_LOOP = TRACKER_LATENCY + 5;
  localparam int ROUND_CYCLES = SLOTS * SLOT_CYCLES;
  localparam int LOOP_REST = ((CREDIT_LOOP % ROUND_CYCLES) + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int LOOP_SLOTS = (CREDIT_LOOP / ROUND_CYCLES) * CARRIERS
                            + ((LOOP_REST < CARRIERS) ? LOOP_REST : CARRIERS);
  localparam int LLR_DEPTH = (LOOP_SLOTS > 16) ? LOOP_SLOTS : 16;

  // CLOCK GATING
  localparam int ACTIVE_HOLD = 512;     // cycles a partition stays enabled

  // SCAN
  // The top's count follows the lanes, so that its chains stay within 2% of
  // the partitions' (2,187 and 10,045 flops at one lane in first synthesis).
  localparam int TRACKER_CHAINS = 8;
  localparam int CHEST_CHAINS = (LANES == 2) ? 40 : 43;
  localparam int SCAN_WIDTH = PARTITIONS * TRACKER_CHAINS + CHEST_CHAINS;

endpackage
