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

    // SEED TABLE
    reg [14:0] seed;

    always @(*) begin
        case (normal[14:9])
            6'd16: seed = 15'd32268;
            6'd17: seed = 15'd31332;
            6'd18: seed = 15'd30474;
            6'd19: seed = 15'd29682;
            6'd20: seed = 15'd28949;
            6'd21: seed = 15'd28268;
            6'd22: seed = 15'd27632;
            6'd23: seed = 15'd27038;
            6'd24: seed = 15'd26481;
            6'd25: seed = 15'd25956;
            6'd26: seed = 15'd25462;
            6'd27: seed = 15'd24994;
            6'd28: seed = 15'd24552;
            6'd29: seed = 15'd24132;
            6'd30: seed = 15'd23733;
            6'd31: seed = 15'd23354;
            6'd32: seed = 15'd22992;
            6'd33: seed = 15'd22646;
            6'd34: seed = 15'd22315;
            6'd35: seed = 15'd21999;
            6'd36: seed = 15'd21695;
            6'd37: seed = 15'd21404;
            6'd38: seed = 15'd21124;
            6'd39: seed = 15'd20855;
            6'd40: seed = 15'd20596;
            6'd41: seed = 15'd20346;
            6'd42: seed = 15'd20106;
            6'd43: seed = 15'd19873;
            6'd44: seed = 15'd19649;
            6'd45: seed = 15'd19431;
            6'd46: seed = 15'd19221;
            6'd47: seed = 15'd19018;
            6'd48: seed = 15'd18821;
            6'd49: seed = 15'd18630;
            6'd50: seed = 15'd18444;
            6'd51: seed = 15'd18264;
            6'd52: seed = 15'd18090;
            6'd53: seed = 15'd17920;
            6'd54: seed = 15'd17755;
            6'd55: seed = 15'd17594;
            6'd56: seed = 15'd17438;
            6'd57: seed = 15'd17285;
            6'd58: seed = 15'd17137;
            6'd59: seed = 15'd16992;
            6'd60: seed = 15'd16851;
            6'd61: seed = 15'd16714;
            6'd62: seed = 15'd16579;
            6'd63: seed = 15'd16448;
            default: seed = 15'd16448;
        endcase
    end

    reg [14:0] normal_1;
    reg [14:0] seed_1;
    reg [2:0]  shift_1;

    always @(posedge clk) begin
        normal_1 <= normal;
        seed_1 <= seed;
        shift_1 <= shift;
    end

    // SEED SQUARED
    wire [29:0] square = seed_1 * seed_1;

    reg [14:0] square_2;
    reg [14:0] normal_2;
    reg [14:0] seed_2;
    reg [2:0]  shift_2;

    always @(posedge clk) begin
        square_2 <= square[29:15];
        normal_2 <= normal_1;
        seed_2 <= seed_1;
        shift_2 <= shift_1;
    end

    // CORRECTION
    // The product x p stays between 7943 and 8439 after the shift for every
    // legal diagonal, so the correction fits 15 bits unsigned.
    wire [29:0] scaled = normal_2 * square_2;
    wire [14:0] correction = 15'd24576 - scaled[29:15];

    reg [14:0] correction_3;
    reg [14:0] seed_3;
    reg [2:0]  shift_3;

    always @(posedge clk) begin
        correction_3 <= correction;
        seed_3 <= seed_2;
        shift_3 <= shift_2;
    end

    // NEWTON STEP
    wire [29:0] refined = seed_3 * correction_3;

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
