package fcb_pkg;

  // sizing
  parameter int TAPS = 12;
  parameter int SCAN_CHAINS = 58;
  parameter int NUM_PARTS = 8;
  parameter int NUM_SIG = 64;
  parameter int NUM_CHAN = 14;
  parameter int FFT_POINTS = 32;
  parameter int HOP = 16;

  // band schedules in clk cycles
  parameter int L1_SAMPLE_CYCLES = 56;
  parameter int L2_SAMPLE_CYCLES = 72;
  parameter int L1_VISIT_CYCLES = 14;
  parameter int L2_VISIT_CYCLES = 18;
  parameter int L1_BLOCK_CYCLES = L1_SAMPLE_CYCLES * HOP;
  parameter int L2_BLOCK_CYCLES = L2_SAMPLE_CYCLES * HOP;
  parameter int FRAME_CYCLES = 8064;

  // cycles from an epoch at the partition input to the restart; even, longer than any visit
  parameter int EPOCH_RESTART = 32;

  // cycles from a partition's reset release and from bist_start at its input to its restart
  parameter int INIT_RESTART = 258;
  parameter int BIST_RESTART = 5379;

  // cycle of the block schedule in which a partition loads its sample output registers
  parameter int L1_OUT_PHASE = 32;
  parameter int L2_OUT_PHASE = 32;

  // scenario update word
  parameter int UPD_WIDTH = 128;
  parameter int UPD_MASK_LSB = 120;
  parameter int UPD_TABLE_LSB = 116;
  parameter int UPD_LANE_LSB = 114;
  parameter int UPD_ADDR_LSB = 104;
  parameter int UPD_PAYLOAD_BITS = 64;

  parameter logic [3:0] TABLE_STATE_L1 = 4'd0;
  parameter logic [3:0] TABLE_STATE_L2 = 4'd1;
  parameter logic [3:0] TABLE_COEF = 4'd2;
  parameter logic [3:0] TABLE_BIAS = 4'd3;
  parameter logic [3:0] TABLE_NAV = 4'd4;
  parameter logic [3:0] TABLE_CTRL = 4'd5;

  // ring frame header
  parameter int RING_NODE_LSB = 12;
  parameter int RING_CMD_LSB = 10;
  parameter int RING_BUSY_BIT = 9;
  parameter int RING_ERROR_BIT = 8;
  parameter int RING_VALID_BIT = 7;
  parameter logic [3:0] RING_NODE_MASTER = 4'd8;

  parameter logic [1:0] RING_CMD_STATUS = 2'd0;
  parameter logic [1:0] RING_CMD_WRITE = 2'd1;
  parameter logic [1:0] RING_CMD_READ = 2'd2;
  parameter logic [1:0] RING_CMD_COLLECT = 2'd3;

endpackage
