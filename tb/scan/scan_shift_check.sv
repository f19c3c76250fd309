// ====================================================================
// scan_shift_check.sv  flushes a pattern through every scan chain
// ====================================================================

module scan_shift_check #(
    parameter int CHAINS = 4
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int PATTERN_BITS = 256;

    int unsigned length   [CHAINS];
    logic        invert   [CHAINS];
    logic        pattern  [CHAINS][PATTERN_BITS];
    int unsigned errors   [CHAINS];
    int unsigned compared [CHAINS];
    logic        loaded = 1'b0;
    logic        done = 1'b0;

    // ================================================================
    // Chain lengths and parities
    // ================================================================
    initial begin
        string chain_file;
        int    reader;
        int    index;
        int    flops;
        int    odd;
        int    seed;

        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "scan: no +chains=FILE given");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        reader = $fopen(chain_file, "r");
        if (reader == 0)
            $fatal(1, "scan: can't open %s", chain_file);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(reader, "%d %d %d\n", index, flops, odd) != 3 || index != chain)
                $fatal(1, "scan: %s has no line for chain %0d", chain_file, chain);
            length[chain] = flops;
            invert[chain] = odd[0];
        end
        $fclose(reader);

        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            compared[chain] = 0;
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
                pattern[chain][bit_index] = 1'($urandom);
            scan_in[chain] = pattern[chain][0];
        end
        loaded = 1'b1;
    end

    // ================================================================
    // Shift and compare
    // ================================================================
    // After rising edge j the last flop of a chain of n holds bit j - n
    // of its pattern, inverted once for each flop and inverter.
    int unsigned edges = 0;
    int unsigned longest;

    always @(negedge clk) begin
        if (loaded && !done) begin
            longest = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] > longest)
                    longest = length[chain];
                if (edges >= length[chain] && edges - length[chain] < PATTERN_BITS) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ invert[chain])) begin
                        if (errors[chain] < 4)
                            $display("scan: chain %0d edge %0d: out %b, expected %b", chain, edges,
                                     scan_out[chain], pattern[chain][edges - length[chain]] ^ invert[chain]);
                        errors[chain]++;
                    end
                end
                scan_in[chain] = edges < PATTERN_BITS ? pattern[chain][edges] : 1'b0;
            end
            if (edges >= longest + PATTERN_BITS)
                done = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (loaded)
            edges <= edges + 1;
    end

    // ================================================================
    // Verdict
    // ================================================================
    initial begin
        int failed;

        wait (done);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %2d  %5d flops  invert %0d  %4d bits compared  %4d wrong  %s", chain,
                     length[chain], invert[chain], compared[chain], errors[chain],
                     errors[chain] == 0 && compared[chain] == PATTERN_BITS ? "PASS" : "FAIL");
            if (errors[chain] != 0 || compared[chain] != PATTERN_BITS)
                failed++;
        end
        if (failed != 0)
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        else
            $display("SCAN PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
