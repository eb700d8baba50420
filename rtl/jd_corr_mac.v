// One complex multiply-accumulate lane of the correlator, conj(a) * b.
module jd_corr_mac (
    input  wire               clk,
    input  wire signed [14:0] a_re,
    input  wire signed [14:0] a_im,
    input  wire signed [14:0] b_re,
    input  wire signed [14:0] b_im,
    input  wire               enable,   // the term of these operands is added
    input  wire               first,    // that term starts a new sum
    output wire        [31:0] result    // sat16(round(sum, 14)), real in 31:16, two cycles after the last term
);

// FLAGS
// The flags travel with the operands, so every lane has its own copies
// next to its sum registers. They need no reset, since the stage flags
// that feed them are cleared by the reset and flush them in four cycles.
reg [3:0] add;       // operand, product, weight and term stages
reg [3:0] restart;

always @(posedge clk) begin
    add <= {add[2:0], enable};
    restart <= {restart[2:0], first};
end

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

// PARTIAL PRODUCTS
// Both factors of every product are split at bit 8 into a signed upper
// part and an unsigned lower byte, and the four part products are
// registered. This keeps the carry chain of each multiplier to 16 bits.
reg        [15:0] low1;         // lower by lower, weight 1
reg signed [15:0] low_high1;    // lower by upper, weight 256
reg signed [14:0] high_low1;    // upper by lower, weight 256
reg signed [14:0] high1;        // upper by upper, weight 65536
reg        [15:0] low2;
reg signed [15:0] low_high2;
reg signed [14:0] high_low2;
reg signed [14:0] high2;
reg        [15:0] low3;
reg signed [15:0] low_high3;
reg signed [14:0] high_low3;
reg signed [14:0] high3;

always @(posedge clk) begin
    low1 <= b_re_q[7:0] * a_difference[7:0];
    low_high1 <= $signed({1'b0, b_re_q[7:0]}) * $signed(a_difference[15:8]);
    high_low1 <= $signed(b_re_q[14:8]) * $signed({1'b0, a_difference[7:0]});
    high1 <= $signed(b_re_q[14:8]) * $signed(a_difference[15:8]);
    low2 <= a_re_q[7:0] * b_difference[7:0];
    low_high2 <= $signed({1'b0, a_re_q[7:0]}) * $signed(b_difference[15:8]);
    high_low2 <= $signed(a_re_q[14:8]) * $signed({1'b0, b_difference[7:0]});
    high2 <= $signed(a_re_q[14:8]) * $signed(b_difference[15:8]);
    low3 <= a_im_q[7:0] * b_sum[7:0];
    low_high3 <= $signed({1'b0, a_im_q[7:0]}) * $signed(b_sum[15:8]);
    high_low3 <= $signed(a_im_q[14:8]) * $signed({1'b0, b_sum[7:0]});
    high3 <= $signed(a_im_q[14:8]) * $signed(b_sum[15:8]);
end

// TERM BY WEIGHT
reg        [16:0] weight0_re;
reg        [16:0] weight0_im;
reg signed [17:0] weight8_re;
reg signed [17:0] weight8_im;
reg signed [15:0] weight16_re;
reg signed [15:0] weight16_im;

always @(posedge clk) begin
    weight0_re <= {1'b0, low1} + {1'b0, low3};
    weight0_im <= {1'b0, low1} + {1'b0, low2};
    weight8_re <= {{2{low_high1[15]}}, low_high1} + {{3{high_low1[14]}}, high_low1} + {{2{low_high3[15]}}, low_high3} + {{3{high_low3[14]}}, high_low3};
    weight8_im <= {{2{low_high1[15]}}, low_high1} + {{3{high_low1[14]}}, high_low1} + {{2{low_high2[15]}}, low_high2} + {{3{high_low2[14]}}, high_low2};
    weight16_re <= {high1[14], high1} + {high3[14], high3};
    weight16_im <= {high1[14], high1} + {high2[14], high2};
end

// TERM
// The term is split at bit 20 like the sum. Bits 19:8 take a three-input
// 12-bit adder, and its carry of up to 2 goes to the upper part.
reg        [19:0] term_re;
reg        [19:0] term_im;
reg        [1:0]  term_carry_re;
reg        [1:0]  term_carry_im;
reg signed [5:0]  upper_weight8_re;    // weight8 bits 17:12
reg signed [5:0]  upper_weight8_im;
reg signed [11:0] upper_weight16_re;   // weight16 bits 15:4
reg signed [11:0] upper_weight16_im;

wire [13:0] middle_re = {5'd0, weight0_re[16:8]} + {2'd0, weight8_re[11:0]} + {2'd0, weight16_re[3:0], 8'd0};
wire [13:0] middle_im = {5'd0, weight0_im[16:8]} + {2'd0, weight8_im[11:0]} + {2'd0, weight16_im[3:0], 8'd0};

always @(posedge clk) begin
    term_re <= {middle_re[11:0], weight0_re[7:0]};
    term_im <= {middle_im[11:0], weight0_im[7:0]};
    term_carry_re <= middle_re[13:12];
    term_carry_im <= middle_im[13:12];
    upper_weight8_re <= weight8_re[17:12];
    upper_weight8_im <= weight8_im[17:12];
    upper_weight16_re <= weight16_re[15:4];
    upper_weight16_im <= weight16_im[15:4];
end

// SUM
// The sum is split at bit 20, and the upper half adds the carry of the
// lower half one cycle later, to keep each adder to 20 bits. A new sum
// starts from the rounding constant, so the result needs no adder.
localparam [19:0] HALF = 20'd8192;

reg        [19:0] low_sum_re;
reg        [19:0] low_sum_im;
reg               carry_re;
reg               carry_im;
reg signed [11:0] upper_term_re;   // term bits 31:20, one cycle behind
reg signed [11:0] upper_term_im;
reg               add_upper;
reg               restart_upper;
reg signed [19:0] high_sum_re;
reg signed [19:0] high_sum_im;
reg        [5:0]  low_result_re;   // bits 19:14 of the finished lower half
reg        [5:0]  low_result_im;

wire [20:0] low_next_re = {1'b0, restart[3] ? HALF : low_sum_re} + {1'b0, term_re};
wire [20:0] low_next_im = {1'b0, restart[3] ? HALF : low_sum_im} + {1'b0, term_im};

always @(posedge clk) begin
    if (add[3]) begin
        low_sum_re <= low_next_re[19:0];
        low_sum_im <= low_next_im[19:0];
    end
    carry_re <= low_next_re[20];
    carry_im <= low_next_im[20];
    upper_term_re <= upper_weight16_re + {{6{upper_weight8_re[5]}}, upper_weight8_re} + {10'd0, term_carry_re};
    upper_term_im <= upper_weight16_im + {{6{upper_weight8_im[5]}}, upper_weight8_im} + {10'd0, term_carry_im};
    add_upper <= add[3];
    restart_upper <= restart[3];
    low_result_re <= low_sum_re[19:14];
    low_result_im <= low_sum_im[19:14];
end

always @(posedge clk) begin
    if (add_upper) begin
        high_sum_re <= (restart_upper ? 20'sd0 : high_sum_re) + {{8{upper_term_re[11]}}, upper_term_re} + {19'd0, carry_re};
        high_sum_im <= (restart_upper ? 20'sd0 : high_sum_im) + {{8{upper_term_im[11]}}, upper_term_im} + {19'd0, carry_im};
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

assign result = {saturate({high_sum_re, low_result_re}), saturate({high_sum_im, low_result_im})};

endmodule
