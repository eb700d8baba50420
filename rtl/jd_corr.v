// Correlator: Gram entries and matched-filter outputs of one slot.
module jd_corr (
    input  wire        clk,
    input  wire        ungated_clk,
    input  wire        reset,
    input  wire        start,
    input  wire [4:0]  codes,
    input  wire        pair,
    output reg         done,
    output reg         gram_men,
    output reg         gram_wen,
    output reg  [8:0]  gram_addr,
    output reg  [63:0] gram_wdata,
    output reg  [63:0] gram_wmask,
    input  wire [63:0] gram_rdata,
    output reg         chip0_men,
    output reg  [8:0]  chip0_addr,
    input  wire [31:0] chip0_rdata,
    output reg         chip1_men,
    output reg  [8:0]  chip1_addr,
    input  wire [31:0] chip1_rdata,
    output reg         chip2_men,
    output reg  [8:0]  chip2_addr,
    input  wire [31:0] chip2_rdata,
    output reg         chip3_men,
    output reg  [8:0]  chip3_addr,
    input  wire [31:0] chip3_rdata,
    output reg         sym_men,
    output reg         sym_wen,
    output reg  [8:0]  sym_addr,
    output reg  [63:0] sym_wdata,
    output reg  [63:0] sym_wmask
);

// LOCAL RESET
// The unit's reset is registered again here in two copies, one for the pass
// control and one for the stage flags. Counters, places and memory requests
// take no reset, and a request falls idle with the flags that drive it.
// Both copies run on the ungated clock, so they follow the reset whether or
// not the gate is open, and the sequencer's enable opens the gate at every
// edge at which the unit takes the reset.
reg reset_control;
reg reset_stage;

(* keep *)
always @(posedge ungated_clk) begin
    reset_control <= reset;
end

(* keep *)
always @(posedge ungated_clk) begin
    reset_stage <= reset;
end

// PASSES
// Every code i has a load pass, which streams b_i into the tap cache, then
// one cross pass for each earlier code j, then 22 matched-filter symbols.
// A cross pass of b_j gives T0[i][j] on lane 0, and on lane 1 first
// T1[j][i] (taps 0 to 14 against cached taps 16 to 30) and then T1[i][j].
localparam IDLE  = 2'd0;
localparam LOAD  = 2'd1;
localparam CROSS = 2'd2;
localparam MATCH = 2'd3;

reg  [1:0] phase;
reg  [4:0] code;           // i
reg  [4:0] other;          // j
reg  [4:0] tap;            // t
reg  [4:0] symbol;         // n
reg  [8:0] response;       // next response read
reg  [8:0] next_response;  // taps of code i + 1
reg  [8:0] chip;           // next chip read
reg  [8:0] row_base;       // base(i), base(i + 1) once the symbols start
reg  [8:0] row_place;      // base(i) + j
reg  [8:0] column_place;   // base(j) + i
reg  [8:0] symbol_place;   // n K + i

reg        pending0;
reg        pending1;

