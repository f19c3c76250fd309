// ====================================================================
// port_select.sv  two-level registered input port selector
// ====================================================================

module port_select
    import rtmr_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [1:0]           cfg_port_select,
    input  logic [3:0]           cfg_lane_mode,
    input  logic                 abandon,

    input  logic [3:0][71:0]     lane_char,
    input  logic [3:0][3:0]      lane_valid,
    input  logic [3:0][3:0]      lane_mark,

    output logic [71:0]          out_char,
    output logic [3:0]           out_valid,
    output logic [3:0]           out_mark,
    output logic                 out_splice,
    output logic                 out_three_lane,
    output logic                 select_three_lane
);

    // ----------------------------------------------------------------
    // Switch point
    // ----------------------------------------------------------------
    logic [1:0] current_port;
    logic       current_valid;
    logic       filling;
    logic       stalled;
    logic [3:0] super_start;
    logic [3:0] block_start;
    logic       old_start;
    logic       pending;
    logic       old_done;
    logic       switch_now;
    logic       fill_now;
    logic [1:0] chosen_port;
    logic       chosen_valid;
    logic [1:0] mode_port;

    // Each port's start is decoded before the port is chosen, so only a
    // bit is selected on the path from the partition pins.
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            super_start[port] = lane_valid[port][0] && (lane_char[port][17:0] == CHAR_SB_START);
            block_start[port] = lane_valid[port][0] && (lane_char[port][17:0] == CHAR_B_START);
        end
    end

    assign old_start = super_start[current_port] || block_start[current_port];

    // The old port runs to the end of its block, then GAP is written at
    // the old port's rate until the new port's SB_START, which lets the
    // old block's last word reach the buffer whatever the new port does.
    // A port that has run the buffer dry since its last character
    // (stalled) ends no block, so its wait ends at once and the new
    // port paces the fill.
    assign pending    = current_valid && !filling && (cfg_port_select != current_port);
    assign old_done   = pending && (old_start || abandon || stalled);
    assign switch_now = super_start[cfg_port_select] && (!current_valid || filling || old_done);
    assign fill_now   = !switch_now && (filling || old_done);

    always_comb begin
        if (switch_now || !current_valid) begin
            chosen_port = cfg_port_select;
        end else if (fill_now && (stalled || abandon)) begin
            chosen_port = cfg_port_select;
        end else begin
            chosen_port = current_port;
        end
    end

    assign chosen_valid = (current_valid || switch_now) && !(fill_now && !lane_valid[chosen_port][0]);
    assign mode_port    = fill_now ? current_port : chosen_port;

    assign select_three_lane = cfg_lane_mode[mode_port];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_port  <= 2'd0;
            current_valid <= 1'b0;
            filling       <= 1'b0;
            stalled       <= 1'b0;
        end else begin
            current_port  <= fill_now ? current_port : chosen_port;
            current_valid <= current_valid || switch_now;
            filling       <= fill_now;
            stalled       <= !switch_now && current_valid &&
                             (abandon || (stalled && !lane_valid[current_port][0]));
        end
    end

    // ----------------------------------------------------------------
    // Level 1, ports 0+1 and 2+3
    // ----------------------------------------------------------------
    // Both pairs pick with the low bit of the chosen port, and the high
    // bit travels on to level 2 with the data. Only the chosen port can
    // then reach the output in any cycle.
    logic [71:0] pair_low_char;
    logic [3:0]  pair_low_valid;
    logic [3:0]  pair_low_mark;
    logic [71:0] pair_high_char;
    logic [3:0]  pair_high_valid;
    logic [3:0]  pair_high_mark;
    logic        pair_select;
    logic        level1_splice;
    logic        level1_fill;
    logic        level1_three_lane;

    always_ff @(posedge clk) begin
        pair_low_char  <= lane_char[{1'b0, chosen_port[0]}];
        pair_low_mark  <= lane_mark[{1'b0, chosen_port[0]}];
        pair_high_char <= lane_char[{1'b1, chosen_port[0]}];
        pair_high_mark <= lane_mark[{1'b1, chosen_port[0]}];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_low_valid    <= 4'h0;
            pair_high_valid   <= 4'h0;
            pair_select       <= 1'b0;
            level1_splice     <= 1'b0;
            level1_fill       <= 1'b0;
            level1_three_lane <= 1'b0;
        end else begin
            pair_low_valid    <= chosen_valid ? lane_valid[{1'b0, chosen_port[0]}] : 4'h0;
            pair_high_valid   <= chosen_valid ? lane_valid[{1'b1, chosen_port[0]}] : 4'h0;
            pair_select       <= chosen_port[1];
            level1_splice     <= switch_now;
            level1_fill       <= fill_now;
            level1_three_lane <= select_three_lane;
        end
    end

    // ----------------------------------------------------------------
    // Level 2
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (level1_fill) begin
            out_char <= {4{CHAR_GAP}};
            out_mark <= 4'h0;
        end else begin
            out_char <= pair_select ? pair_high_char : pair_low_char;
            out_mark <= pair_select ? pair_high_mark : pair_low_mark;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid      <= 4'h0;
            out_splice     <= 1'b0;
            out_three_lane <= 1'b0;
        end else begin
            out_valid      <= pair_select ? pair_high_valid : pair_low_valid;
            out_splice     <= level1_splice;
            out_three_lane <= level1_three_lane;
        end
    end

endmodule
