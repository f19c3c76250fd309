// ====================================================================
// parity_regen.sv  block parity regeneration for one output lane
// ====================================================================

module parity_regen
    import rtmr_pkg::*;
    import gf_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        take,
    input  logic        char_ready,
    input  logic [1:0]  head_slot,
    input  logic [19:0] head,
    input  logic [17:0] next_char,
    input  logic        add_pending,
    input  logic        drop_pending,
    output logic [17:0] out_char,
    output logic [1:0]  advance,
    output logic        need_char,
    output logic        add_done,
    output logic        drop_done,
    output logic        splice_done
);

    // ----------------------------------------------------------------
    // Remainder arithmetic
    // ----------------------------------------------------------------
    localparam logic [7:0] G3 = 8'd15;
    localparam logic [7:0] G2 = 8'd54;
    localparam logic [7:0] G1 = 8'd120;
    localparam logic [7:0] G0 = 8'd64;

    localparam logic [63:0] G3_MATRIX = gf_matrix(G3);
    localparam logic [63:0] G2_MATRIX = gf_matrix(G2);
    localparam logic [63:0] G1_MATRIX = gf_matrix(G1);
    localparam logic [63:0] G0_MATRIX = gf_matrix(G0);

    function automatic logic [31:0] symbol_step(input logic [31:0] remainder, input logic [7:0] symbol);
        logic [7:0] feedback;
        feedback = symbol ^ remainder[31:24];
        symbol_step = {remainder[23:16] ^ gf_apply(feedback, G3_MATRIX),
                       remainder[15:8]  ^ gf_apply(feedback, G2_MATRIX),
                       remainder[7:0]   ^ gf_apply(feedback, G1_MATRIX),
                       gf_apply(feedback, G0_MATRIX)};
    endfunction

    // The step is linear, so the remainder term and the payload term
    // are built apart and joined last. The payload select then sits
    // after its XOR trees, off the remainder loop.
    function automatic logic [31:0] remainder_term(input logic [31:0] remainder);
        remainder_term = symbol_step(symbol_step(remainder, 8'h00), 8'h00);
    endfunction

    function automatic logic [31:0] payload_term(input logic [15:0] payload);
        payload_term = symbol_step(symbol_step(32'h0, payload[15:8]), payload[7:0]);
    endfunction

    localparam logic [31:0] GAP_TERM = payload_term(CHAR_GAP[15:0]);

    // ----------------------------------------------------------------
    // State
    // ----------------------------------------------------------------
    typedef enum logic [2:0] {
        IDLE,
        GAPS,
        DATA,
        PARITY1,
        PARITY2
    } phase_t;

    phase_t      phase;
    logic [5:0]  data_count;
    logic [31:0] remainder;
    logic        force_q;
    logic        insert_q;
    logic        close_q;

    // ----------------------------------------------------------------
    // Head decode
    // ----------------------------------------------------------------
    logic [17:0] head_char;
    logic        head_splice;
    logic        head_mark;
    logic        head_is_start;
    logic        head_is_gap;
    logic        next_is_gap;
    logic        block_open;

    assign head_char     = head[17:0];
    assign head_splice   = head[19];
    assign head_mark     = head[18];
    assign head_is_start = (head_char == CHAR_SB_START) || (head_char == CHAR_B_START);
    assign head_is_gap   = (head_char == CHAR_GAP);
    assign next_is_gap   = (next_char == CHAR_GAP);
    assign block_open    = (phase == GAPS) || (phase == DATA) || (phase == PARITY1);

    // ----------------------------------------------------------------
    // Kind of take
    // ----------------------------------------------------------------
    logic do_insert;
    logic do_close_second;
    logic do_wait;
    logic live;
    logic at_start;
    logic do_close_first;
    logic do_close_last;
    logic send_start;
    logic start_add;
    logic start_drop;
    logic drop_here;
    logic send_char;

    assign do_insert       = insert_q;
    assign do_close_second = !insert_q && close_q;
    assign do_wait         = !insert_q && !close_q && !char_ready;
    assign live            = !insert_q && !close_q && char_ready;
    assign at_start        = live && head_is_start;
    assign do_close_first  = at_start && head_splice && block_open;
    assign do_close_last   = at_start && head_splice && (phase == PARITY2);
    assign send_start      = at_start && !do_close_first && !do_close_last;
    assign start_add       = send_start && !head_splice && add_pending;
    assign start_drop      = send_start && !head_splice && !add_pending && drop_pending;
    assign send_char       = live && !head_is_start;

    // A gap is dropped by stepping over it while its start goes out, so
    // the gap must sit in the same read word. A start in slot 2 keeps
    // the drop for the next block start, which keeps the second word
    // out of the remainder loop.
    assign drop_here       = start_drop && (head_slot != 2'd2) && next_is_gap;

    logic force_now;

    assign force_now = force_q || head_mark;

    // ----------------------------------------------------------------
    // Parity characters
    // ----------------------------------------------------------------
    logic [17:0] parity_high;
    logic [17:0] parity_low;
    logic [17:0] forced_high;
    logic [17:0] forced_low;

    assign parity_high = {HDR_DATA, remainder[31:16] ^ (force_now ? FORCE_PATTERN[31:16] : 16'h0)};
    assign parity_low  = {HDR_DATA, remainder[15:0]  ^ (force_now ? FORCE_PATTERN[15:0]  : 16'h0)};
    assign forced_high = {HDR_DATA, remainder[31:16] ^ FORCE_PATTERN[31:16]};
    assign forced_low  = {HDR_DATA, remainder[15:0]  ^ FORCE_PATTERN[15:0]};

    // ----------------------------------------------------------------
    // Output select
    // ----------------------------------------------------------------
    always_comb begin
        out_char = head_char;
        if (do_insert || do_wait) begin
            out_char = CHAR_GAP;
        end else if (do_close_second || do_close_last) begin
            out_char = forced_low;
        end else if (do_close_first) begin
            out_char = forced_high;
        end else if (send_char && (phase == PARITY1)) begin
            out_char = parity_high;
        end else if (send_char && (phase == PARITY2)) begin
            out_char = parity_low;
        end
    end

    // ----------------------------------------------------------------
    // Remainder update
    // ----------------------------------------------------------------
    logic        message_step;
    logic [31:0] loop_term;
    logic [31:0] input_term;
    logic [31:0] remainder_next;

    assign message_step = send_start || do_insert ||
                          (send_char && ((phase == GAPS) || (phase == DATA)));
    assign loop_term    = send_start ? 32'h0 : remainder_term(remainder);

    assign input_term = do_insert ? GAP_TERM : payload_term(head_char[15:0]);

    assign remainder_next = loop_term ^ input_term;

    always_ff @(posedge clk) begin
        if (take && message_step) begin
            remainder <= remainder_next;
        end
    end

    // ----------------------------------------------------------------
    // Block follower
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            phase      <= IDLE;
            data_count <= 6'd0;
            force_q    <= 1'b0;
            insert_q   <= 1'b0;
            close_q    <= 1'b0;
        end else if (take) begin
            if (do_insert) begin
                insert_q <= 1'b0;
            end else if (do_close_second || do_close_last) begin
                close_q <= 1'b0;
                phase   <= IDLE;
            end else if (do_close_first) begin
                close_q <= 1'b1;
            end else if (send_start) begin
                phase      <= GAPS;
                data_count <= 6'd0;
                force_q    <= 1'b0;
                insert_q   <= start_add;
            end else if (send_char) begin
                case (phase)
                    GAPS: begin
                        if (!head_is_gap) begin
                            phase      <= DATA;
                            data_count <= 6'd1;
                        end
                    end
                    DATA: begin
                        if (data_count == 6'(DATA_CHARS - 1)) begin
                            phase <= PARITY1;
                        end else begin
                            data_count <= data_count + 6'd1;
                        end
                    end
                    PARITY1: begin
                        phase   <= PARITY2;
                        force_q <= force_now;
                    end
                    PARITY2: begin
                        phase <= IDLE;
                    end
                    default: begin
                        phase <= IDLE;
                    end
                endcase
            end
        end
    end

    // ----------------------------------------------------------------
    // Buffer side
    // ----------------------------------------------------------------
    always_comb begin
        advance = 2'd0;
        if (take && drop_here) begin
            advance = 2'd2;
        end else if (take && (send_start || send_char)) begin
            advance = 2'd1;
        end
    end

    assign need_char   = take && do_wait;
    assign add_done    = take && start_add;
    assign drop_done   = take && drop_here;
    assign splice_done = take && send_start && head_splice;

endmodule
