// ====================================================================
// rtmr_pkg.sv  line format constants
// ====================================================================

package rtmr_pkg;

    // ----------------------------------------------------------------
    // Characters
    // ----------------------------------------------------------------
    localparam int          CHAR_BITS   = 18;
    localparam int          LANES       = 4;
    localparam int          PORTS       = 4;

    localparam logic [1:0]  HDR_DATA    = 2'b01;
    localparam logic [1:0]  HDR_CONTROL = 2'b10;

    localparam logic [7:0]  CODE_SB_START = 8'hE4;
    localparam logic [7:0]  CODE_B_START  = 8'hB1;
    localparam logic [7:0]  CODE_GAP      = 8'h72;

    localparam logic [17:0] CHAR_SB_START = {HDR_CONTROL, CODE_SB_START, ~CODE_SB_START};
    localparam logic [17:0] CHAR_B_START  = {HDR_CONTROL, CODE_B_START,  ~CODE_B_START};
    localparam logic [17:0] CHAR_GAP      = {HDR_CONTROL, CODE_GAP,      ~CODE_GAP};

    // ----------------------------------------------------------------
    // Blocks
    // ----------------------------------------------------------------
    localparam int          DATA_CHARS    = 60;
    localparam int          PARITY_CHARS  = 2;
    localparam int          MAX_GAPS      = 3;
    localparam int          BLOCKS_PER_SB = 4;
    localparam int          LOCK_LOSS     = 4;
    localparam int          GROUP_WORDS   = 144;

    // Forced parity pattern, XORed onto p3, p2, p1, p0
    localparam logic [31:0] FORCE_PATTERN = 32'h01_02_04_08;

endpackage
