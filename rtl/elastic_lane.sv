// ====================================================================
// elastic_lane.sv  elastic buffer storage for one output lane
// ====================================================================

module elastic_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic [17:0] in_char,
    input  logic        in_mark,
    input  logic        in_splice,
    input  logic        in_valid,
    input  logic [1:0]  write_slot,
    input  logic [5:0]  write_address,
    input  logic [5:0]  fix_address,
    input  logic        fix_hits_read,
    input  logic        fix_hits_loaded,

    input  logic        read_enable,
    input  logic [5:0]  read_address,
    input  logic [1:0]  read_slot,
    output logic [19:0] head,
    output logic [17:0] next_char
);

    // Slot s of a word is bits 21s+20:21s, holding {1'b0, splice, mark, char}
    localparam int LAST_MARK_BIT = 60;

    // ----------------------------------------------------------------
    // Pack register
    // ----------------------------------------------------------------
    logic [19:0] pack0;
    logic [19:0] pack1;
    logic [19:0] in_slot;

    assign in_slot = {in_splice, in_mark, in_char};

    always_ff @(posedge clk) begin
        if (in_valid && (write_slot == 2'd0)) begin
            pack0 <= in_slot;
        end
        if (in_valid && (write_slot == 2'd1)) begin
            pack1     <= in_slot;
            pack0[18] <= pack0[18] | in_mark;
        end
    end

    // ----------------------------------------------------------------
    // Write port
    // ----------------------------------------------------------------
    // A mark arriving in slot 0 belongs to slot 2 of the word already
    // written. The port is free in that cycle because words are only
    // written on slot 2, so the mark bit alone is written there.
    logic        word_write;
    logic        fix_write;
    logic        write_enable;
    logic [5:0]  write_address_muxed;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign word_write = in_valid && (write_slot == 2'd2);
    assign fix_write  = in_valid && (write_slot == 2'd0) && in_mark;

    assign write_enable        = word_write || fix_write;
    assign write_address_muxed = fix_write ? fix_address : write_address;

    always_comb begin
        if (fix_write) begin
            write_data = 64'h0;
            write_data[LAST_MARK_BIT] = 1'b1;
            write_mask = 64'h0;
            write_mask[LAST_MARK_BIT] = 1'b1;
        end else begin
            write_data = {2'b00, in_slot, 1'b0, pack1[19], pack1[18] | in_mark, pack1[17:0], 1'b0, pack0};
            write_mask = {64{1'b1}};
        end
    end

    // ----------------------------------------------------------------
    // Memory
    // ----------------------------------------------------------------
    logic [63:0] read_data;

    ram_2p_64x64 u_ram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address_muxed),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ----------------------------------------------------------------
    // Late mark
    // ----------------------------------------------------------------
    // The fixed word can be read in the cycle of its mark write, or be
    // held in the read register already. The mark is then kept here and
    // ORed onto the read word.
    logic patch_q;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            patch_q <= 1'b0;
        end else if (read_enable) begin
            patch_q <= fix_write && fix_hits_read;
        end else if (fix_write && fix_hits_loaded) begin
            patch_q <= 1'b1;
        end
    end

    // ----------------------------------------------------------------
    // Slot select
    // ----------------------------------------------------------------
    logic [19:0] slot0;
    logic [19:0] slot1;
    logic [19:0] slot2;

    assign slot0 = read_data[19:0];
    assign slot1 = read_data[40:21];
    assign slot2 = {read_data[61], read_data[60] | patch_q, read_data[59:42]};

    always_comb begin
        case (read_slot)
            2'd0:    head = slot0;
            2'd1:    head = slot1;
            default: head = slot2;
        endcase
    end

    assign next_char = (read_slot == 2'd0) ? slot1[17:0] : slot2[17:0];

endmodule
