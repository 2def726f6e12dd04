// Sizes and partition timing shared by the engine and its partition.
package attn_pkg;

  // SIZE
  localparam int LANES = 16;              // 16 planned, 8 the only other value
  localparam int HEADS = 4;
  localparam int DIMS = 32;
  localparam int FRAMES = 16;             // frames per chunk
  localparam int KEYS = 128;              // ring entries per head
  localparam int SLOT = DIMS / LANES;     // cycles per key slot
  localparam int PASS = KEYS * SLOT;      // cycles per pass

  // PARTITION TIMING
  localparam int RING_FREE = 16;
  localparam int WRITE_SETTLE = 4;
  localparam int DRAIN_READY = 24;
  localparam int DRN_LATENCY = 2;

  // LOAD BUS KINDS
  localparam logic [1:0] LD_K = 2'd0;
  localparam logic [1:0] LD_V = 2'd1;
  localparam logic [1:0] LD_Q = 2'd2;

endpackage
