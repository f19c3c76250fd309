// ====================================================================
// reset_sync.sv  asynchronous assert, synchronous release
// ====================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan mode hands the reset pin straight to the domain, so the
    // tester controls reset without waiting on the synchronizer. The
    // bypass is built from kit cells because synthesis otherwise folds it
    // into one complex gate whose reset pin stays live with scan_mode at 0.
    logic scan_mode_n;

    INVx1_ASAP7_75t_R u_scan_mode_invert (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (scan_mode),
        .A2 (rst_in_n),
        .B1 (scan_mode_n),
        .B2 (stage2),
        .Y  (rst_out_n)
    );

endmodule
