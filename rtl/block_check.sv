// ====================================================================
// block_check.sv  block syndromes and failed-block mark
// ====================================================================

module block_check
    import rtmr_pkg::*;
    import gf_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 char_locked,
    input  logic                 char_valid,
    input  logic [CHAR_BITS-1:0] char_in,
    output logic                 out_valid,
    output logic [CHAR_BITS-1:0] out_char,
    output logic                 out_mark,
    output logic                 out_super_start,
    output logic                 block_done,
    output logic                 block_failed
);

    localparam int BODY_CHARS = DATA_CHARS + PARITY_CHARS;

    // ----------------------------------------------------------------
    // Character decode
    // ----------------------------------------------------------------
    logic is_data;
    logic is_start;
    logic is_gap;

    assign is_data  = char_in[17:16] == HDR_DATA;
    assign is_start = (char_in == CHAR_SB_START) || (char_in == CHAR_B_START);
    assign is_gap   = char_in == CHAR_GAP;

    // ----------------------------------------------------------------
    // Block structure
    // ----------------------------------------------------------------
    // A block is judged at every expected start position, whatever
    // arrives there, so that a lane that slipped still fails blocks and
    // loses its lock.
    logic       in_block;
    logic       in_body;
    logic [5:0] count;
    logic       block_error;
    logic       opening;
    logic       cut_short;
    logic       gap_allowed;
    logic       block_end;
    logic       error_next;

    assign opening     = !in_block || is_start;
    assign cut_short   = in_block && is_start;
    assign gap_allowed = !in_body && is_gap && (count != 6'(MAX_GAPS));
    assign block_end   = in_body && !is_start && (count == 6'(BODY_CHARS - 1));

    always_comb begin
        if (opening) begin
            error_next = !is_start;
        end else begin
            error_next = block_error || !(is_data || gap_allowed);
        end
    end

    // ----------------------------------------------------------------
    // Syndromes, two symbols a character
    // ----------------------------------------------------------------
    logic [31:0] syndromes;
    logic [31:0] syndromes_scaled;
    logic [31:0] payload_term;
    logic [31:0] syndromes_step;
    logic [31:0] syndromes_next;
    logic        block_fail;

    // The block end is never a start, so its check takes the unmasked
    // step and keeps the mask off the critical path.
    localparam logic [63:0] STEP_MATRIX   [4] = '{gf_matrix(gf_alpha_power(0)), gf_matrix(gf_alpha_power(2)),
                                                  gf_matrix(gf_alpha_power(4)), gf_matrix(gf_alpha_power(6))};
    localparam logic [63:0] SYMBOL_MATRIX [4] = '{gf_matrix(gf_alpha_power(0)), gf_matrix(gf_alpha_power(1)),
                                                  gf_matrix(gf_alpha_power(2)), gf_matrix(gf_alpha_power(3))};

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            syndromes_scaled[8*j +: 8] = gf_apply(syndromes[8*j +: 8], STEP_MATRIX[j]);
            payload_term[8*j +: 8]     = gf_apply(char_in[15:8], SYMBOL_MATRIX[j]) ^ char_in[7:0];
        end
    end

    assign syndromes_step = syndromes_scaled ^ payload_term;
    assign syndromes_next = (syndromes_scaled & {32{!opening}}) ^ payload_term;

    assign block_fail = error_next || (syndromes_step != 32'h0);

    always_ff @(posedge clk) begin
        if (char_valid) begin
            syndromes <= syndromes_next;
        end
    end

    // ----------------------------------------------------------------
    // State
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n || !char_locked) begin
            in_block    <= 1'b0;
            in_body     <= 1'b0;
            count       <= '0;
            block_error <= 1'b0;
        end else if (char_valid) begin
            block_error <= error_next;

            if (opening) begin
                in_block <= 1'b1;
                in_body  <= 1'b0;
                count    <= '0;
            end else if (block_end) begin
                in_block <= 1'b0;
                in_body  <= 1'b0;
                count    <= '0;
            end else if (gap_allowed) begin
                count    <= count + 6'd1;
            end else begin
                in_body  <= 1'b1;
                count    <= in_body ? count + 6'd1 : 6'd1;
            end
        end
    end

    // ----------------------------------------------------------------
    // Outputs
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        out_char <= char_in;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid       <= 1'b0;
            out_mark        <= 1'b0;
            out_super_start <= 1'b0;
            block_done      <= 1'b0;
            block_failed    <= 1'b0;
        end else begin
            out_valid       <= char_valid;
            out_mark        <= char_valid && block_end && block_fail;
            out_super_start <= char_valid && (char_in == CHAR_SB_START);
            block_done      <= char_valid && (block_end || cut_short);
            block_failed    <= cut_short || block_fail;
        end
    end

endmodule
