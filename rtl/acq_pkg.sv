// ============================================================================
// acq_pkg.sv
// Shared parameters and codes of the acquisition engine
// ============================================================================

package acq_pkg;

  // ---------------------------------------------------------------- sizing
  // Butterfly lanes of the FFT datapath: 1 or 2. One lane gives the cell
  // count nearest the planned 32,000 at the first synthesis.
  parameter int BUTTERFLIES = 1;

  parameter int FFT_POINTS     = 2048;
  parameter int FFT_WORDS      = 1024;
  parameter int SAMPLE_BITS    = 12;
  parameter int PERIODS        = 32;
  parameter int DELAY_BINS     = 128;
  parameter int DOPPLER_BINS   = 32;
  parameter int PEAKS          = 8;

  // ---------------------------------------------------------------- packets
  parameter logic [3:0] HEADER_MARKER = 4'hA;

  parameter logic [3:0] TYPE_CONFIG   = 4'h1;
  parameter logic [3:0] TYPE_SIGNS    = 4'h2;
  parameter logic [3:0] TYPE_CODE     = 4'h3;
  parameter logic [3:0] TYPE_TWIDDLE  = 4'h4;
  parameter logic [3:0] TYPE_START    = 4'h5;
  parameter logic [3:0] TYPE_ABORT    = 4'h6;
  parameter logic [3:0] TYPE_RESULT   = 4'h8;
  parameter logic [3:0] TYPE_STATUS   = 4'h9;
  parameter logic [3:0] TYPE_ERROR    = 4'hA;

  parameter logic [15:0] LENGTH_CONFIG  = 16'd4;
  parameter logic [15:0] LENGTH_SIGNS   = 16'd1;
  parameter logic [15:0] LENGTH_CODE    = 16'd32;
  parameter logic [15:0] LENGTH_TWIDDLE = 16'd256;
  parameter logic [15:0] LENGTH_START   = 16'd0;
  parameter logic [15:0] LENGTH_ABORT   = 16'd0;
  parameter logic [15:0] LENGTH_RESULT  = 16'd10;
  parameter logic [15:0] LENGTH_STATUS  = 16'd2;
  parameter logic [15:0] LENGTH_ERROR   = 16'd1;

  // ---------------------------------------------------------------- error codes
  parameter logic [7:0] ERROR_NOT_IDLE      = 8'h01;
  parameter logic [7:0] ERROR_NO_TWIDDLE    = 8'h02;
  parameter logic [7:0] ERROR_NO_TABLES     = 8'h03;
  parameter logic [7:0] ERROR_BAD_LENGTH    = 8'h04;
  parameter logic [7:0] ERROR_BAD_TYPE      = 8'h05;
  parameter logic [7:0] ERROR_SIGNS_FULL    = 8'h06;
  parameter logic [7:0] ERROR_SAMPLE_RESET  = 8'h10;

  // ---------------------------------------------------------------- status events
  parameter int EVENT_TWIDDLE_LOADED = 0;
  parameter int EVENT_CODE_LOADED    = 1;
  parameter int EVENT_LOAD_ABORTED   = 2;
  parameter int EVENT_ABORTED        = 3;

endpackage
