// ====================================================================
// ddc_target.sv  vendor register target on the output DDC
// ====================================================================

module ddc_target (
    input  logic       clk_hk,
    input  logic       rst_hk_n,
    input  logic       scl,
    input  logic       sda,
    input  logic       strap_addr,
    input  logic       core_in_reset,
    input  logic [7:0] reg_rdata,
    output logic       sda_oe,
    output logic       reg_write,
    output logic       reg_read,
    output logic [7:0] reg_addr,
    output logic [7:0] reg_wdata
);

    // Loaded at the decoded SCL fall, which the line synchronizer sees
    // three to four cycles late, so SDA moves 300 to 310 ns after the pin.
    localparam logic [4:0] DRIVE_DELAY = 5'd27;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_ADDRESS,
        PHASE_OFFSET,
        PHASE_WRITE,
        PHASE_READ,
        PHASE_IGNORE
    } phase_t;

    logic       scl_rise;
    logic       scl_fall;
    logic       bus_start;
    logic       bus_stop;
    logic       sda_level;

    phase_t     phase;
    logic [3:0] bit_count;
    logic [7:0] shift;
    logic [7:0] offset;
    logic [7:0] tx_byte;
    logic [4:0] hold_count;
    logic [6:0] own_address;
    logic       address_ack;
    logic       drive_low;

    ddc_line_sync u_line (
        .clk_hk    (clk_hk),
        .rst_hk_n  (rst_hk_n),
        .scl       (scl),
        .sda       (sda),
        .scl_rise  (scl_rise),
        .scl_fall  (scl_fall),
        .bus_start (bus_start),
        .bus_stop  (bus_stop),
        .sda_level (sda_level)
    );

    assign own_address = {6'b010101, strap_addr};
    assign reg_addr    = offset;

    // ----------------------------------------------------------------
    // Transaction tracking
    // ----------------------------------------------------------------
    // The ninth clock of the address byte reads back sda_oe to learn
    // whether this target answered, so the phase always agrees with
    // what the master saw.
    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            phase     <= PHASE_IDLE;
            bit_count <= 4'd0;
            shift     <= 8'h00;
            offset    <= 8'h00;
            reg_write <= 1'b0;
            reg_read  <= 1'b0;
            reg_wdata <= 8'h00;
        end else begin
            reg_write <= 1'b0;
            reg_read  <= 1'b0;

            if (reg_write) begin
                offset <= offset + 8'd1;
            end

            if (bus_start) begin
                phase     <= PHASE_ADDRESS;
                bit_count <= 4'd0;
            end else if (bus_stop) begin
                phase     <= PHASE_IDLE;
            end else if (scl_rise && phase != PHASE_IDLE && phase != PHASE_IGNORE) begin
                if (bit_count == 4'd8) begin
                    bit_count <= 4'd0;

                    case (phase)
                        PHASE_ADDRESS: begin
                            if (!sda_oe) begin
                                phase <= PHASE_IGNORE;
                            end else if (shift[0]) begin
                                phase    <= PHASE_READ;
                                reg_read <= 1'b1;
                            end else begin
                                phase <= PHASE_OFFSET;
                            end
                        end
                        PHASE_OFFSET: begin
                            offset <= shift;
                            phase  <= PHASE_WRITE;
                        end
                        PHASE_WRITE: begin
                            reg_write <= 1'b1;
                            reg_wdata <= shift;
                        end
                        default: begin
                            offset <= offset + 8'd1;
                            if (sda_level) begin
                                phase <= PHASE_IGNORE;
                            end else begin
                                reg_read <= 1'b1;
                            end
                        end
                    endcase
                end else begin
                    shift     <= {shift[6:0], sda_level};
                    bit_count <= bit_count + 4'd1;
                end
            end
        end
    end

    always_ff @(posedge clk_hk) begin
        if (reg_read) begin
            tx_byte <= reg_rdata;
        end
    end

    // ----------------------------------------------------------------
    // SDA drive
    // ----------------------------------------------------------------
    assign address_ack = (shift[7:1] == own_address) & (shift[0] | ~core_in_reset);

    always_comb begin
        drive_low = 1'b0;
        if (bit_count == 4'd8) begin
            case (phase)
                PHASE_ADDRESS: drive_low = address_ack;
                PHASE_OFFSET:  drive_low = 1'b1;
                PHASE_WRITE:   drive_low = 1'b1;
                default:       drive_low = 1'b0;
            endcase
        end else if (phase == PHASE_READ) begin
            drive_low = ~tx_byte[3'd7 - bit_count[2:0]];
        end
    end

    // A rise before the delay runs out leaves SDA alone, so a master
    // faster than 1 MHz can never see a false START or STOP.
    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            hold_count <= 5'd0;
            sda_oe     <= 1'b0;
        end else if (bus_start || bus_stop) begin
            hold_count <= 5'd0;
            sda_oe     <= 1'b0;
        end else if (scl_fall) begin
            hold_count <= DRIVE_DELAY;
        end else if (scl_rise) begin
            hold_count <= 5'd0;
        end else if (hold_count != 5'd0) begin
            hold_count <= hold_count - 5'd1;
            if (hold_count == 5'd1) begin
                sda_oe <= drive_low;
            end
        end
    end

endmodule
