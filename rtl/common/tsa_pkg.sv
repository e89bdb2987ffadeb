// Tile-wide constants
package tsa_pkg;

  // Event word and partition event word
  localparam int EVT_W = 32;
  localparam int PEV_W = 30;
  localparam int TS_W = 16;

  localparam logic [1:0] TYPE_EVENT = 2'd0;
  localparam logic [1:0] TYPE_MARKER = 2'd1;

  // Store geometry of one partition
  localparam int WORDS = 1024;
  localparam int WORD_W = 10;
  localparam int MACROS = 8;
  localparam int MACRO_ROWS = 128;
  localparam int ROW_W = 7;
  localparam int MACRO_DATA_W = 64;

  // Frame buffers of the top
  localparam int FRAME_BEATS = 256;
  localparam int BEAT_W = 128;

  // Decay lanes of each partition
  localparam int LANES = 8;
  localparam int DECAY_LATENCY = 4;

  // Credits between the levels
  localparam int EV_CREDITS = 8;
  localparam int PX_CREDITS = 8;

  // Ages
  localparam logic [15:0] NEWER_BAND = 16'd4096;
  localparam logic [15:0] NEWER_START = 16'd61440;

  // Ring framing and node addresses
  localparam logic [2:0] RING_NODE_TOP = 3'd4;
  localparam logic [2:0] RING_NODE_ALL = 3'd7;

  // Partition ring registers
  localparam logic [7:0] REG_TABLE0 = 8'h00;
  localparam logic [7:0] REG_TAU = 8'h10;
  localparam logic [7:0] REG_RETIRE_AGE = 8'h11;
  localparam logic [7:0] REG_REWRITE_AGE = 8'h12;
  localparam logic [7:0] REG_BIST_CTRL = 8'h18;
  localparam logic [7:0] REG_BIST_STATUS = 8'h19;
  localparam logic [7:0] REG_DROP_COUNT = 8'h1A;
  localparam logic [7:0] REG_ID = 8'h1B;

  // Revision in ID bits 15:12
  localparam logic [3:0] METAL_REVISION = 4'd1;

  // Setting defaults after a ring reset
  localparam logic [15:0] DEFAULT_TAU = 16'd1024;
  localparam logic [15:0] DEFAULT_RETIRE_AGE = 16'd49152;
  localparam logic [15:0] DEFAULT_REWRITE_AGE = 16'd16384;

  // Default table: base is round(255 * exp(-i / 2)), slope is base(i) - base(i + 1)
  localparam logic [7:0] DEFAULT_BASE [16] = '{
    8'd255, 8'd155, 8'd94, 8'd57, 8'd35, 8'd21, 8'd13, 8'd8,
    8'd5, 8'd3, 8'd2, 8'd1, 8'd1, 8'd0, 8'd0, 8'd0
  };

  localparam logic [7:0] DEFAULT_SLOPE [16] = '{
    8'd100, 8'd61, 8'd37, 8'd22, 8'd14, 8'd8, 8'd5, 8'd3,
    8'd2, 8'd1, 8'd1, 8'd0, 8'd1, 8'd0, 8'd0, 8'd0
  };

endpackage
