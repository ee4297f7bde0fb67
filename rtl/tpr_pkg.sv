package tpr_pkg;

  // the weighted-balancing revision is built with the define TPR_WB
`ifdef TPR_WB
  localparam bit WEIGHTED = 1'b1;
`else
  localparam bit WEIGHTED = 1'b0;
`endif

  // sizes
  localparam int CLUSTERS = 8;
  localparam int CLUSTER_W = 3;
  localparam int SLOTS = 512;
  localparam int SLOT_W = 9;
  localparam int SEQ_W = 10;
  localparam int ID_W = 16;
  localparam int FACTOR_W = 7;
  localparam int COST_W = 16;
  localparam int LOAD_W = 22;
  localparam int INIT_CREDIT = 32;
  localparam int CREDIT_W = 6;
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_W = 64;
  localparam int BEAT_W = 144;
  localparam int CONST_W = 128;
  localparam int TOKEN_W = 32;
  localparam int ORDER_DEPTH = 2048;
  localparam int MAX_SPLIT_LOG2 = 6;
  localparam int WEIGHT_W = 4;
  localparam int SCALED_COST_W = COST_W + WEIGHT_W;
  localparam int SCALED_LOAD_W = LOAD_W + WEIGHT_W;

  // domain types
  localparam logic [1:0] DOMAIN_TRI = 2'd0;
  localparam logic [1:0] DOMAIN_QUAD = 2'd1;
  localparam logic [1:0] DOMAIN_ISOLINE = 2'd2;

  // partitioning modes
  localparam logic [1:0] PART_INTEGER = 2'd0;
  localparam logic [1:0] PART_POW2 = 2'd1;
  localparam logic [1:0] PART_FRACTIONAL_ODD = 2'd2;
  localparam logic [1:0] PART_FRACTIONAL_EVEN = 2'd3;

  // beat types
  localparam logic [1:0] BEAT_DESCRIPTOR = 2'b01;
  localparam logic [1:0] BEAT_CONSTANTS = 2'b10;

  typedef struct packed {
    logic [ID_W-1:0] id;
    logic [1:0] domain;
    logic [1:0] partition;
    logic [6*FACTOR_W-1:0] factors;
    logic [COST_W-1:0] cost;
    logic [SLOT_W-1:0] slot;
  } patch_t;

  typedef struct packed {
    logic split;
    logic [2:0] count;
    logic [3:0] beats;
    logic [2:0] words;
    logic [COST_W-1:0] cost;
    logic [COST_W-1:0] item_cost;
    logic [SEQ_W-1:0] seq;
    logic [2:0] split_log2;
    logic [5:0] first_index;
    logic first_of_patch;
    logic last_of_patch;
    patch_t patch0;
    patch_t patch1;
  } batch_t;

endpackage
