// One complex multiply-accumulate lane of the correlator, conj(a) * b.
module jd_corr_mac (
    input  wire               clk,
    input  wire signed [14:0] a_re,
    input  wire signed [14:0] a_im,
    input  wire signed [14:0] b_re,
    input  wire signed [14:0] b_im,
    input  wire               enable,   // add the term now in the sum stage
    input  wire               first,    // that term starts a new sum
    output wire        [31:0] result    // sat16(round(sum, 14)), real in 31:16
);

// OPERANDS
// Three products instead of four: re = k1 - k3 and im = k1 + k2, with
// k1 = b_re (a_re - a_im), k2 = a_re (b_im - b_re), k3 = -a_im (b_re + b_im).
reg signed [14:0] a_re_q;
reg signed [14:0] a_im_q;
reg signed [14:0] b_re_q;
reg signed [15:0] a_difference;
reg signed [15:0] b_difference;
reg signed [15:0] b_sum;

always @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    a_difference <= {a_re[14], a_re} - {a_im[14], a_im};
    b_difference <= {b_im[14], b_im} - {b_re[14], b_re};
    b_sum <= {b_re[14], b_re} + {b_im[14], b_im};
end

// PRODUCTS
reg signed [30:0] product1;
reg signed [30:0] product2;
reg signed [30:0] product3;

always @(posedge clk) begin
    product1 <= b_re_q * a_difference;
    product2 <= a_re_q * b_difference;
    product3 <= a_im_q * b_sum;
end

// TERM
reg signed [30:0] term_re;
reg signed [30:0] term_im;

always @(posedge clk) begin
    term_re <= product1 + product3;
    term_im <= product1 + product2;
end

// SUM
// A new sum starts from the rounding constant, so the result needs no adder.
localparam signed [39:0] HALF = 40'sd8192;

reg signed [39:0] sum_re;
reg signed [39:0] sum_im;

always @(posedge clk) begin
    if (enable) begin
        sum_re <= (first ? HALF : sum_re) + {{9{term_re[30]}}, term_re};
        sum_im <= (first ? HALF : sum_im) + {{9{term_im[30]}}, term_im};
    end
end

// SATURATION
function [15:0] saturate;
    input [25:0] value;
    begin
        if (value[25:15] == {11{value[15]}})
            saturate = value[15:0];
        else if (value[25])
            saturate = 16'h8000;
        else
            saturate = 16'h7FFF;
    end
endfunction

assign result = {saturate(sum_re[39:14]), saturate(sum_im[39:14])};

endmodule
