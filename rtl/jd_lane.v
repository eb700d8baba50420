// Complex multiply-accumulate lane of the solver.
module jd_lane (
    input  wire               clk,
    input  wire        [31:0] left,
    input  wire        [31:0] right,
    input  wire               conjugate,
    input  wire               clear,
    input  wire               accumulate,
    input  wire        [15:0] init_re,
    input  wire        [15:0] init_im,
    input  wire               init_round,
    output reg  signed [39:0] sum_re,
    output reg  signed [39:0] sum_im
);

    // OPERANDS
    // Each operand is registered twice, one copy for each pair of products
    // that reads it, which halves the fanout into the partial products.
    reg signed [15:0] left_re;       // re_re products
    reg signed [15:0] left_re_copy;  // re_im products
    reg signed [15:0] left_im;       // im_im products
    reg signed [15:0] left_im_copy;  // im_re products
    reg signed [15:0] right_re;      // re_re products
    reg signed [15:0] right_re_copy; // im_re products
    reg signed [15:0] right_im;      // im_im products
    reg signed [15:0] right_im_copy; // re_im products
    reg               conjugate_1;
    reg               clear_1;

    (* keep *)
    always @(posedge clk) begin
        left_re <= left[31:16];
        left_re_copy <= left[31:16];
        left_im <= left[15:0];
        left_im_copy <= left[15:0];
        right_re <= right[31:16];
        right_re_copy <= right[31:16];
        right_im <= right[15:0];
        right_im_copy <= right[15:0];
        conjugate_1 <= conjugate;
        clear_1 <= clear;
    end

    // PARTIAL PRODUCTS
    // Every right part is split into a signed upper byte and an unsigned
    // lower byte, and the two halves of each product are registered.
    wire signed [8:0] right_re_low = {1'b0, right_re[7:0]};
    wire signed [7:0] right_re_high = right_re[15:8];
    wire signed [8:0] right_im_low = {1'b0, right_im[7:0]};
    wire signed [7:0] right_im_high = right_im[15:8];
    wire signed [8:0] right_re_copy_low = {1'b0, right_re_copy[7:0]};
    wire signed [7:0] right_re_copy_high = right_re_copy[15:8];
    wire signed [8:0] right_im_copy_low = {1'b0, right_im_copy[7:0]};
    wire signed [7:0] right_im_copy_high = right_im_copy[15:8];

    reg signed [24:0] re_re_low;
    reg signed [23:0] re_re_high;
    reg signed [24:0] im_im_low;
    reg signed [23:0] im_im_high;
    reg signed [24:0] im_re_low;
    reg signed [23:0] im_re_high;
    reg signed [24:0] re_im_low;
    reg signed [23:0] re_im_high;
    reg               conjugate_2;
    reg               clear_2;

    always @(posedge clk) begin
        re_re_low <= left_re * right_re_low;
        re_re_high <= left_re * right_re_high;
        im_im_low <= left_im * right_im_low;
        im_im_high <= left_im * right_im_high;
        im_re_low <= left_im_copy * right_re_copy_low;
        im_re_high <= left_im_copy * right_re_copy_high;
        re_im_low <= left_re_copy * right_im_copy_low;
        re_im_high <= left_re_copy * right_im_copy_high;
        conjugate_2 <= conjugate_1;
        clear_2 <= clear_1;
    end

    // TERMS
    // The sum runs down from the initial value, so the lane adds minus the
    // product. The conjugate flips the sign of the two products on the right
    // imaginary part, which keeps the negation out of the operand stage.
    wire signed [32:0] re_re_upper = {re_re_high[23], re_re_high, 8'd0};
    wire signed [32:0] re_re_lower = {{8{re_re_low[24]}}, re_re_low};
    wire signed [32:0] im_im_upper = {im_im_high[23], im_im_high, 8'd0};
    wire signed [32:0] im_im_lower = {{8{im_im_low[24]}}, im_im_low};
    wire signed [32:0] im_re_upper = {im_re_high[23], im_re_high, 8'd0};
    wire signed [32:0] im_re_lower = {{8{im_re_low[24]}}, im_re_low};
    wire signed [32:0] re_im_upper = {re_im_high[23], re_im_high, 8'd0};
    wire signed [32:0] re_im_lower = {{8{re_im_low[24]}}, re_im_low};

    reg signed [32:0] term_re;
    reg signed [32:0] term_im;

    always @(posedge clk) begin
        if (conjugate_2) begin
            term_re <= -re_re_upper - re_re_lower - im_im_upper - im_im_lower;
            term_im <= re_im_upper + re_im_lower - im_re_upper - im_re_lower;
        end else begin
            term_re <= im_im_upper + im_im_lower - re_re_upper - re_re_lower;
            term_im <= -im_re_upper - im_re_lower - re_im_upper - re_im_lower;
        end
    end

    // ACCUMULATE
    // The clear selects between the two sums after the adders, so each add
    // runs from flops alone. It is copied once per ten bits of the sums, in
    // separate registers, because synthesis merges the bits of one register.
    reg clear_re_0;               // sum_re[9:0]
    reg clear_re_1;               // sum_re[19:10]
    reg clear_re_2;               // sum_re[29:20]
    reg clear_re_3;               // sum_re[39:30]
    reg clear_im_0;
    reg clear_im_1;
    reg clear_im_2;
    reg clear_im_3;

    (* keep *)
    always @(posedge clk) begin
        clear_re_0 <= clear_2;
        clear_re_1 <= clear_2;
        clear_re_2 <= clear_2;
        clear_re_3 <= clear_2;
        clear_im_0 <= clear_2;
        clear_im_1 <= clear_2;
        clear_im_2 <= clear_2;
        clear_im_3 <= clear_2;
    end

    wire signed [39:0] init_re_wide = {{11{init_re[15]}}, init_re, init_round, 12'd0};
    wire signed [39:0] init_im_wide = {{11{init_im[15]}}, init_im, init_round, 12'd0};
    wire signed [39:0] term_re_wide = {{7{term_re[32]}}, term_re};
    wire signed [39:0] term_im_wide = {{7{term_im[32]}}, term_im};
    wire signed [39:0] start_re = init_re_wide + term_re_wide;
    wire signed [39:0] start_im = init_im_wide + term_im_wide;
    wire signed [39:0] next_re = sum_re + term_re_wide;
    wire signed [39:0] next_im = sum_im + term_im_wide;

    always @(posedge clk) begin
        if (accumulate) begin
            sum_re[9:0] <= clear_re_0 ? start_re[9:0] : next_re[9:0];
            sum_re[19:10] <= clear_re_1 ? start_re[19:10] : next_re[19:10];
            sum_re[29:20] <= clear_re_2 ? start_re[29:20] : next_re[29:20];
            sum_re[39:30] <= clear_re_3 ? start_re[39:30] : next_re[39:30];
            sum_im[9:0] <= clear_im_0 ? start_im[9:0] : next_im[9:0];
            sum_im[19:10] <= clear_im_1 ? start_im[19:10] : next_im[19:10];
            sum_im[29:20] <= clear_im_2 ? start_im[29:20] : next_im[29:20];
            sum_im[39:30] <= clear_im_3 ? start_im[39:30] : next_im[39:30];
        end
    end

endmodule
