// ====================================================================
// deskew_lane.sv  deskew buffer of one lane
// ====================================================================

module deskew_lane
    import rtmr_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 active,
    input  logic                 restart,
    input  logic                 read,
    input  logic                 in_valid,
    input  logic [CHAR_BITS-1:0] in_char,
    input  logic                 in_mark,
    input  logic                 in_super_start,
    output logic                 has_word,
    output logic                 overflow,
    output logic                 out_valid,
    output logic [CHAR_BITS-1:0] out_char,
    output logic                 out_mark
);

    localparam int SLOT_BITS = CHAR_BITS + 1;
    localparam int WORD_BITS = 46;
    localparam int ADDR_BITS = 5;

    // ----------------------------------------------------------------
    // Write side
    // ----------------------------------------------------------------
    logic                 writing;
    logic                 pack_full;
    logic [SLOT_BITS-1:0] pack_slot;
    logic [ADDR_BITS-1:0] write_pointer;
    logic [ADDR_BITS-1:0] read_pointer;
    logic [ADDR_BITS:0]   fill;
    logic [ADDR_BITS:0]   fill_next;
    logic                 buffer_full;
    logic                 starting;
    logic                 accept;
    logic                 write_word;
    logic                 write_enable;

    assign starting     = active && !writing && in_valid && in_super_start;
    assign accept       = writing && in_valid;
    assign write_word   = accept && pack_full;
    assign overflow     = write_word && buffer_full;
    assign write_enable = write_word && !buffer_full;

    // A write into a full buffer is an overflow even when the oldest word
    // is read in the same cycle, so read and write never share an address.
    assign fill_next = fill + {{ADDR_BITS{1'b0}}, write_enable} - {{ADDR_BITS{1'b0}}, read};

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            writing       <= 1'b0;
            pack_full     <= 1'b0;
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
            has_word      <= 1'b0;
            buffer_full   <= 1'b0;
        end else begin
            if (starting) begin
                writing   <= 1'b1;
                pack_full <= 1'b1;
            end else if (accept) begin
                pack_full <= !pack_full;
            end

            if (write_enable) begin
                write_pointer <= write_pointer + 1'b1;
            end

            if (read) begin
                read_pointer <= read_pointer + 1'b1;
            end

            fill        <= fill_next;
            has_word    <= fill_next != '0;
            buffer_full <= fill_next == (ADDR_BITS + 1)'(2 ** ADDR_BITS);
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid && !pack_full) begin
            pack_slot <= {in_mark, in_char};
        end
    end

    // ----------------------------------------------------------------
    // Buffer
    // ----------------------------------------------------------------
    logic [WORD_BITS-1:0] read_data;

    ram_2p_32x46 u_ram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_pointer),
        .write_data    ({{(WORD_BITS - 2 * SLOT_BITS){1'b0}}, in_mark, in_char, pack_slot}),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (read_data)
    );

    // ----------------------------------------------------------------
    // Read side
    // ----------------------------------------------------------------
    // The second slot is taken a cycle after the read, from the held
    // read data, so a word is read at most every other cycle.
    logic read_first;
    logic read_second;

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            read_first  <= 1'b0;
            read_second <= 1'b0;
        end else begin
            read_first  <= read;
            read_second <= read_first;
        end
    end

    assign out_valid = read_first || read_second;
    assign out_char  = read_first ? read_data[CHAR_BITS-1:0] : read_data[SLOT_BITS +: CHAR_BITS];
    assign out_mark  = read_first ? read_data[CHAR_BITS] : read_data[SLOT_BITS + CHAR_BITS];

endmodule
