// ====================================================================
// eco_c_patch.sv  revision C logic added to revision B's top
// ====================================================================
// Inputs ending in _qn are the QN pins of revision B's scan flops, whose
// stored value is the inverse. Inputs ending in _d are the nets on a flop's
// D pin today, and the output of the same name replaces it.

module eco_c_patch (
    input  logic        clk_hk,
    input  logic        clk_core,
    input  logic        rst_hk_n,
    input  logic        rst_core_n,
    input  logic [7:0]  revision_id,

    // Register access
    input  logic        reg_read_qn,
    input  logic        reg_write_qn,
    input  logic [7:0]  offset_qn,
    input  logic [7:0]  reg_wdata_qn,
    input  logic [7:0]  tx_byte_d,
    output logic [7:0]  tx_byte_next,

    // Interrupt
    input  logic        irq_n_d,
    output logic        irq_n_next,

    // Status crossing
    input  logic [15:0] block_fail_q_qn,
    input  logic        hk_running_core_qn,
    input  logic        request_qn,
    input  logic        acknowledge_sync_qn,
    input  logic [5:0]  holdoff_count_qn,
    input  logic        request_sync_qn,
    input  logic        acknowledge_qn
);

    localparam logic [7:0] ADDR_REVISION   = 8'h01;
    localparam logic [7:0] ADDR_IRQ_MASK   = 8'h07;
    localparam logic [7:0] ADDR_IRQ_STATUS = 8'h08;

    logic [7:0] reg_addr;
    logic [7:0] reg_wdata;
    logic       reg_read;
    logic       reg_write;

    assign reg_addr  = ~offset_qn;
    assign reg_wdata = ~reg_wdata_qn;
    assign reg_read  = ~reg_read_qn;
    assign reg_write = ~reg_write_qn;

    // ----------------------------------------------------------------
    // Core side
    // ----------------------------------------------------------------
    logic [3:0] sticky_block;
    logic [3:0] word;
    logic       status_done;
    logic       status_load;

    assign status_done = ~request_qn & ~acknowledge_sync_qn;
    assign status_load = ~hk_running_core_qn & request_qn & acknowledge_sync_qn & (&holdoff_count_qn);

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            sticky_block <= 4'h0;
        end else begin
            for (int port = 0; port < 4; port++) begin
                sticky_block[port] <= (sticky_block[port] & ~(status_done & word[port]))
                                    | ~(&block_fail_q_qn[4 * port +: 4]);
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (status_load) begin
            word <= sticky_block;
        end
    end

    // ----------------------------------------------------------------
    // Housekeeping side
    // ----------------------------------------------------------------
    logic [3:0] irq_mask;
    logic [3:0] irq_status;
    logic       status_capture;

    assign status_capture = ~request_sync_qn & acknowledge_qn;

    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            irq_mask   <= 4'h0;
            irq_status <= 4'h0;
        end else begin
            if (reg_write && reg_addr == ADDR_IRQ_MASK) begin
                irq_mask <= reg_wdata[7:4];
            end
            irq_status <= (irq_status & ~((reg_write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[7:4] : 4'h0))
                        | ({4{status_capture}} & word);
        end
    end

    assign irq_n_next = irq_n_d & (~rst_hk_n | ~|(irq_status & irq_mask));

    // ----------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------
    logic [7:0] read_value;
    logic [7:0] read_changed;

    always_comb begin
        read_value   = revision_id;
        read_changed = {8{reg_addr == ADDR_REVISION}};
        if (reg_addr == ADDR_IRQ_MASK) begin
            read_value[7:4]   = irq_mask;
            read_changed[7:4] = 4'hF;
        end else if (reg_addr == ADDR_IRQ_STATUS) begin
            read_value[7:4]   = irq_status;
            read_changed[7:4] = 4'hF;
        end
    end

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_read
        assign tx_byte_next[bit_index] = (reg_read & read_changed[bit_index]) ? read_value[bit_index]
                                                                               : tx_byte_d[bit_index];
    end

endmodule
