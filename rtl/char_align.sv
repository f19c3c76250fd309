// ====================================================================
// char_align.sv  character boundary search and lock
// ====================================================================

module char_align
    import rtmr_pkg::*;
#(
    parameter int ALIGN_CANDIDATES = 16
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 word_valid,
    input  logic [CHAR_BITS-1:0] word,
    input  logic                 block_done,
    input  logic                 block_failed,
    output logic                 locked,
    output logic                 aligned_valid,
    output logic                 aligned_locked,
    output logic [CHAR_BITS-1:0] aligned_char
);

    localparam int OFFSETS    = CHAR_BITS;
    localparam int GROUPS     = (OFFSETS + ALIGN_CANDIDATES - 1) / ALIGN_CANDIDATES;
    localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
    localparam int FAIL_BITS  = $clog2(LOCK_LOSS);

    // ----------------------------------------------------------------
    // Window of the last two valid words
    // ----------------------------------------------------------------
    logic [2*CHAR_BITS-1:0] window;
    logic [2*CHAR_BITS-1:0] window_next;
    logic                   window_primed;
    logic                   window_valid;

    // Offset 0 takes the newer word. It is the same character as bits
    // 17:0 one word later, and it saves a cycle of latency.
    function automatic logic [CHAR_BITS-1:0] char_at(input logic [2*CHAR_BITS-1:0] bits, input int offset);
        return (offset == 0) ? bits[2*CHAR_BITS-1:CHAR_BITS] : bits[offset +: CHAR_BITS];
    endfunction

    assign window_next = {word, window[2*CHAR_BITS-1:CHAR_BITS]};

    always_ff @(posedge clk) begin
        if (word_valid) begin
            window <= window_next;
        end
    end

    // The first word after reset has no valid older half, so it makes no
    // characters.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_primed <= 1'b0;
            window_valid  <= 1'b0;
        end else begin
            window_primed <= window_primed || word_valid;
            window_valid  <= word_valid && window_primed;
        end
    end

    logic [CHAR_BITS-1:0] offset_char [OFFSETS];
    logic [CHAR_BITS-1:0] next_char   [OFFSETS];

    always_comb begin
        for (int k = 0; k < OFFSETS; k++) begin
            offset_char[k] = char_at(window, k);
            next_char[k]   = char_at(window_next, k);
        end
    end

    // Character kinds are decoded from the next window and registered
    // with it, which takes the compares off the syndrome update.
    logic [OFFSETS-1:0] offset_data;
    logic [OFFSETS-1:0] offset_start;
    logic [OFFSETS-1:0] offset_gap;

    always_ff @(posedge clk) begin
        if (word_valid) begin
            for (int k = 0; k < OFFSETS; k++) begin
                offset_data[k]  <= next_char[k][17:16] == HDR_DATA;
                offset_start[k] <= (next_char[k] == CHAR_SB_START) || (next_char[k] == CHAR_B_START);
                offset_gap[k]   <= next_char[k] == CHAR_GAP;
            end
        end
    end

    // ----------------------------------------------------------------
    // Lock state
    // ----------------------------------------------------------------
    logic [ALIGN_CANDIDATES-1:0] success;
    logic                        any_success;
    logic [OFFSETS-1:0]          success_offset;
    logic [OFFSETS-1:0]          lock_offset;
    logic [OFFSETS-1:0]          offset_select;
    logic [FAIL_BITS-1:0]        fail_count;
    logic                        lock_drop;
    logic                        lock_next;
    logic                        locked_last;
    logic                        reopen;

    // A bank that locked without a valid word in that cycle keeps its
    // success until it reopens, so it is cleared then and ignored while
    // locked.
    assign reopen      = locked_last && !locked;
    assign any_success = (|success) && !locked && !reopen;
    assign lock_drop   = block_done && block_failed && (fail_count == FAIL_BITS'(LOCK_LOSS - 1));
    assign lock_next   = (locked && !lock_drop) || any_success;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked      <= 1'b0;
            locked_last <= 1'b0;
            fail_count  <= '0;
        end else begin
            locked      <= lock_next;
            locked_last <= locked;

            if (!locked) begin
                fail_count <= '0;
            end else if (block_done) begin
                fail_count <= block_failed ? fail_count + 1'b1 : '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (any_success) begin
            lock_offset <= success_offset;
        end
    end

    // ----------------------------------------------------------------
    // Group search
    // ----------------------------------------------------------------
    logic [GROUP_BITS-1:0] group;
    logic [GROUP_BITS-1:0] success_group;
    logic                  next_group;

    if (GROUPS > 1) begin : g_groups
        logic [7:0] group_words;

        assign next_group = window_valid && (group_words == 8'(GROUP_WORDS - 1));

        always_ff @(posedge clk) begin
            if (!rst_n || locked || any_success) begin
                group       <= '0;
                group_words <= '0;
            end else if (next_group) begin
                group       <= (group == GROUP_BITS'(GROUPS - 1)) ? '0 : group + 1'b1;
                group_words <= '0;
            end else if (window_valid) begin
                group_words <= group_words + 8'd1;
            end
        end

        // A success reports the group of the cycle before it
        always_ff @(posedge clk) begin
            success_group <= group;
        end
    end else begin : g_single_group
        assign group         = '0;
        assign success_group = '0;
        assign next_group    = 1'b0;
    end

    // ----------------------------------------------------------------
    // Candidate bank
    // ----------------------------------------------------------------
    logic bank_enable;
    logic bank_clk;

    assign bank_enable = !rst_n || (!locked && (window_valid || reopen));

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    for (genvar i = 0; i < ALIGN_CANDIDATES; i++) begin : g_candidate
        logic [15:0]          candidate_payload;
        logic                 candidate_data;
        logic                 candidate_start;
        logic                 candidate_gap;
        logic                 candidate_tested;

        always_comb begin
            candidate_payload = offset_char[i][15:0];
            candidate_data    = offset_data[i];
            candidate_start   = offset_start[i];
            candidate_gap     = offset_gap[i];
            candidate_tested  = 1'b1;
            for (int g = 1; g < GROUPS; g++) begin
                if (group == GROUP_BITS'(g)) begin
                    candidate_payload = offset_char[(g * ALIGN_CANDIDATES + i) % OFFSETS][15:0];
                    candidate_data    = offset_data[(g * ALIGN_CANDIDATES + i) % OFFSETS];
                    candidate_start   = offset_start[(g * ALIGN_CANDIDATES + i) % OFFSETS];
                    candidate_gap     = offset_gap[(g * ALIGN_CANDIDATES + i) % OFFSETS];
                    candidate_tested  = (g * ALIGN_CANDIDATES + i) < OFFSETS;
                end
            end
        end

        align_candidate u_candidate (
            .clk        (bank_clk),
            .rst_n      (rst_n),
            .restart    (any_success || reopen),
            .hold_idle  (next_group || !candidate_tested),
            .payload    (candidate_payload),
            .char_data  (candidate_data),
            .char_start (candidate_start),
            .char_gap   (candidate_gap),
            .success    (success[i])
        );
    end

    // Lowest successful candidate wins
    logic [ALIGN_CANDIDATES-1:0] first_success;

    assign first_success = success & ~(success - 1'b1);

    always_comb begin
        success_offset = '0;
        for (int g = 0; g < GROUPS; g++) begin
            for (int i = 0; i < ALIGN_CANDIDATES; i++) begin
                if (g * ALIGN_CANDIDATES + i < OFFSETS) begin
                    success_offset[(g * ALIGN_CANDIDATES + i) % OFFSETS] =
                        first_success[i] && (success_group == GROUP_BITS'(g));
                end
            end
        end
    end

    // ----------------------------------------------------------------
    // Offset select
    // ----------------------------------------------------------------
    logic [CHAR_BITS-1:0] selected_char;

    assign offset_select = locked ? lock_offset : success_offset;

    always_comb begin
        selected_char = '0;
        for (int k = 0; k < OFFSETS; k++) begin
            selected_char = selected_char | (offset_char[k] & {CHAR_BITS{offset_select[k]}});
        end
    end

    always_ff @(posedge clk) begin
        aligned_char <= selected_char;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned_valid  <= 1'b0;
            aligned_locked <= 1'b0;
        end else begin
            aligned_valid  <= window_valid && lock_next;
            aligned_locked <= lock_next;
        end
    end

endmodule
