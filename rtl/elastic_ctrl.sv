// ====================================================================
// elastic_ctrl.sv  shared pointers and fill control of the buffers
// ====================================================================

module elastic_ctrl (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [5:0] cfg_elastic_start,
    input  logic [5:0] cfg_elastic_margin,

    input  logic       in_valid,
    input  logic       in_splice,
    input  logic       in_three_lane,
    input  logic       select_three_lane,

    input  logic [1:0] advance,
    input  logic       need_char,
    input  logic       add_done,
    input  logic       drop_done,
    input  logic       splice_done,

    output logic [1:0] write_slot,
    output logic [5:0] write_address,
    output logic [5:0] fix_address,
    output logic       fix_hits_read,
    output logic       fix_hits_loaded,

    output logic       read_enable,
    output logic [5:0] read_address,
    output logic [1:0] read_slot,
    output logic       char_ready,

    output logic       restart,
    output logic       add_pending,
    output logic       drop_pending,
    output logic       out_three_lane,
    output logic       lane3_enable,
    output logic       lane3_clear,

    output logic [7:0] stat_fill,
    output logic       stat_add,
    output logic       stat_drop,
    output logic       stat_error
);

    // ----------------------------------------------------------------
    // Pointers
    // ----------------------------------------------------------------
    logic [6:0] write_pointer;
    logic [1:0] write_slot_q;
    logic [6:0] read_pointer;
    logic [5:0] loaded_address;
    logic       started;
    logic       loaded;
    logic       primed;
    logic [7:0] fill;

    // ----------------------------------------------------------------
    // Write side
    // ----------------------------------------------------------------
    logic       word_write;
    logic [6:0] unread_words;
    logic       overflow;

    // A character arriving in the restart cycle opens the new first word
    assign write_slot    = restart ? 2'd0 : write_slot_q;
    assign word_write    = in_valid && (write_slot == 2'd2);
    assign unread_words  = write_pointer - read_pointer;
    assign overflow      = word_write && (write_pointer[5:0] == read_pointer[5:0]) &&
                           (write_pointer[6] != read_pointer[6]);
    assign write_address = write_pointer[5:0];
    assign fix_address   = write_pointer[5:0] - 6'd1;

    // ----------------------------------------------------------------
    // Read side
    // ----------------------------------------------------------------
    logic [2:0] slot_sum;
    logic       word_done;
    logic       words_available;
    logic       need_read;
    logic       underflow;

    assign slot_sum        = {1'b0, read_slot} + {1'b0, advance};
    assign word_done       = loaded && (slot_sum >= 3'd3);
    assign words_available = (write_pointer != read_pointer);
    assign need_read       = started && (!loaded || word_done);
    assign read_enable     = need_read && words_available;
    assign read_address    = read_pointer[5:0];
    assign char_ready      = loaded;
    assign underflow       = need_char && primed;

    assign fix_hits_read   = read_enable && (read_address == fix_address);
    assign fix_hits_loaded = loaded && (loaded_address == fix_address);

    // ----------------------------------------------------------------
    // Restart
    // ----------------------------------------------------------------
    // A lane mode change of the written port without a switch puts
    // lane 3 out of step with the others, so the buffer starts again.
    // The restart is registered because its clear reaches every state
    // register of the four lanes. The cycle it waits is harmless: an
    // overflow has written over one word already and an underflow
    // sends a gap either way.
    logic three_lane_q;
    logic mode_change;
    logic restart_q;

    assign mode_change = (in_three_lane != three_lane_q) && !(in_valid && in_splice);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            restart_q <= 1'b0;
        end else begin
            restart_q <= !restart_q && (overflow || underflow || mode_change);
        end
    end

    assign restart = restart_q;

    // ----------------------------------------------------------------
    // Start threshold
    // ----------------------------------------------------------------
    logic [5:0] start_words;
    logic [7:0] unread_after_write;
    logic [8:0] target_chars;
    logic [8:0] low_limit;
    logic [8:0] high_limit;

    assign start_words        = (cfg_elastic_start == 6'd0) ? 6'd1 : cfg_elastic_start;
    assign unread_after_write = {1'b0, unread_words} + {7'd0, word_write};
    assign target_chars       = 9'(start_words) * 9'd3;
    assign low_limit          = {1'b0, fill} + 9'(cfg_elastic_margin);
    assign high_limit         = target_chars + 9'(cfg_elastic_margin);

    // ----------------------------------------------------------------
    // Pointer registers
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            write_pointer  <= 7'd0;
            write_slot_q   <= {1'b0, in_valid && rst_n};
            read_pointer   <= 7'd0;
            read_slot      <= 2'd0;
            loaded_address <= 6'd0;
            started        <= 1'b0;
            loaded         <= 1'b0;
            primed         <= 1'b0;
            fill           <= {7'd0, in_valid && rst_n};
        end else begin
            if (in_valid) begin
                write_slot_q <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
            end
            if (word_write) begin
                write_pointer <= write_pointer + 7'd1;
            end

            if (!started && (unread_after_write >= {2'b00, start_words})) begin
                started <= 1'b1;
            end

            if (read_enable) begin
                read_pointer   <= read_pointer + 7'd1;
                loaded_address <= read_pointer[5:0];
            end
            if (need_read) begin
                loaded    <= words_available;
                read_slot <= 2'd0;
            end else if (loaded) begin
                read_slot <= slot_sum[1:0];
            end
            primed <= primed || loaded;

            fill <= fill + {7'd0, in_valid} - {6'd0, advance};
        end
    end

    // ----------------------------------------------------------------
    // Add and drop decision
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            add_pending  <= 1'b0;
            drop_pending <= 1'b0;
        end else begin
            add_pending  <= started && (low_limit < target_chars);
            drop_pending <= started && ({1'b0, fill} > high_limit);
        end
    end

    // ----------------------------------------------------------------
    // Lane 3 mode at the output
    // ----------------------------------------------------------------
    // The lane 3 mode changes with the spliced start itself, so that
    // character already leaves as data or zero as its own port needs.
    logic splice_three_lane_q;
    logic out_three_lane_q;
    logic lane3_enable_q;

    always_comb begin
        if (!started) begin
            out_three_lane = in_three_lane;
        end else if (splice_done) begin
            out_three_lane = splice_three_lane_q;
        end else begin
            out_three_lane = out_three_lane_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            three_lane_q        <= 1'b0;
            splice_three_lane_q <= 1'b0;
            out_three_lane_q    <= 1'b0;
            lane3_enable_q      <= 1'b1;
        end else begin
            three_lane_q <= in_three_lane;
            if (in_valid && in_splice) begin
                splice_three_lane_q <= in_three_lane;
            end
            out_three_lane_q    <= out_three_lane;
            lane3_enable_q      <= !(select_three_lane && three_lane_q && out_three_lane_q);
        end
    end

    assign lane3_enable = lane3_enable_q;
    // Lane 3 reads stale words while its output is zero, so its
    // regenerator is held clear until the spliced start goes out.
    assign lane3_clear  = restart || (out_three_lane_q && out_three_lane);

    // ----------------------------------------------------------------
    // Status
    // ----------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_fill  <= 8'd0;
            stat_add   <= 1'b0;
            stat_drop  <= 1'b0;
            stat_error <= 1'b0;
        end else begin
            stat_fill  <= fill;
            stat_add   <= add_done;
            stat_drop  <= drop_done;
            stat_error <= !restart_q && (overflow || underflow);
        end
    end

endmodule
