// ============================================================================
// dcu_pkg.sv : shared constants and multiplier helpers
// ============================================================================

package dcu_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID    = 32'h4443_5503;
  localparam int          QUEUE_DEPTH = 20;

  // --------------------------------------------------------------------------
  // Fields and settings that travel with a pixel
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] flags;
    logic [1:0]  sensor;
    logic        freq;
    logic [15:0] amplitude;
    logic [15:0] phase;
    logic        enable;
  } beat_t;

  typedef struct packed {
    beat_t      beat;
    logic [8:0] temp_weight;
  } pixel_t;

  // --------------------------------------------------------------------------
  // Radix-4 Booth digit
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic negate;
    logic twice;
    logic once;
  } booth_t;

  // bits = {b[2i+1], b[2i], b[2i-1]} of the multiplier
  function automatic booth_t booth_select(input logic [2:0] bits);
    booth_t digit;
    digit.once   = bits[1] ^ bits[0];
    digit.twice  = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    digit.negate = bits[2] & ~(bits[1] & bits[0]);
    return digit;
  endfunction

  // --------------------------------------------------------------------------
  // Carry-save tree shape
  // --------------------------------------------------------------------------

  // Every level turns each group of three rows into two.
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

endpackage