wire [8:0] code_count = {4'd0, codes};
wire [8:0] code_wide = {4'd0, code};
wire [8:0] other_wide = {4'd0, other};

wire       write_gram = pending0 | pending1;
wire       matching = phase == MATCH;
wire       read_gram = (phase == LOAD || phase == CROSS) && !write_gram;
wire       reading = read_gram || matching;
wire       last_symbol = symbol == 5'd21;
wire       last_code = code + 5'd1 == codes;
wire       last_other = other + 5'd1 == code;
wire       symbol_end = tap == 5'd30 || last_symbol && tap == 5'd15;
wire       pass_end = matching ? symbol_end : tap == 5'd30;

always @(posedge clk) begin
    if (start) begin
        phase <= LOAD;
        code <= 5'd0;
        tap <= 5'd0;
        response <= 9'd0;
        row_base <= 9'd0;
        row_place <= 9'd0;
    end else if (reading) begin
        tap <= tap + 5'd1;
        response <= response + 9'd1;
        chip <= chip + 9'd1;
        if (pass_end) begin
            tap <= 5'd0;
            case (phase)
                LOAD: begin
                    next_response <= response + 9'd1;
                    if (code == 5'd0) begin
                        phase <= MATCH;
                        symbol <= 5'd0;
                        chip <= 9'd0;
                        symbol_place <= code_wide;
                        row_base <= row_base + code_count + code_wide + 9'd1;
                    end else begin
                        phase <= CROSS;
                        other <= 5'd0;
                        response <= 9'd0;
                        row_place <= row_base;
                        column_place <= code_wide;
                    end
                end
                CROSS: begin
                    if (last_other) begin
                        phase <= MATCH;
                        symbol <= 5'd0;
                        chip <= 9'd0;
                        symbol_place <= code_wide;
                        row_base <= row_base + code_count + code_wide + 9'd1;
                    end else begin
                        other <= other + 5'd1;
                        row_place <= row_place + 9'd1;
                        column_place <= column_place + code_count + other_wide + 9'd1;
                    end
                end
                default: begin
                    if (!last_symbol) begin
                        symbol <= symbol + 5'd1;
                        chip <= chip - 9'd14;
                        symbol_place <= symbol_place + code_count;
                    end else if (last_code) begin
                        phase <= IDLE;
                    end else begin
                        phase <= LOAD;
                        code <= code + 5'd1;
                        response <= next_response;
                        row_place <= row_base + code_wide + 9'd1;
                    end
                end
            endcase
        end
    end
    if (reset_control) begin
        phase <= IDLE;
    end
end

// TERM FLAGS
// The flags of a read travel with it to the sum stage. A lane adds every
// term, even one of no use (lane 1 on taps 0 to 15 of a load pass and tap
// 15 of a cross pass). This is safe because a result is taken in the cycle
// after its last term and the next first term restarts the sum.
localparam VALID   = 0;
localparam MATCHED = 1;
localparam LOADING = 2;
localparam LOW     = 3;
localparam FIRST0  = 4;
localparam LAST0   = 5;
localparam FIRST1  = 6;
localparam LAST1   = 7;
localparam FINAL   = 8;

wire       loading = phase == LOAD;
wire       low = !tap[4];
wire [8:0] flags;

assign flags[VALID] = reading;
assign flags[MATCHED] = matching;
assign flags[LOADING] = loading;
assign flags[LOW] = low;
assign flags[FIRST0] = tap == 5'd0;
assign flags[LAST0] = pass_end;
assign flags[FIRST1] = tap == 5'd0 && !loading || tap == 5'd16 && !matching;
assign flags[LAST1] = pass_end || tap == 5'd14 && phase == CROSS;
assign flags[FINAL] = matching && last_symbol && last_code;

reg  [8:0] stage0;         // read request
reg  [8:0] stage1;
reg  [8:0] stage2;         // read data
reg  [8:0] stage3;         // registered read data, operand select
reg  [8:0] stage4;         // selected operands
reg  [8:0] stage5;         // pre-adders
reg  [8:0] stage6;         // part products
reg  [8:0] stage7;         // terms by weight
reg  [8:0] stage8;         // terms
reg  [8:0] stage9;         // lower sums
reg  [8:0] stage10;        // results

always @(posedge clk) begin
    if (reset_stage) begin
        stage0 <= 9'd0;
        stage1 <= 9'd0;
        stage2 <= 9'd0;
        stage3 <= 9'd0;
        stage4 <= 9'd0;
        stage5 <= 9'd0;
        stage6 <= 9'd0;
        stage7 <= 9'd0;
        stage8 <= 9'd0;
        stage9 <= 9'd0;
        stage10 <= 9'd0;
    end else begin
        stage0 <= reading ? flags : 9'd0;
        stage1 <= stage0;
        stage2 <= stage1;
        stage3 <= stage2;
        stage4 <= stage3;
        stage5 <= stage4;
        stage6 <= stage5;
        stage7 <= stage6;
        stage8 <= stage7;
        stage9 <= stage8;
        stage10 <= stage9;
    end
end

// READ REQUESTS
// Pending Gram writes take the port ahead of response reads.
wire        write1 = pending1;
wire        write0 = pending0 && !pending1;
wire        read_field = matching;
reg         read_pair;      // copy of pair, stable through a run
reg  [31:0] result0;
reg  [31:0] result1;
reg  [8:0]  result0_place;
reg  [8:0]  result1_place;

always @(posedge clk) begin
    read_pair <= pair;
end

always @(posedge clk) begin
    gram_men <= write_gram || read_gram;
    gram_wen <= write_gram;
    if (write1)
        gram_addr <= result1_place;
    else if (write0)
        gram_addr <= result0_place;
    else if (read_gram)
        gram_addr <= response;
    else
        gram_addr <= 9'd0;
    if (write1)
        gram_wdata <= {result1, 32'd0};
    else if (write0)
        gram_wdata <= {result0, 32'd0};
    else
        gram_wdata <= 64'd0;
    gram_wmask <= write_gram ? 64'hFFFFFFFF_00000000 : 64'd0;
    chip0_men <= read_field && !read_pair;
    chip1_men <= read_field && !read_pair;
    chip2_men <= read_field && read_pair;
    chip3_men <= read_field && read_pair;
    chip0_addr <= read_field && !read_pair ? chip : 9'd0;
    chip1_addr <= read_field && !read_pair ? chip : 9'd0;
    chip2_addr <= read_field && read_pair ? chip : 9'd0;
    chip3_addr <= read_field && read_pair ? chip : 9'd0;
end

// READ DATA
// Read data is registered once more, so that the pair select and the
// operand select do not share a cycle with the lane pre-adders.
reg  [29:0] stream;
reg  [23:0] field1;
reg  [23:0] field2;

always @(posedge clk) begin
    stream <= {gram_rdata[30:16], gram_rdata[14:0]};
    field1 <= read_pair ? chip2_rdata[23:0] : chip0_rdata[23:0];
    field2 <= read_pair ? chip3_rdata[23:0] : chip1_rdata[23:0];
end

// TAP CACHE
// Entry k of the cache holds tap (k + t) mod 31 of b_i while tap t of the
// stream is in the operand stage. It rotates once for every term, so a full
// pass leaves it where it started. Symbol 21 leaves it turned by 16, which
// does not matter because the next load pass refills it.
reg  [929:0] cache;

wire [29:0] head = cache[29:0];
wire [29:0] entry15 = cache[479:450];
wire [29:0] entry16 = cache[509:480];

always @(posedge clk) begin
    if (stage3[VALID])
        cache <= {stage3[LOADING] ? stream : head, cache[929:30]};
end

// OPERANDS
// Chips enter at 8 times their value, so both sums round at bit 14.
wire [29:0] chip1_scaled = {field1[23:12], 3'd0, field1[11:0], 3'd0};
wire [29:0] chip2_scaled = {field2[23:12], 3'd0, field2[11:0], 3'd0};

// The selected operands are registered, with a copy of the select flags
// for each lane, so that the select's fanout and the lanes' pre-adders
// do not share a cycle.
(* keep *) reg [2:0] select0;    // MATCHED, LOADING, LOW for lane 0
(* keep *) reg [2:0] select1;    // the same for lane 1

always @(posedge clk) begin
    select0 <= {stage2[MATCHED], stage2[LOADING], stage2[LOW]};
    select1 <= {stage2[MATCHED], stage2[LOADING], stage2[LOW]};
end

reg  [29:0] lane0_a;
reg  [29:0] lane0_b;
reg  [29:0] lane1_a;
reg  [29:0] lane1_b;

always @(posedge clk) begin
    lane0_a <= select0[1] ? stream : head;
    lane0_b <= select0[2] ? chip1_scaled : stream;
    lane1_a <= select1[2] ? head : select1[0] ? stream : entry15;
    lane1_b <= select1[2] ? chip2_scaled : select1[0] ? entry16 : stream;
end

// LANES
wire [31:0] lane0_result;
wire [31:0] lane1_result;

jd_corr_mac u_lane0 (
    .clk    (clk),
    .a_re   (lane0_a[29:15]),
    .a_im   (lane0_a[14:0]),
    .b_re   (lane0_b[29:15]),
    .b_im   (lane0_b[14:0]),
    .enable (stage4[VALID]),
    .first  (stage4[FIRST0]),
    .result (lane0_result)
);

jd_corr_mac u_lane1 (
    .clk    (clk),
    .a_re   (lane1_a[29:15]),
    .a_im   (lane1_a[14:0]),
    .b_re   (lane1_b[29:15]),
    .b_im   (lane1_b[14:0]),
    .enable (stage4[VALID]),
    .first  (stage4[FIRST1]),
    .result (lane1_result)
);

// RESULT PLACES
// A sum takes its place a cycle after its first term is added, when the
// previous result has been taken. The read side is then at most nine
// reads further on, always within the same pass, since the shortest pass
// (symbol 21) has 16 reads.
reg  [8:0] lane0_place;
reg  [8:0] lane1_place;

always @(posedge clk) begin
    if (stage9[VALID] && stage9[FIRST0])
        lane0_place <= stage9[MATCHED] ? symbol_place : row_place + code_count;
    if (stage9[VALID] && stage9[FIRST1])
        lane1_place <= stage9[LOW] ? column_place : row_place;
end

// GRAM RESULTS
wire gram0 = stage10[VALID] && stage10[LAST0] && !stage10[MATCHED];
wire gram1 = stage10[VALID] && stage10[LAST1] && !stage10[MATCHED];

always @(posedge clk) begin
    if (gram0) begin
        result0 <= lane0_result;
        result0_place <= lane0_place;
    end
    if (gram1) begin
        result1 <= lane1_result;
        result1_place <= lane1_place;
    end
end

always @(posedge clk) begin
    if (reset_control) begin
        pending0 <= 1'b0;
        pending1 <= 1'b0;
    end else begin
        pending0 <= gram0 || pending0 && !write0;
        pending1 <= gram1 || pending1 && !write1;
    end
end

// MATCHED-FILTER RESULTS
wire symbol_write = stage10[VALID] && stage10[LAST0] && stage10[MATCHED];
reg  final_write;

always @(posedge clk) begin
    sym_men <= symbol_write;
    sym_wen <= symbol_write;
    sym_addr <= symbol_write ? lane0_place : 9'd0;
    sym_wdata <= symbol_write ? {lane1_result, lane0_result} : 64'd0;
    sym_wmask <= symbol_write ? {64{1'b1}} : 64'd0;
    if (reset_control) begin
        final_write <= 1'b0;
        done <= 1'b0;
    end else begin
        final_write <= symbol_write && stage10[FINAL];
        done <= final_write;
    end
end

endmodule
