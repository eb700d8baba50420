// Pipelined reciprocal square root of a factor diagonal, one table look-up and one Newton-Raphson step.
module jd_rsqrt (
    input  wire        clk,
    input  wire [14:0] diagonal,
    output reg  [14:0] inverse
);

    // NORMALIZE
    reg [2:0] shift;

    always @(*) begin
        if (diagonal[14:13] != 2'd0) begin
            shift = 3'd0;
        end else if (diagonal[12:11] != 2'd0) begin
            shift = 3'd1;
        end else if (diagonal[10:9] != 2'd0) begin
            shift = 3'd2;
        end else if (diagonal[8:7] != 2'd0) begin
            shift = 3'd3;
        end else if (diagonal[6:5] != 2'd0) begin
            shift = 3'd4;
        end else if (diagonal[4:3] != 2'd0) begin
            shift = 3'd5;
        end else if (diagonal[2:1] != 2'd0) begin
            shift = 3'd6;
        end else begin
            shift = 3'd7;
        end
    end

    wire [14:0] normal = diagonal << {shift, 1'b0};

    // SEED TABLES
    // The square of each seed is tabled as well, which takes one multiply out
    // of the loop.
    reg [14:0] seed;
    reg [14:0] square;

    always @(*) begin
        case (normal[14:9])
            6'd16: begin
                seed = 15'd32268;
                square = 15'd31775;
            end
            6'd17: begin
                seed = 15'd31332;
                square = 15'd29958;
            end
            6'd18: begin
                seed = 15'd30474;
                square = 15'd28340;
            end
            6'd19: begin
                seed = 15'd29682;
                square = 15'd26886;
            end
            6'd20: begin
                seed = 15'd28949;
                square = 15'd25575;
            end
            6'd21: begin
                seed = 15'd28268;
                square = 15'd24385;
            end
            6'd22: begin
                seed = 15'd27632;
                square = 15'd23301;
            end
            6'd23: begin
                seed = 15'd27038;
                square = 15'd22309;
            end
            6'd24: begin
                seed = 15'd26481;
                square = 15'd21400;
            end
            6'd25: begin
                seed = 15'd25956;
                square = 15'd20560;
            end
            6'd26: begin
                seed = 15'd25462;
                square = 15'd19784;
            end
            6'd27: begin
                seed = 15'd24994;
                square = 15'd19064;
            end
            6'd28: begin
                seed = 15'd24552;
                square = 15'd18396;
            end
            6'd29: begin
                seed = 15'd24132;
                square = 15'd17772;
            end
            6'd30: begin
                seed = 15'd23733;
                square = 15'd17189;
            end
            6'd31: begin
                seed = 15'd23354;
                square = 15'd16644;
            end
            6'd32: begin
                seed = 15'd22992;
                square = 15'd16132;
            end
            6'd33: begin
                seed = 15'd22646;
                square = 15'd15650;
            end
            6'd34: begin
                seed = 15'd22315;
                square = 15'd15196;
            end
            6'd35: begin
                seed = 15'd21999;
                square = 15'd14769;
            end
            6'd36: begin
                seed = 15'd21695;
                square = 15'd14363;
            end
            6'd37: begin
                seed = 15'd21404;
                square = 15'd13981;
            end
            6'd38: begin
                seed = 15'd21124;
                square = 15'd13617;
            end
            6'd39: begin
                seed = 15'd20855;
                square = 15'd13273;
            end
            6'd40: begin
                seed = 15'd20596;
                square = 15'd12945;
            end
            6'd41: begin
                seed = 15'd20346;
                square = 15'd12633;
            end
            6'd42: begin
                seed = 15'd20106;
                square = 15'd12336;
            end
            6'd43: begin
                seed = 15'd19873;
                square = 15'd12052;
            end
            6'd44: begin
                seed = 15'd19649;
                square = 15'd11782;
            end
            6'd45: begin
                seed = 15'd19431;
                square = 15'd11522;
            end
            6'd46: begin
                seed = 15'd19221;
                square = 15'd11274;
            end
            6'd47: begin
                seed = 15'd19018;
                square = 15'd11037;
            end
            6'd48: begin
                seed = 15'd18821;
                square = 15'd10810;
            end
            6'd49: begin
                seed = 15'd18630;
                square = 15'd10591;
            end
            6'd50: begin
                seed = 15'd18444;
                square = 15'd10381;
            end
            6'd51: begin
                seed = 15'd18264;
                square = 15'd10179;
            end
            6'd52: begin
                seed = 15'd18090;
                square = 15'd9986;
            end
            6'd53: begin
                seed = 15'd17920;
                square = 15'd9800;
            end
            6'd54: begin
                seed = 15'd17755;
                square = 15'd9620;
            end
            6'd55: begin
                seed = 15'd17594;
                square = 15'd9446;
            end
            6'd56: begin
                seed = 15'd17438;
                square = 15'd9279;
            end
            6'd57: begin
                seed = 15'd17285;
                square = 15'd9117;
            end
            6'd58: begin
                seed = 15'd17137;
                square = 15'd8962;
            end
            6'd59: begin
                seed = 15'd16992;
                square = 15'd8811;
            end
            6'd60: begin
                seed = 15'd16851;
                square = 15'd8665;
            end
            6'd61: begin
                seed = 15'd16714;
                square = 15'd8525;
            end
            6'd62: begin
                seed = 15'd16579;
                square = 15'd8388;
            end
            6'd63: begin
                seed = 15'd16448;
                square = 15'd8256;
            end
            default: begin
                seed = 15'd16448;
                square = 15'd8256;
            end
        endcase
    end

    reg [14:0] normal_1;
    reg [14:0] seed_1;
    reg [14:0] square_1;
    reg [2:0]  shift_1;

    always @(posedge clk) begin
        normal_1 <= normal;
        seed_1 <= seed;
        square_1 <= square;
        shift_1 <= shift;
    end

    // PRODUCT HALVES
    reg [22:0] product_low_2;
    reg [15:0] product_high_2;
    reg [14:0] seed_2;
    reg [2:0]  shift_2;

    wire [21:0] product_high = normal_1 * square_1[14:8];

    always @(posedge clk) begin
        product_low_2 <= normal_1 * square_1[7:0];
        product_high_2 <= product_high[15:0];
        seed_2 <= seed_1;
        shift_2 <= shift_1;
    end

    // CORRECTION
    // The product x p stays between 7943 and 8439 after the shift for every
    // legal diagonal, so q - 8192 is bits 23 to 15 of the product taken as a
    // signed 9-bit value. Bits above 23 are not formed.
    wire [23:0] product = {1'b0, product_low_2} + {product_high_2, 8'd0};

    reg signed [8:0] offset_3;
    reg        [14:0] seed_3;
    reg        [2:0]  shift_3;

    always @(posedge clk) begin
        offset_3 <= product[23:15];
        seed_3 <= seed_2;
        shift_3 <= shift_2;
    end

    // NEWTON STEP
    // y0 (24576 - q) is formed as y0 2^14 - y0 (q - 8192).
    wire signed [30:0] seed_scaled = {2'd0, seed_3, 14'd0};
    wire signed [15:0] seed_signed = {1'b0, seed_3};
    wire signed [30:0] refined = seed_scaled - seed_signed * offset_3;

    reg [15:0] refined_4;
    reg [2:0]  shift_4;

    always @(posedge clk) begin
        refined_4 <= refined[29:14];
        shift_4 <= shift_3;
    end

    // DENORMALIZE
    wire [22:0] expanded = {7'd0, refined_4} << shift_4;
    wire [19:0] rounded = expanded[22:3] + {19'd0, expanded[2]};

    always @(posedge clk) begin
        if (rounded > 20'd32767) begin
            inverse <= 15'd32767;
        end else begin
            inverse <= rounded[14:0];
        end
    end

endmodule
