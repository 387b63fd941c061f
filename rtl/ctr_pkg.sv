package ctr_pkg;

  // sizing
  localparam int CARRIERS = 10;
  localparam int CARRIER_BITS = 4;
  localparam int POSITIONS = 2 * CARRIERS;

  // loop bound
  localparam int LOOP_BOUND = 20;
  localparam int WRITEBACK_OFFSET = 19;

  // burst format
  localparam int PREAMBLE_SYMBOLS = 33;
  localparam logic [65:0] PREAMBLE_QUADRANTS = 66'h0_8888_8888_8888_8880;
  localparam int DESCRIPTORS_PER_CARRIER = 16;

  // timing loop gains
  localparam int TIMING_ERROR_SHIFT = 8;
  localparam int TIMING_KP_SHIFT = 0;
  localparam int TIMING_KI_SHIFT = 8;

  // carrier loop gains
  localparam int CARRIER_KP_SHIFT = 3;
  localparam int CARRIER_KI_SHIFT = 8;

  // latencies
  localparam int CONVERTER_LATENCY = 9;
  localparam int MEMORY_READ_LATENCY = 2;

  // output queue
  localparam int QUEUE_WORDS = 512;
  localparam int QUEUE_MARGIN = 16;

  // sample history
  localparam int HISTORY = 8;
  localparam int BASE_CENTRE = 3;
  localparam int BASE_LOW = 2;
  localparam int BASE_HIGH = 5;

  // burst states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_PREAMBLE = 2'd2;
  localparam logic [1:0] STATE_DATA = 2'd3;

  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
  } sample_t;

  // timing group, written by port 0
  typedef struct packed {
    logic [15:0] tlock;
    logic signed [13:0] prev_q;
    logic signed [13:0] prev_i;
    logic signed [19:0] tint;
    logic [2:0] base;
    logic [15:0] mu;
  } timing_group_t;

  // carrier group, written by port 1
  typedef struct packed {
    logic [3:0] ack;
    logic [15:0] clock;
    logic signed [23:0] freq;
    logic [23:0] phase;
  } carrier_group_t;

  // control group, written by port 2 in every slot
  typedef struct packed {
    logic hist;
    logic [3:0] desc;
    logic [11:0] index;
    logic [11:0] start;
    logic [11:0] count;
    logic mod8;
    logic [1:0] state;
  } control_group_t;

  // acquisition group, written by port 2 in acquiring slots and by seed posts
  typedef struct packed {
    logic [3:0] seq;
    logic signed [23:0] seed_freq;
    logic [23:0] seed_phase;
    logic signed [20:0] acq_sum_d;
    logic signed [20:0] acq_sum_a;
    logic [15:0] acq_prev;
    logic [15:0] acq_first;
  } acquisition_group_t;

  typedef struct packed {
    acquisition_group_t acquisition;
    control_group_t control;
    carrier_group_t carrier;
    timing_group_t timing;
  } entry_t;

  localparam int TIMING_BITS = $bits(timing_group_t);
  localparam int CARRIER_GROUP_BITS = $bits(carrier_group_t);
  localparam int CONTROL_BITS = $bits(control_group_t);
  localparam int ACQUISITION_BITS = $bits(acquisition_group_t);
  localparam int ENTRY_BITS = $bits(entry_t);

endpackage
