package ce_pkg;

  // interpolator taps, accepted range 4 to 8
  localparam int TAPS = 4;

  localparam int TONES = 456;
  localparam int COMB_TONES = 228;
  localparam int ANTENNAS = 4;
  localparam int PORTS = 4;

  // ingest span in cycles after the first tone, and the header lead
  localparam int SPAN_CYCLES = 5000;
  localparam int LEAD_CYCLES = 16;

endpackage
