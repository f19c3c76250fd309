// ====================================================================
// cdc_handshake.sv  held word crossing with request and acknowledge
// ====================================================================

module cdc_handshake #(
    parameter int WIDTH   = 8,
    parameter int HOLDOFF = 1
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_load,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_ready,
    output logic             src_done,
    output logic [WIDTH-1:0] held_word,

    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic             dst_capture
);

    localparam int HOLD_BITS = $clog2(HOLDOFF + 1);

    logic                 request;
    logic                 acknowledge;
    logic                 request_sync;
    logic                 acknowledge_sync;
    logic [HOLD_BITS-1:0] holdoff_count;
    logic [WIDTH-1:0]     word;

    // ----------------------------------------------------------------
    // Source side
    // ----------------------------------------------------------------
    sync_2ff #(
        .WIDTH (1)
    ) u_sync_acknowledge (
        .clk (src_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    assign src_ready = ~request & ~acknowledge_sync & (holdoff_count == '0);
    assign src_done  = request & acknowledge_sync;

    // A reset drops the request while the far side may still be taking
    // it in. The word is held for HOLDOFF source cycles after a reset,
    // which must cover three destination cycles, so that no capture
    // sees it change.
    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            request       <= 1'b0;
            holdoff_count <= HOLD_BITS'(HOLDOFF);
        end else begin
            if (holdoff_count != '0) begin
                holdoff_count <= holdoff_count - 1'b1;
            end

            if (src_load && src_ready) begin
                request <= 1'b1;
            end else if (src_done) begin
                request <= 1'b0;
            end
        end
    end

    always_ff @(posedge src_clk) begin
        if (src_load && src_ready) begin
            word <= src_data;
        end
    end

    assign held_word = word;

    // ----------------------------------------------------------------
    // Destination side
    // ----------------------------------------------------------------
    sync_2ff #(
        .WIDTH (1)
    ) u_sync_request (
        .clk (dst_clk),
        .d   (request),
        .q   (request_sync)
    );

    assign dst_capture = request_sync & ~acknowledge;

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

endmodule
