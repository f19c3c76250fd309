// ====================================================================
// gf_pkg.sv  GF(2^8) arithmetic for the block code
// ====================================================================

package gf_pkg;

    localparam logic [8:0] FIELD_POLY = 9'h11D;

    // Multiply by x, reduced by the field polynomial
    function automatic logic [7:0] gf_times_x(input logic [7:0] value);
        gf_times_x = {value[6:0], 1'b0} ^ (value[7] ? FIELD_POLY[7:0] : 8'h00);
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

    // Columns of the product by a constant b: column i is b * x^i
    function automatic logic [63:0] gf_matrix(input logic [7:0] b);
        logic [7:0] column;
        column = b;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            gf_matrix[8*bit_index +: 8] = column;
            column = gf_times_x(column);
        end
    endfunction

    // Product of a by the constant whose columns are given
    function automatic logic [7:0] gf_apply(input logic [7:0] a, input logic [63:0] matrix);
        logic [7:0] product;
        product = 8'h00;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            product = product ^ ({8{a[bit_index]}} & matrix[8*bit_index +: 8]);
        end
        gf_apply = product;
    endfunction

endpackage
