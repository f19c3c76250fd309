// ====================================================================
// ddc_line_sync.sv  DDC pin synchronizer and bus event decoder
// ====================================================================

module ddc_line_sync (
    input  logic clk_hk,
    input  logic rst_hk_n,
    input  logic scl,
    input  logic sda,
    output logic scl_rise,
    output logic scl_fall,
    output logic bus_start,
    output logic bus_stop,
    output logic sda_level
);

    logic [1:0] pins_sync;
    logic [1:0] scl_history;
    logic [3:0] sda_history;
    logic       scl_level;
    logic       scl_prev;
    logic       sda_prev;

    // ----------------------------------------------------------------
    // Pin synchronizers
    // ----------------------------------------------------------------
    sync_2ff #(
        .WIDTH (2)
    ) u_sync_pins (
        .clk (clk_hk),
        .d   ({scl, sda}),
        .q   (pins_sync)
    );

    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            scl_history <= 2'b11;
            sda_history <= 4'b1111;
            scl_prev    <= 1'b1;
            sda_prev    <= 1'b1;
        end else begin
            scl_history <= {scl_history[0], pins_sync[1]};
            sda_history <= {sda_history[2:0], pins_sync[0]};
            scl_prev    <= scl_level;
            sda_prev    <= sda_level;
        end
    end

    // ----------------------------------------------------------------
    // Spike filter
    // ----------------------------------------------------------------
    // A majority of three samples drops a one-sample spike. SDA is
    // filtered from older taps, so it lags SCL by two cycles and a
    // data change right at the SCL fall is never taken as START or STOP.
    assign scl_level = (pins_sync[1] & scl_history[0])
                     | (pins_sync[1] & scl_history[1])
                     | (scl_history[0] & scl_history[1]);

    assign sda_level = (sda_history[1] & sda_history[2])
                     | (sda_history[1] & sda_history[3])
                     | (sda_history[2] & sda_history[3]);

    // ----------------------------------------------------------------
    // Bus events
    // ----------------------------------------------------------------
    assign scl_rise  = scl_level & ~scl_prev;
    assign scl_fall  = ~scl_level & scl_prev;
    assign bus_start = scl_level & scl_prev & sda_prev & ~sda_level;
    assign bus_stop  = scl_level & scl_prev & ~sda_prev & sda_level;

endmodule
