// Sizes shared by the units of the refinement coder.
package src_pkg;

  localparam int ENGINES = 5;          // sub-streams and coding engines, 4 to 6
  localparam int QUEUE_DEPTH = 8;      // coefficients per engine queue
  localparam int STREAMS = 16;
  localparam int WINDOW_WORDS = 384;
  localparam int SET_BITS = 112;       // 16 contexts of 7 bits
  localparam int PARAMETER_BITS = 18;  // three 6-bit QPs of one stream

endpackage
