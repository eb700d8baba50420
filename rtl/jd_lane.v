// Complex multiply-accumulate lane of the solver.
module jd_lane (
    input  wire               clk,
    input  wire        [31:0] left,
    input  wire        [31:0] right,
    input  wire               conjugate,
    input  wire               accumulate,
    input  wire               clear,
    input  wire        [15:0] init_re,
    input  wire        [15:0] init_im,
    input  wire               init_round,
    output reg  signed [39:0] sum_re,
    output reg  signed [39:0] sum_im
);

    // OPERANDS
    // The conjugate negates the right imaginary part here, so the products
    // keep fixed signs. The negated part needs 17 bits because of -32768.
    wire signed [16:0] right_im_wide = {right[15], right[15:0]};
    wire signed [16:0] right_im_signed = conjugate ? -right_im_wide : right_im_wide;

    reg signed [15:0] left_re;
    reg signed [15:0] left_im;
    reg signed [15:0] right_re;
    reg signed [16:0] right_im;

    always @(posedge clk) begin
        left_re <= left[31:16];
        left_im <= left[15:0];
        right_re <= right[31:16];
        right_im <= right_im_signed;
    end

    // PRODUCTS
    reg signed [31:0] product_re_re;
    reg signed [32:0] product_im_im;
    reg signed [31:0] product_im_re;
    reg signed [32:0] product_re_im;

    always @(posedge clk) begin
        product_re_re <= left_re * right_re;
        product_im_im <= left_im * right_im;
        product_im_re <= left_im * right_re;
        product_re_im <= left_re * right_im;
    end

    // ACCUMULATE
    // The sum runs down from the initial value, so the lane adds minus the product.
    wire signed [39:0] init_re_wide = {{11{init_re[15]}}, init_re, init_round, 12'd0};
    wire signed [39:0] init_im_wide = {{11{init_im[15]}}, init_im, init_round, 12'd0};
    wire signed [39:0] base_re = clear ? init_re_wide : sum_re;
    wire signed [39:0] base_im = clear ? init_im_wide : sum_im;
    wire signed [39:0] wide_re_re = {{8{product_re_re[31]}}, product_re_re};
    wire signed [39:0] wide_im_im = {{7{product_im_im[32]}}, product_im_im};
    wire signed [39:0] wide_im_re = {{8{product_im_re[31]}}, product_im_re};
    wire signed [39:0] wide_re_im = {{7{product_re_im[32]}}, product_re_im};

    always @(posedge clk) begin
        if (accumulate) begin
            sum_re <= base_re - wide_re_re + wide_im_im;
            sum_im <= base_im - wide_im_re - wide_re_im;
        end
    end

endmodule
