// Garrya-OFE shared definitions

package ofe_pkg;

  // deskew buffer depth, 16 to 48
  localparam int DESKEW_DEPTH = 48;

  // antennas and carriers
  localparam int ANTENNAS = 8;
  localparam int CARRIERS = 2;

  // core cycles per lane sample
  localparam int TICK_PERIOD = 10;

  // FFT size codes
  localparam logic [1:0] SIZE_1024 = 2'd0;
  localparam logic [1:0] SIZE_2048 = 2'd1;
  localparam logic [1:0] SIZE_4096 = 2'd2;

  // release margin in deskew entries
  localparam int RELEASE_MARGIN = 4;

  // deskew window in core cycles
  localparam int WINDOW_CYCLES = TICK_PERIOD * (DESKEW_DEPTH - 8) + 5;

endpackage
