// ====================================================================
// gf_pkg.sv  GF(2^8) arithmetic for the block code
// ====================================================================

package gf_pkg;

    localparam logic [8:0] FIELD_POLY = 9'h11D;

    // Multiply by x, reduced by the field polynomial
    function automatic logic [7:0] gf_times_x(input logic [7:0] value);
        gf_times_x = {value[6:0], 1'b0} ^ (value[7] ? FIELD_POLY[7:0] : 8'h00);
    endfunction

    // General product; with one constant operand it folds to an XOR network
    function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] product;
        logic [7:0] shifted;
        product = 8'h00;
        shifted = a;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (b[bit_index]) begin
                product = product ^ shifted;
            end
            shifted = gf_times_x(shifted);
        end
        gf_mul = product;
    endfunction

    // alpha^power with alpha = 0x02
    function automatic logic [7:0] gf_alpha_power(input int power);
        logic [7:0] value;
        value = 8'h01;
        for (int step = 0; step < power; step++) begin
            value = gf_times_x(value);
        end
        gf_alpha_power = value;
    endfunction

endpackage
