// ====================================================================
// tx_out.sv  transmit output registers and take register
// ====================================================================

module tx_out (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            tx_ready,
    output logic            take,

    input  logic [3:0][17:0] data_char,
    input  logic [3:0][17:0] pattern_char,
    input  logic [3:0]       pattern_active,
    input  logic             three_lane,

    output logic [71:0]      tx_data
);

    // ----------------------------------------------------------------
    // Take register at the tx_ready pin
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            take <= 1'b0;
        end else begin
            take <= tx_ready;
        end
    end

    // ----------------------------------------------------------------
    // Lane select
    // ----------------------------------------------------------------
    logic [3:0][17:0] lane_next;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if ((lane == 3) && three_lane) begin
                lane_next[lane] = 18'h0;
            end else if (pattern_active[lane]) begin
                lane_next[lane] = pattern_char[lane];
            end else begin
                lane_next[lane] = data_char[lane];
            end
        end
    end

    // ----------------------------------------------------------------
    // Output registers
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_data <= 72'h0;
        end else if (take) begin
            tx_data <= lane_next;
        end
    end

endmodule
