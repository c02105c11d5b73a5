// Palencia-NLC sizes
package nlc_pkg;

  // memory depth of the polynomial, accepted from 3 to 5
  parameter int TAPS = 3;

  localparam int NREG = 2 * TAPS;
  localparam int COEFF_BITS = 16;
  localparam int SAMPLE_BITS = 12;

endpackage
