// ============================================================================
// acq_bench_pkg.sv
// Types and helpers of the acquisition engine testbench
// ============================================================================

`timescale 1ns / 1ps

package acq_bench_pkg;

  import acq_pkg::*;

  // ---------------------------------------------------------------- sizes
  parameter int MAX_BLOCKS       = 4;
  parameter int MAX_BEATS        = 65536;
  parameter int BEATS_PER_PERIOD = 256;
  parameter int BEATS_PER_BLOCK  = BEATS_PER_PERIOD * PERIODS;
  parameter int RESULT_WORDS     = 10;
  parameter int MAX_PERIODS      = 128;

  // ---------------------------------------------------------------- status word 0
  parameter int FLAG_TWIDDLE_VALID = 0;
  parameter int FLAG_CODE_VALID    = 1;
  parameter int FLAG_BUSY          = 2;
  parameter int EVENT_BASE         = 8;

  parameter logic [3:0] EV_TWIDDLE = 4'b0001 << EVENT_TWIDDLE_LOADED;
  parameter logic [3:0] EV_CODE    = 4'b0001 << EVENT_CODE_LOADED;
  parameter logic [3:0] EV_LOST    = 4'b0001 << EVENT_LOAD_ABORTED;
  parameter logic [3:0] EV_ABORT   = 4'b0001 << EVENT_ABORTED;

  // ---------------------------------------------------------------- reply packet
  typedef struct packed {
    logic [3:0]        kind;
    logic [7:0]        tag;
    logic [15:0]       length;
    logic [9:0][31:0]  payload;
    longint            cycle;
  } packet_t;

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [7:0] tag,
                                         input logic [15:0] length);
    return {HEADER_MARKER, kind, tag, length};
  endfunction

  function automatic logic [15:0] listed_length(input logic [3:0] kind);
    case (kind)
      TYPE_CONFIG:  return LENGTH_CONFIG;
      TYPE_SIGNS:   return LENGTH_SIGNS;
      TYPE_CODE:    return LENGTH_CODE;
      TYPE_TWIDDLE: return LENGTH_TWIDDLE;
      TYPE_RESULT:  return LENGTH_RESULT;
      TYPE_STATUS:  return LENGTH_STATUS;
      TYPE_ERROR:   return LENGTH_ERROR;
      default:      return 16'd0;
    endcase
  endfunction

  function automatic string kind_name(input logic [3:0] kind);
    case (kind)
      TYPE_CONFIG:  return "CONFIG";
      TYPE_SIGNS:   return "SIGNS";
      TYPE_CODE:    return "CODE";
      TYPE_TWIDDLE: return "TWIDDLE";
      TYPE_START:   return "START";
      TYPE_ABORT:   return "ABORT";
      TYPE_RESULT:  return "RESULT";
      TYPE_STATUS:  return "STATUS";
      TYPE_ERROR:   return "ERROR";
      default:      return $sformatf("type 0x%h", kind);
    endcase
  endfunction

  function automatic string error_name(input logic [7:0] code);
    case (code)
      ERROR_NOT_IDLE:     return "NOT_IDLE";
      ERROR_NO_TWIDDLE:   return "NO_TWIDDLE";
      ERROR_NO_TABLES:    return "NO_TABLES";
      ERROR_BAD_LENGTH:   return "BAD_LENGTH";
      ERROR_BAD_TYPE:     return "BAD_TYPE";
      ERROR_SIGNS_FULL:   return "SIGNS_FULL";
      ERROR_SAMPLE_RESET: return "SAMPLE_RESET";
      default:            return $sformatf("code 0x%h", code);
    endcase
  endfunction

  function automatic string describe(input packet_t packet);
    string text;
    text = $sformatf("%s tag 0x%h", kind_name(packet.kind), packet.tag);
    case (packet.kind)
      TYPE_ERROR:
        text = {text, $sformatf(" %s for %s, lost %0d", error_name(packet.payload[0][7:0]),
                                kind_name(packet.payload[0][11:8]), packet.payload[0][31:16])};
      TYPE_STATUS:
        text = {text, $sformatf(" word0 0x%h dropped %0d lost %0d", packet.payload[0],
                                packet.payload[1][15:0], packet.payload[1][31:16])};
      TYPE_RESULT:
        text = {text, $sformatf(" block %0d", packet.payload[9][15:0])};
      default: ;
    endcase
    return text;
  endfunction

  // ---------------------------------------------------------------- random numbers
  // Own generator, so that a seed gives the same traffic in every simulator
  // and on every netlist.
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h2545_f491 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

endpackage
