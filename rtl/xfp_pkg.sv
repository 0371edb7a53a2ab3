// ----------------------------------------------------------------------------
// xfp_pkg.sv: sizes, codes and field layouts shared by every level
// ----------------------------------------------------------------------------
package xfp_pkg;

  // ------------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------------
  localparam int FILTER_COUNT    = 32;
  localparam int FLOW_COUNT      = 64;
  localparam int FLOW_BITS       = 6;
  localparam int STACK_DEPTH     = 32;
  localparam int DEPTH_BITS      = 6;
  localparam int BYTE_LANES      = 16;
  localparam int ACCEPT_SETS     = 32;
  localparam int DEFAULT_ENTRIES = 32;
  localparam int MATCH_BITS      = 96;

  // ------------------------------------------------------------------------
  // Event kinds
  // ------------------------------------------------------------------------
  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  // ------------------------------------------------------------------------
  // Error codes, first one in stream order wins
  // ------------------------------------------------------------------------
  localparam logic [3:0] ERROR_NONE         = 4'd0;
  localparam logic [3:0] ERROR_MISMATCH     = 4'd1;
  localparam logic [3:0] ERROR_DEPTH        = 4'd2;
  localparam logic [3:0] ERROR_UNDERFLOW    = 4'd3;
  localparam logic [3:0] ERROR_OPEN_MARKUP  = 4'd4;
  localparam logic [3:0] ERROR_OPEN_ELEMENT = 4'd5;
  localparam logic [3:0] ERROR_SYNTAX       = 4'd6;
  localparam logic [3:0] ERROR_UNSUPPORTED  = 4'd7;
  localparam logic [3:0] ERROR_EXTRA_ROOT   = 4'd8;
  localparam logic [3:0] ERROR_NO_ROOT      = 4'd9;

  // ------------------------------------------------------------------------
  // Lexer states
  // ------------------------------------------------------------------------
  localparam logic [3:0] LEX_TEXT      = 4'd0;
  localparam logic [3:0] LEX_OPEN      = 4'd1;
  localparam logic [3:0] LEX_START     = 4'd2;
  localparam logic [3:0] LEX_PI_QUERY  = 4'd3;
  localparam logic [3:0] LEX_END       = 4'd4;
  localparam logic [3:0] LEX_END_SPACE = 4'd5;
  localparam logic [3:0] LEX_ATTRIBUTE = 4'd6;
  localparam logic [3:0] LEX_DOUBLE    = 4'd7;
  localparam logic [3:0] LEX_SINGLE    = 4'd8;
  localparam logic [3:0] LEX_SLASH     = 4'd9;
  localparam logic [3:0] LEX_BANG      = 4'd10;
  localparam logic [3:0] LEX_BANG_DASH = 4'd11;
  localparam logic [3:0] LEX_COMMENT   = 4'd12;
  localparam logic [3:0] LEX_DASH      = 4'd13;
  localparam logic [3:0] LEX_DASH_DASH = 4'd14;
  localparam logic [3:0] LEX_PI        = 4'd15;

  // ------------------------------------------------------------------------
  // Hash field GF(2^32), x^32 + x^7 + x^5 + x^3 + x^2 + x + 1
  // ------------------------------------------------------------------------
  localparam logic [31:0] HASH_POLYNOMIAL = 32'h0000_00AF;

  // ------------------------------------------------------------------------
  // Automaton state with its default-transition index
  // ------------------------------------------------------------------------
  localparam int STATE_BITS   = 8;
  localparam int DEFAULT_BITS = 5;
  localparam int ACCEPT_BITS  = 5;
  localparam int SYMBOL_BITS  = 7;
  localparam int SAVED_BITS   = STATE_BITS + DEFAULT_BITS;

  // ------------------------------------------------------------------------
  // Power control states, as read in STATUS
  // ------------------------------------------------------------------------
  localparam logic [2:0] POWER_OFF       = 3'd0;
  localparam logic [2:0] POWER_UP_WAIT   = 3'd1;
  localparam logic [2:0] POWER_RESET     = 3'd2;
  localparam logic [2:0] POWER_ON        = 3'd3;
  localparam logic [2:0] POWER_DRAIN     = 3'd4;
  localparam logic [2:0] POWER_DOWN_WAIT = 3'd5;
  localparam logic [2:0] POWER_RECOVER   = 3'd6;

endpackage
