// ====================================================================
// scdc_snoop.sv  SCDC link-training register snoop
// ====================================================================

module scdc_snoop (
    input  logic       clk_hk,
    input  logic       rst_hk_n,
    input  logic       scl,
    input  logic       sda,
    output logic [7:0] frl_rate,
    output logic [7:0] ltp_req01,
    output logic [7:0] ltp_req23,
    output logic       update
);

    localparam logic [6:0] SCDC_ADDRESS  = 7'h54;
    localparam logic [7:0] OFFSET_FRL    = 8'h31;
    localparam logic [7:0] OFFSET_LTP01  = 8'h41;
    localparam logic [7:0] OFFSET_LTP23  = 8'h42;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_ADDRESS,
        PHASE_OFFSET,
        PHASE_WRITE,
        PHASE_READ,
        PHASE_IGNORE
    } phase_t;

    logic       scl_rise;
    logic       bus_start;
    logic       bus_stop;
    logic       sda_level;

    phase_t     phase;
    logic [3:0] bit_count;
    logic [7:0] shift;
    logic [7:0] offset;
    logic       ninth_clock;
    logic       data_byte;

    ddc_line_sync u_line (
        .clk_hk    (clk_hk),
        .rst_hk_n  (rst_hk_n),
        .scl       (scl),
        .sda       (sda),
        .scl_rise  (scl_rise),
        .scl_fall  (),
        .bus_start (bus_start),
        .bus_stop  (bus_stop),
        .sda_level (sda_level)
    );

    assign ninth_clock = scl_rise & (bit_count == 4'd8);
    assign data_byte   = (phase == PHASE_WRITE) | (phase == PHASE_READ);

    // ----------------------------------------------------------------
    // Transaction tracking
    // ----------------------------------------------------------------
    // Every START and repeated START reopens the address phase. The
    // offset survives both, so a read after a repeated START continues
    // from the offset just written.
    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            phase     <= PHASE_IDLE;
            bit_count <= 4'd0;
            shift     <= 8'h00;
            offset    <= 8'h00;
        end else if (bus_start) begin
            phase     <= PHASE_ADDRESS;
            bit_count <= 4'd0;
        end else if (bus_stop) begin
            phase     <= PHASE_IDLE;
        end else if (scl_rise && phase != PHASE_IDLE && phase != PHASE_IGNORE) begin
            if (bit_count == 4'd8) begin
                bit_count <= 4'd0;

                case (phase)
                    PHASE_ADDRESS: begin
                        if (shift[7:1] != SCDC_ADDRESS) begin
                            phase <= PHASE_IGNORE;
                        end else if (shift[0]) begin
                            phase <= PHASE_READ;
                        end else begin
                            phase <= PHASE_OFFSET;
                        end
                    end
                    PHASE_OFFSET: begin
                        offset <= shift;
                        phase  <= PHASE_WRITE;
                    end
                    default: begin
                        offset <= offset + 8'd1;
                    end
                endcase
            end else begin
                shift     <= {shift[6:0], sda_level};
                bit_count <= bit_count + 4'd1;
            end
        end
    end

    // ----------------------------------------------------------------
    // Captured registers
    // ----------------------------------------------------------------
    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            frl_rate  <= 8'h00;
            ltp_req01 <= 8'h00;
            ltp_req23 <= 8'h00;
            update    <= 1'b0;
        end else begin
            update <= 1'b0;

            if (ninth_clock && data_byte) begin
                case (offset)
                    OFFSET_FRL: begin
                        frl_rate <= shift;
                        update   <= (shift != frl_rate);
                    end
                    OFFSET_LTP01: begin
                        ltp_req01 <= shift;
                        update    <= (shift != ltp_req01);
                    end
                    OFFSET_LTP23: begin
                        ltp_req23 <= shift;
                        update    <= (shift != ltp_req23);
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
