// Classifier types

package occ_class_pkg;

  // Smallest component whose projection reaches a step, 1024 when none does
  typedef logic signed [11:0] threshold_t;

  // Hit bits of one record, bit i+1 for offset i
  typedef struct packed {
    logic [2:0] backward_y;
    logic [2:0] backward_x;
    logic [2:0] forward_y;
    logic [2:0] forward_x;
  } hit_bits_t;

  // Neighbour fields
  // The backward vector is kept negated for the candidates, and the forward components' sum and
  // difference shorten the lanes' distance.
  typedef struct packed {
    hit_bits_t hits;
    logic signed [11:0] forward_sum;
    logic signed [11:0] forward_difference;
    occ_pkg::vector_t negated_backward;
    occ_pkg::vector_t forward;
  } neighbour_t;

  // Window record
  typedef struct packed {
    logic [9:0] backward_error;
    logic [9:0] forward_error;
    neighbour_t neighbour;
  } window_record_t;

  // Clamped 3x3 neighbourhood, index [j+1][i+1]
  typedef struct packed {
    logic [9:0] backward_error;
    logic [9:0] forward_error;
    neighbour_t [2:0][2:0] neighbour;
  } neighbourhood_t;

  // Block position and flags
  typedef struct packed {
    logic [9:0] x;
    logic in_level;
    logic band;
    logic closing;
    logic last;
  } lane_control_t;

  // Lane result
  typedef struct packed {
    occ_pkg::vector_t [3:0] candidate;
    logic [1:0] label;
    lane_control_t control;
  } lane_result_t;

endpackage
