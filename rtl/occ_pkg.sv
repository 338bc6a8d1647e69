// Yildun-OCC shared types

package occ_pkg;

  // Sizes
  localparam int MAX_WIDTH_BLOCKS = 512;
  localparam int MAX_HEIGHT_BLOCKS = 540;
  localparam int SCAN_CHAINS = 32;
  localparam int LIST_ENTRIES = 32;
  localparam int TILE_SLOTS = 16;
  localparam int OUTSTANDING_BURSTS = 32;

  // Labels
  localparam logic [1:0] LABEL_NONE = 2'd0;
  localparam logic [1:0] LABEL_COVERING = 2'd1;
  localparam logic [1:0] LABEL_UNCOVERING = 2'd2;
  localparam logic [1:0] LABEL_AMBIGUOUS = 2'd3;

  // AXI4 read IDs
  localparam logic [1:0] ID_VECTOR = 2'd0;
  localparam logic [1:0] ID_TILE = 2'd1;

  // Vector record, 64 bits, forward x in the low bits
  typedef struct packed {
    logic [9:0] backward_error;
    logic [9:0] forward_error;
    logic signed [10:0] backward_y;
    logic signed [10:0] backward_x;
    logic signed [10:0] forward_y;
    logic signed [10:0] forward_x;
  } vector_record_t;

  typedef struct packed {
    logic signed [10:0] y;
    logic signed [10:0] x;
  } vector_t;

  // Frame configuration, copied by the core at start
  typedef struct packed {
    logic [9:0] width_blocks;
    logic [9:0] height_blocks;
    logic [5:0] phase;
    logic [9:0] error_limit;
    logic [13:0] sad_limit;
    logic [12:0] stripe_x0;
    logic [13:0] frame_width;
    logic [13:0] frame_height;
    logic [39:0] vector_base_l0;
    logic [39:0] vector_base_l1;
    logic [39:0] vector_base_l2;
    logic [23:0] vector_pitch_l0;
    logic [23:0] vector_pitch_l1;
    logic [23:0] vector_pitch_l2;
    logic [39:0] luma_base_a;
    logic [39:0] luma_base_b;
    logic [23:0] luma_pitch;
  } frame_config_t;

  // Band work-list entry as the classifier hands it over
  typedef struct packed {
    vector_t [3:0] candidate;
    logic [1:0] label;
    logic [9:0] y;
    logic [9:0] x;
    logic level;
  } band_block_t;

  // Round half away from zero of value / 2**shift
  function automatic logic signed [19:0] round_shift(input logic signed [19:0] value, input int shift);
    logic [19:0] magnitude;
    magnitude = value[19] ? 20'(-value) : 20'(value);
    magnitude = (magnitude + (20'd1 << (shift - 1))) >> shift;
    return value[19] ? 20'(-magnitude) : 20'(magnitude);
  endfunction

  // Negate an 11-bit vector component, saturating -1024 to 1023
  function automatic logic signed [10:0] negate_saturated(input logic signed [10:0] value);
    return (value == -11'sd1024) ? 11'sd1023 : -value;
  endfunction

endpackage
