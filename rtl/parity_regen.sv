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
    input  logic        cut,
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
    localparam logic [17:0] FILLER   = {HDR_DATA, 16'h0000};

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
    logic        pad_q;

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
    assign block_open    = (phase != IDLE);

    // ----------------------------------------------------------------
    // Kind of take
    // ----------------------------------------------------------------
    // A block that the buffer cannot finish is completed here with
    // filler and forced parity: after a restart, on a take with no
    // character inside the block, and before a splice start that meets
    // the block still open. Buffer characters wait meanwhile.
    logic starve;
    logic ready_live;
    logic pad_on_cut;
    logic do_pad;
    logic do_insert;
    logic do_wait;
    logic live;
    logic send_start;
    logic start_add;
    logic start_drop;
    logic drop_here;
    logic send_char;

    assign starve     = !insert_q && !pad_q && !char_ready;
    assign ready_live = !insert_q && !pad_q && char_ready;
    assign pad_on_cut = cut && block_open;
    assign do_pad     = pad_q || pad_on_cut || (starve && block_open) ||
                        (ready_live && head_is_start && head_splice && block_open);
    assign do_insert  = !do_pad && insert_q;
    assign do_wait    = !do_pad && starve;
    assign live       = !do_pad && ready_live;
    assign send_start = live && head_is_start;
    assign start_add  = send_start && !head_splice && add_pending;
    assign start_drop = send_start && !head_splice && !add_pending && drop_pending;
    assign send_char  = live && !head_is_start;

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
    logic [17:0] own_low;

    assign parity_high = {HDR_DATA, remainder[31:16] ^ (force_now ? FORCE_PATTERN[31:16] : 16'h0)};
    assign parity_low  = {HDR_DATA, remainder[15:0]  ^ (force_now ? FORCE_PATTERN[15:0]  : 16'h0)};
    assign forced_high = {HDR_DATA, remainder[31:16] ^ FORCE_PATTERN[31:16]};

    // A block whose first parity character has gone out is whole, so its
    // second keeps the block's own forcing decision.
    assign own_low     = {HDR_DATA, remainder[15:0]  ^ (force_q ? FORCE_PATTERN[15:0] : 16'h0)};

    // ----------------------------------------------------------------
    // Output select
    // ----------------------------------------------------------------
    always_comb begin
        out_char = head_char;
        if (do_pad) begin
            case (phase)
                PARITY1: out_char = forced_high;
                PARITY2: out_char = own_low;
                default: out_char = FILLER;
            endcase
        end else if (do_insert || do_wait) begin
            out_char = CHAR_GAP;
        end else if (send_char && (phase == PARITY1)) begin
            out_char = parity_high;
        end else if (send_char && (phase == PARITY2)) begin
            out_char = parity_low;
        end else if (send_char && (phase == IDLE) && !head_is_gap) begin
            out_char = CHAR_GAP;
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
                          ((send_char || do_pad) && ((phase == GAPS) || (phase == DATA)));
    assign loop_term    = send_start ? 32'h0 : remainder_term(remainder);

    // The filler payload is zero, so its term is zero.
    assign input_term = do_insert ? GAP_TERM : (payload_term(head_char[15:0]) & {32{!do_pad}});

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
            pad_q      <= 1'b0;
        end else if (take) begin
            if (do_pad) begin
                insert_q <= 1'b0;
                pad_q    <= (phase != PARITY2);
                case (phase)
                    GAPS: begin
                        phase      <= DATA;
                        data_count <= 6'd1;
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
                        force_q <= 1'b1;
                    end
                    default: begin
                        phase <= IDLE;
                    end
                endcase
            end else if (do_insert) begin
                insert_q <= 1'b0;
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
        end else if (pad_on_cut) begin
            insert_q <= 1'b0;
            pad_q    <= 1'b1;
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

    assign need_char   = take && starve;
    assign add_done    = take && start_add;
    assign drop_done   = take && drop_here;
    assign splice_done = take && send_start && head_splice;

endmodule
