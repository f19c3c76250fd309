// ====================================================================
// ltp_gen.sv  link training pattern generator for one lane
// ====================================================================

module ltp_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        lane_enable,
    input  logic [3:0]  request,
    input  logic        take,
    output logic [17:0] pattern_char,
    output logic        pattern_active
);

    // ----------------------------------------------------------------
    // Pattern kinds
    // ----------------------------------------------------------------
    function automatic logic is_pattern(input logic [3:0] code);
        is_pattern = (code == 4'd1) || (code == 4'd2) || (code == 4'd3) ||
                     ((code >= 4'd5) && (code <= 4'd8));
    endfunction

    function automatic logic [15:0] seed(input logic [3:0] code);
        case (code)
            4'd5:    seed = 16'hFFFF;
            4'd6:    seed = 16'h8000;
            4'd7:    seed = 16'h0001;
            default: seed = 16'h00FF;
        endcase
    endfunction

    // ----------------------------------------------------------------
    // LFSR x^16 + x^5 + x^4 + x^3 + 1, one step a bit
    // ----------------------------------------------------------------
    function automatic logic [15:0] lfsr_step(input logic [15:0] state);
        lfsr_step = {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
    endfunction

    function automatic logic [17:0] lfsr_char(input logic [15:0] state);
        logic [15:0] walk;
        walk = state;
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
            lfsr_char[bit_index] = walk[15];
            walk = lfsr_step(walk);
        end
    endfunction

    function automatic logic [15:0] lfsr_advance(input logic [15:0] state);
        logic [15:0] walk;
        walk = state;
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
            walk = lfsr_step(walk);
        end
        lfsr_advance = walk;
    endfunction

    // ----------------------------------------------------------------
    // Clock gate
    // ----------------------------------------------------------------
    logic [3:0] request_q;
    logic       gate_enable;
    logic       pattern_clk;

    assign gate_enable = !rst_n || (lane_enable && (is_pattern(request) || (request != request_q)));

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (pattern_clk)
    );

    // ----------------------------------------------------------------
    // Generator
    // ----------------------------------------------------------------
    logic [15:0] lfsr;

    always_ff @(posedge pattern_clk) begin
        if (!rst_n) begin
            request_q <= 4'd0;
            lfsr      <= 16'hFFFF;
        end else if (request != request_q) begin
            request_q <= request;
            lfsr      <= seed(request);
        end else if (take) begin
            lfsr <= lfsr_advance(lfsr);
        end
    end

    // ----------------------------------------------------------------
    // Character
    // ----------------------------------------------------------------
    always_comb begin
        case (request_q)
            4'd1:    pattern_char = 18'h3FFFF;
            4'd2:    pattern_char = 18'h00000;
            4'd3:    pattern_char = 18'h15555;
            default: pattern_char = lfsr_char(lfsr);
        endcase
    end

    assign pattern_active = is_pattern(request_q);

endmodule
