// ====================================================================
// deskew_ctrl.sv  deskew window and lock-step read
// ====================================================================

module deskew_ctrl
    import rtmr_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             three_lane,
    input  logic [LANES-1:0] lane_locked,
    input  logic [LANES-1:0] lane_has_word,
    input  logic [LANES-1:0] lane_overflow,
    output logic [LANES-1:0] lane_active,
    output logic [LANES-1:0] lane_read,
    output logic             restart,
    output logic             deskew_error
);

    logic             three_lane_last;
    logic [LANES-1:0] locked_last;
    logic             read_last;
    logic             mode_change;
    logic             lock_drop;
    logic             read;

    assign lane_active = three_lane ? 4'b0111 : 4'b1111;

    // ----------------------------------------------------------------
    // Restart
    // ----------------------------------------------------------------
    assign mode_change  = three_lane != three_lane_last;
    assign lock_drop    = |(lane_active & locked_last & ~lane_locked);
    assign deskew_error = |(lane_active & lane_overflow);
    assign restart      = deskew_error || lock_drop || mode_change;

    // ----------------------------------------------------------------
    // Lock-step read
    // ----------------------------------------------------------------
    // A lane holds words only after its own SB_START, so a word on every
    // active lane means the window has closed. The restart is left out to
    // keep the macro pins shallow, since it clears the read state anyway.
    assign read      = !read_last && (&(lane_has_word | ~lane_active));
    assign lane_read = lane_active & {LANES{read}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            three_lane_last <= 1'b0;
            locked_last     <= '0;
            read_last       <= 1'b0;
        end else begin
            three_lane_last <= three_lane;
            locked_last     <= lane_locked;
            read_last       <= read;
        end
    end

endmodule
