// ====================================================================
// align_candidate.sv  block check at one trial bit offset
// ====================================================================

module align_candidate
    import rtmr_pkg::*;
    import gf_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 restart,
    input  logic                 hold_idle,
    input  logic [15:0]          payload,
    input  logic                 char_data,
    input  logic                 char_start,
    input  logic                 char_gap,
    output logic                 success
);

    localparam int BODY_CHARS = DATA_CHARS + PARITY_CHARS;

    // ----------------------------------------------------------------
    // Syndromes, two symbols a character
    // ----------------------------------------------------------------
    logic [31:0] syndromes;
    logic [31:0] syndromes_base;
    logic [31:0] syndromes_next;

    assign syndromes_base = char_start ? 32'h0 : syndromes;

    // Products by alpha^2j and alpha^j as constant columns, which the
    // simulator folds once instead of walking the multiply every cycle.
    localparam logic [63:0] STEP_MATRIX   [4] = '{gf_matrix(gf_alpha_power(0)), gf_matrix(gf_alpha_power(2)),
                                                  gf_matrix(gf_alpha_power(4)), gf_matrix(gf_alpha_power(6))};
    localparam logic [63:0] SYMBOL_MATRIX [4] = '{gf_matrix(gf_alpha_power(0)), gf_matrix(gf_alpha_power(1)),
                                                  gf_matrix(gf_alpha_power(2)), gf_matrix(gf_alpha_power(3))};

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            syndromes_next[8*j +: 8] = gf_apply(syndromes_base[8*j +: 8], STEP_MATRIX[j])
                                     ^ gf_apply(payload[15:8], SYMBOL_MATRIX[j])
                                     ^ payload[7:0];
        end
    end

    // ----------------------------------------------------------------
    // Block structure
    // ----------------------------------------------------------------
    logic       in_block;
    logic       in_body;
    logic [5:0] count;
    logic       gap_allowed;
    logic       last_char;
    logic       block_last;

    assign gap_allowed = !in_body && char_gap && (count != 6'(MAX_GAPS));
    assign last_char   = in_body && char_data && (count == 6'(BODY_CHARS - 1));

    // The block is judged on the registered syndromes in the cycle after
    // its last character, which keeps the zero test out of the syndrome
    // update.
    assign success = block_last && (syndromes == 32'h0);

    // The bank clock runs only on cycles with a new valid word, or to
    // clear, so every edge here takes one character without an enable.
    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            in_block   <= 1'b0;
            in_body    <= 1'b0;
            count      <= '0;
            block_last <= 1'b0;
        end else begin
            block_last <= last_char;

            if (hold_idle) begin
                in_block <= 1'b0;
                in_body  <= 1'b0;
                count    <= '0;
            end else if (char_start) begin
                in_block <= 1'b1;
                in_body  <= 1'b0;
                count    <= '0;
            end else if (in_block) begin
                if (gap_allowed) begin
                    count    <= count + 6'd1;
                end else if (char_data && !last_char) begin
                    in_body  <= 1'b1;
                    count    <= in_body ? count + 6'd1 : 6'd1;
                end else begin
                    in_block <= 1'b0;
                    in_body  <= 1'b0;
                    count    <= '0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        syndromes <= syndromes_next;
    end

endmodule
