// ====================================================================
// rxport.sv  receive-port partition
// ====================================================================

module rxport
    import rtmr_pkg::*;
#(
    parameter int ALIGN_CANDIDATES = 16
) (
    input  logic                       clk_core,
    input  logic                       rst_core_n,
    input  logic [LANES*CHAR_BITS-1:0] rx_data,
    input  logic [LANES-1:0]           rx_valid,
    output logic [LANES-1:0]           rx_locked,
    input  logic [3:0]                 scan_in,
    output logic [3:0]                 scan_out,
    input  logic                       scan_en,
    input  logic                       scan_mode,
    output logic [LANES*CHAR_BITS-1:0] lane_char,
    output logic [LANES-1:0]           lane_valid,
    output logic [LANES-1:0]           lane_mark,
    input  logic                       cfg_three_lane,
    output logic [LANES-1:0]           stat_locked,
    output logic [LANES-1:0]           stat_block_fail,
    output logic                       stat_deskew_error
);

    // Chains are stitched in the layout
    assign scan_out = '0;

    // ----------------------------------------------------------------
    // Reset and configuration registers
    // ----------------------------------------------------------------
    logic rst_n;
    logic three_lane;
    logic three_lane_held;

    always_ff @(posedge clk_core) begin
        rst_n <= rst_core_n;
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            three_lane      <= 1'b0;
            three_lane_held <= 1'b0;
        end else begin
            three_lane      <= cfg_three_lane;
            three_lane_held <= three_lane;
        end
    end

    // ----------------------------------------------------------------
    // Input registers
    // ----------------------------------------------------------------
    logic [LANES*CHAR_BITS-1:0] rx_word;
    logic [LANES-1:0]           rx_word_valid;

    always_ff @(posedge clk_core) begin
        rx_word <= rx_data;
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            rx_word_valid <= '0;
        end else begin
            rx_word_valid <= rx_valid;
        end
    end

    // ----------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------
    logic [LANES-1:0]           lane_clk;
    logic [LANES-1:0]           lane_rst_n;
    logic [LANES-1:0]           locked;
    logic [LANES-1:0]           block_done;
    logic [LANES-1:0]           block_failed;
    logic [LANES-1:0]           lane_active;
    logic [LANES-1:0]           lane_read;
    logic [LANES-1:0]           has_word;
    logic [LANES-1:0]           overflow;
    logic [LANES-1:0]           out_valid;
    logic [LANES*CHAR_BITS-1:0] out_char;
    logic [LANES-1:0]           out_mark;
    logic                       deskew_restart;
    logic                       deskew_error;

    // Lane 3 is cleared for one cycle when three-lane mode starts, then
    // its clock stops.
    logic idle_enable;

    assign idle_enable = !rst_n || !three_lane || !three_lane_held;

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        logic                 aligned_valid;
        logic                 aligned_locked;
        logic [CHAR_BITS-1:0] aligned_char;
        logic                 checked_valid;
        logic [CHAR_BITS-1:0] checked_char;
        logic                 checked_mark;
        logic                 checked_super_start;

        if (n == LANES - 1) begin : g_idle_gate
            clock_gate u_idle_gate (
                .clk         (clk_core),
                .enable      (idle_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[n])
            );

            assign lane_rst_n[n] = rst_n && !three_lane;
        end else begin : g_free_clock
            assign lane_clk[n]   = clk_core;
            assign lane_rst_n[n] = rst_n;
        end

        char_align #(
            .ALIGN_CANDIDATES (ALIGN_CANDIDATES)
        ) u_align (
            .clk            (lane_clk[n]),
            .rst_n          (lane_rst_n[n]),
            .scan_en        (scan_en),
            .word_valid     (rx_word_valid[n]),
            .word           (rx_word[n*CHAR_BITS +: CHAR_BITS]),
            .block_done     (block_done[n]),
            .block_failed   (block_failed[n]),
            .locked         (locked[n]),
            .aligned_valid  (aligned_valid),
            .aligned_locked (aligned_locked),
            .aligned_char   (aligned_char)
        );

        block_check u_check (
            .clk             (lane_clk[n]),
            .rst_n           (lane_rst_n[n]),
            .char_locked     (aligned_locked),
            .char_valid      (aligned_valid),
            .char_in         (aligned_char),
            .out_valid       (checked_valid),
            .out_char        (checked_char),
            .out_mark        (checked_mark),
            .out_super_start (checked_super_start),
            .block_done      (block_done[n]),
            .block_failed    (block_failed[n])
        );

        deskew_lane u_deskew (
            .clk            (lane_clk[n]),
            .rst_n          (lane_rst_n[n]),
            .active         (lane_active[n]),
            .restart        (deskew_restart),
            .read           (lane_read[n]),
            .in_valid       (checked_valid),
            .in_char        (checked_char),
            .in_mark        (checked_mark),
            .in_super_start (checked_super_start),
            .has_word       (has_word[n]),
            .overflow       (overflow[n]),
            .out_valid      (out_valid[n]),
            .out_char       (out_char[n*CHAR_BITS +: CHAR_BITS]),
            .out_mark       (out_mark[n])
        );
    end

    deskew_ctrl u_deskew_ctrl (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .three_lane    (three_lane),
        .lane_locked   (locked),
        .lane_has_word (has_word),
        .lane_overflow (overflow),
        .lane_active   (lane_active),
        .lane_read     (lane_read),
        .restart       (deskew_restart),
        .deskew_error  (deskew_error)
    );

    // ----------------------------------------------------------------
    // North output registers
    // ----------------------------------------------------------------
    logic [LANES*CHAR_BITS-1:0] out_char_valid;

    for (genvar n = 0; n < LANES; n++) begin : g_north
        assign out_char_valid[n*CHAR_BITS +: CHAR_BITS] =
            out_char[n*CHAR_BITS +: CHAR_BITS] & {CHAR_BITS{out_valid[n]}};
    end

    always_ff @(posedge clk_core) begin
        lane_char <= out_char_valid;
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            lane_valid        <= '0;
            lane_mark         <= '0;
            stat_locked       <= '0;
            stat_block_fail   <= '0;
            stat_deskew_error <= 1'b0;
        end else begin
            lane_valid        <= out_valid;
            lane_mark         <= out_valid & out_mark;
            stat_locked       <= locked;
            stat_block_fail   <= block_done & block_failed;
            stat_deskew_error <= deskew_error;
        end
    end

    // ----------------------------------------------------------------
    // South output registers
    // ----------------------------------------------------------------
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            rx_locked <= '0;
        end else begin
            rx_locked <= locked;
        end
    end

endmodule
