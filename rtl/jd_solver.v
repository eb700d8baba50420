// Block Cholesky factorization, convergence check and forward and backward substitution of one slot.
module jd_solver #(
    parameter LANES = 3
) (
    input  wire        clk,
    input  wire        ungated_clk,
    input  wire        unit_enable,  // enable of the gate that gives clk
    input  wire        reset,
    input  wire        scan_en,
    input  wire        start,
    input  wire [4:0]  codes,
    input  wire [15:0] threshold,
    input  wire [2:0]  row_limit,
    output reg         fact_done,
    output reg         done,
    output reg  [2:0]  frozen_row,
    output reg         pivot,
    output reg         gram_men,
    output reg  [8:0]  gram_addr,
    input  wire [63:0] gram_rdata,
    output reg         fact0_men,
    output reg         fact0_wen,
    output reg  [8:0]  fact0_addr,
    output reg  [63:0] fact0_wdata,
    output reg  [63:0] fact0_wmask,
    input  wire [63:0] fact0_rdata,
    output reg         fact1_men,
    output reg         fact1_wen,
    output reg  [8:0]  fact1_addr,
    output reg  [63:0] fact1_wdata,
    output reg  [63:0] fact1_wmask,
    input  wire [63:0] fact1_rdata,
    output reg         sym_men,
    output reg         sym_wen,
    output reg  [8:0]  sym_addr,
    output reg  [63:0] sym_wdata,
    output reg  [63:0] sym_wmask,
    input  wire [63:0] sym_rdata
);

    // TIMING
    // A group decided in cycle D reads in D + 1, forms operands in D + 3,
    // multiplies in D + 4 and D + 5 and accumulates in D + 6. Its entry is
    // written to the register file at the end of D + 11 + COMBINE, so the
    // group that needs it is decided LOOP cycles later.
    // A row starts ROW_GAP cycles after the diagonal before it, so its first
    // scale finds the new inverse in the file and misses the diagonal's own.
    // The term on the previous row's solution is decided FORWARD_GAP cycles
    // after that row's last term, two cycles before the solution is registered.
    localparam COMBINE = (LANES > 3) ? 2 : 1;
    localparam [5:0] LANE_STEP = LANES;
    localparam [10:0] LANE_SPAN = LANES - 1;
    localparam [1:0] LANE_LAST = LANES - 1;
    localparam LOOP = 9 + COMBINE;
    localparam ROW_GAP = 7;
    localparam DRAIN = 17 + COMBINE;
    localparam FORWARD_GAP = 9;
    localparam SETTLE = 5;

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] ENTRY = 4'd1;
    localparam [3:0] GROUP = 4'd2;
    localparam [3:0] DRAIN_WAIT = 4'd3;
    localparam [3:0] COMPARE = 4'd4;
    localparam [3:0] COMPARE_WAIT = 4'd5;
    localparam [3:0] FINISH = 4'd6;
    localparam [3:0] PASS = 4'd7;
    localparam [3:0] PREPARE = 4'd8;
    localparam [3:0] ROW = 4'd9;
    localparam [3:0] PASS_END = 4'd10;
    localparam [3:0] PASS_WAIT = 4'd11;
    localparam [3:0] PASS_LOAD = 4'd12;
    localparam [3:0] PREPARE_WAIT = 4'd13;

    localparam [1:0] SOURCE_ZERO = 2'd0;
    localparam [1:0] SOURCE_MEMORY = 2'd1;
    localparam [1:0] SOURCE_FORWARD = 2'd2;

    localparam [10:0] BLOCK_PLACES = 11'd408;
    localparam [10:0] INVERSE_PLACE = 11'd392;

    // LOCAL RESET
    // The unit's reset is registered again here in two copies, one for the
    // sequencer and one for the pipelines. Memory requests take no reset and
    // fall idle with the control flops. Every duplicated flop in the unit is
    // marked keep, because synthesis would otherwise merge it back into the
    // flop it copies. Both copies run on the ungated clock, so they follow
    // the reset whether or not the gate is open.
    reg reset_control;
    reg reset_pipe;

    (* keep *)
    always @(posedge ungated_clk) begin
        reset_control <= reset;
    end

    (* keep *)
    always @(posedge ungated_clk) begin
        reset_pipe <= reset;
    end

    reg [3:0] state;
    reg       substituting;
    reg       backward;
    reg [4:0] since_last;

    // SLOT PARAMETERS
    reg [4:0]  slot_codes;        // codes, taken at start
    reg [3:0]  codes_group;       // codes / LANES
    reg [1:0]  codes_lane;        // codes % LANES
    reg [5:0]  codes_first;       // LANES * codes_group
    // 22 codes - 1 is odd, so only its upper bits are stored (11 codes - 1);
    // a stored bit 0 would be a register that synthesis removes as constant.
    reg [8:1]  symbol_end_high;
    wire [8:0] symbol_end = {symbol_end_high, 1'b1};
    reg [8:0]  places_total;      // base(codes)
    reg [8:0]  base_last;         // base(codes - 1)
    reg [10:0] frozen_place;      // 408 F

    // FACTORIZATION STATE
    reg [2:0]  block;
    reg [3:0]  row;
    reg [4:0]  entry;
    reg [4:0]  start_entry;
    reg [8:0]  row_base;
    reg [10:0] block_place;
    reg [10:0] lower_base;        // 408 (n - 1) + codes
    reg [3:0]  column;
    reg [8:0]  column_base;
    reg [10:0] entry_place;
    reg [8:0]  gram_place;
    reg [1:0]  entry_lane;
    reg [3:0]  entry_group;
    reg        entry_diagonal;
    reg        entry_terms;
    reg        prime_pending;
    reg        first_pending;
    reg [5:0]  group_first;
    reg [3:0]  group;
    reg [10:0] group_place;
    reg        pivot_flag;
    reg [7:0]  compare_word;
    reg        compare_exceed;

    // SUBSTITUTION STATE
    reg [8:0]  row_address;
    reg [8:0]  row_next_address;
    reg        row_final;
    reg        special_pending;
    reg        special_zero;
    reg [10:0] forward_place;
    reg [10:0] walk_place;
    reg [8:0]  walk_address;
    reg [4:0]  walk_count;
    reg        walk_empty;        // walk_count == 0
    reg        walk_one;          // walk_count == 1
    reg        gap_done;          // since_last >= FORWARD_GAP in ROW
    reg [5:0]  walk_step;
    reg        second_pending;
    reg [10:0] second_place;
    reg [8:0]  second_address;
    reg [4:0]  second_count;
    reg        second_empty;
    reg        second_one;
    reg [1:0]  outstanding;

    reg [4:0]  next_block;
    reg [3:0]  next_row;
    reg [8:0]  next_address;
    reg [8:0]  next_row_base;
    reg [10:0] next_block_place;
    reg [10:0] next_after_place;  // 408 min(n + 1, F), backward
    reg [8:0]  next_block_address;

    reg [10:0] prepared_walk_place;
    reg [8:0]  prepared_walk_address;
    reg [4:0]  prepared_walk_count;
    reg        prepared_second_pending;
    reg [10:0] prepared_second_place;
    reg [8:0]  prepared_second_address;
    reg [4:0]  prepared_second_count;
    reg        prepared_walk_empty;
    reg        prepared_walk_one;
    reg        prepared_second_empty;
    reg        prepared_second_one;
    reg [10:0] prepared_forward_place;
    reg [10:0] prepared_inverse_place;
    reg [8:0]  prepared_next_address;
    reg        prepared_final;

    // ENTRY AND ROW RECORDS
    // A record is taken when the last operation of an entry or row is decided
    // and moves on when that operation accumulates, so two records cover the
    // post-processing overlap.
    reg [10:0] record_place;
    reg [10:0] record_inverse_place;
    reg        record_inverse_read;
    reg [1:0]  record_lane;
    reg [3:0]  record_group;
    reg        record_bank;
    reg [3:0]  record_column;

    reg [10:0] entry_record_place;
    reg [10:0] entry_record_inverse_place;
    reg        entry_record_inverse_read;
    reg [1:0]  entry_record_lane;
    reg [3:0]  entry_record_group;
    reg        entry_record_bank;
    reg [3:0]  entry_record_column;

    reg [10:0] diagonal_record_place;
    reg [10:0] diagonal_record_inverse_place;
    reg        diagonal_record_bank;
    reg [3:0]  diagonal_record_column;

    // SLOT PIPELINE
    reg             slot_op_0;
    reg             slot_op_1;
    reg             slot_op_2;
    reg             slot_op_3;
    reg             slot_op_4;
    reg             slot_op_5;
    reg             slot_first_0;
    reg             slot_first_1;
    reg             slot_first_2;
    reg             slot_last_0;
    reg             slot_last_1;
    reg             slot_last_2;
    reg             slot_last_3;
    reg             slot_last_4;
    reg             slot_last_5;
    reg             slot_diagonal_0;
    reg             slot_diagonal_1;
    reg             slot_diagonal_2;
    reg             slot_diagonal_3;
    reg             slot_diagonal_4;
    reg             slot_diagonal_5;
    reg [LANES-1:0] slot_lanes_0;
    reg [LANES-1:0] slot_lanes_1;
    reg [LANES-1:0] slot_lanes_2;
    reg [LANES-1:0] slot_lanes_3;
    reg [LANES-1:0] slot_lanes_4;
    reg [LANES-1:0] slot_lanes_5;
    reg [LANES-1:0] slot_terms_0;
    reg [LANES-1:0] slot_terms_1;
    reg [LANES-1:0] slot_terms_2;
    reg [3:0]       slot_group_0;
    reg             slot_solve_0;
    reg             slot_solve_1;
    reg             slot_solve_2;
    reg             solve_late;
    reg [1:0]       slot_source_0;
    reg [1:0]       slot_source_1;
    reg [1:0]       slot_source_2;
    reg             slot_forward_3;
    reg             slot_fetch_0;
    reg             slot_fetch_1;
    reg             slot_fetch_2;
    reg             slot_shape_0;
    reg             slot_shape_1;
    reg             slot_shape_2;
    reg             slot_bank_0;
    reg             slot_bank_1;
    reg             slot_bank_2;
    reg             slot_symbol_load_0;
    reg             slot_symbol_load_1;
    reg             slot_symbol_load_2;
    reg             slot_inverse_load_0;
    reg             slot_inverse_load_1;
    reg             slot_inverse_load_2;
    reg             slot_compare_new_0;
    reg             slot_compare_new_1;
    reg             slot_compare_new_2;
    reg             slot_compare_old_0;
    reg             slot_compare_old_1;
    reg             slot_compare_old_2;

    // POST-PROCESSING PIPELINE
    reg [COMBINE:0] post_last;
    reg [COMBINE:0] post_diagonal;
    reg [5:0]       inverse_pipe;
    reg             scale_valid;
    reg             scale_symbol;
    reg             merge_valid;      // scale product halves added
    reg             merge_symbol;
    reg             merge_diagonal;
    reg             round_factor;
    reg             round_symbol;
    reg             round_diagonal;
    reg             write_factor;     // result registered
    reg             write_symbol;
    reg             write_diagonal;
    reg             row_free;         // !write_symbol while substituting

    // Copy of substituting for the saturate stage
    reg saturate_solve;

    (* keep *)
    always @(posedge clk) begin
        if (reset_control | ((state == IDLE) & start)) begin
            saturate_solve <= 1'b0;
        end else if (state == FINISH) begin
            saturate_solve <= 1'b1;
        end else if ((state == PASS_END) & (outstanding == 2'd0) & backward) begin
            saturate_solve <= 1'b0;
        end
    end

    wire sub_saturate = saturate_solve & post_last[0];
    wire fact_saturate = !saturate_solve & post_last[COMBINE] & !post_diagonal[COMBINE];
    wire diagonal_saturate = !saturate_solve & post_last[COMBINE] & post_diagonal[COMBINE];
    wire inverse_ready = inverse_pipe[5];
    wire fact_round = write_factor;
    wire symbol_write = write_symbol;
    wire fact_write = fact_round | inverse_ready;

    // FACTORIZATION DECISIONS
    wire [5:0] group_end = group_first + LANE_STEP;
    wire       group_last = !entry_terms | (group_end >= {1'b0, entry});
    wire       group_fetch = entry_terms & !entry_diagonal;
    wire       group_wait = entry_terms ? (since_last < LOOP) : (since_last < ROW_GAP);
    wire       group_ready = !group_last | !group_wait;
    wire       issue_prime = (state == GROUP) & prime_pending & !fact_write;
    wire       issue_group = (state == GROUP) & !prime_pending & group_ready & !(group_fetch & fact_write);
    wire       issue_compare = (state == COMPARE);
    wire       row_is_last = ({1'b0, row} == slot_codes - 5'd1);
    wire       block_is_last = (block == row_limit - 3'd1);
    wire [7:0] compare_words = places_total[8:1] + {7'd0, places_total[0]};

    reg [LANES-1:0] group_terms;
    reg [5:0]       term;
    integer         term_lane;

    always @(*) begin
        term = group_first;
        for (term_lane = 0; term_lane < LANES; term_lane = term_lane + 1) begin
            group_terms[term_lane] = (term >= {1'b0, start_entry}) & (term < {1'b0, entry});
            term = term + 6'd1;
        end
    end

    wire [5:0] codes_wide = {1'b0, codes};
    wire [5:0] codes_quotient = codes_wide / LANE_STEP;
    wire [5:0] codes_remainder = codes_wide % LANE_STEP;

    // Fetch the two words ending with the word of the group's last place.
    wire [10:0] fetch_last_place = issue_prime ? group_place - 11'd1 : group_place + LANE_SPAN;
    wire [9:0]  fetch_high_word = fetch_last_place[10:1];
    wire [8:0]  fetch_even_address = fetch_high_word[9:1];
    wire [8:0]  fetch_odd_address = fetch_high_word[0] ? fetch_high_word[9:1] : fetch_high_word[9:1] - 9'd1;

    wire [10:0] group_place_next = ((block == 3'd0) ? {5'd0, codes_first} : ((entry < slot_codes) ? lower_base : block_place)) + {2'd0, column_base};

    // SUBSTITUTION DECISIONS
    // Flags of the pass and row states, registered beside the state so the
    // row issue and the next row registers need no state decode.
    reg in_pass;                  // state == PASS
    reg in_pass_load;             // state == PASS_LOAD
    reg in_row;                   // state == ROW

    wire special_due = special_pending & (special_zero | gap_done);
    // The last walked term reads the solution of the row two back, which may
    // not be written yet, so it waits while two rows are still outstanding.
    wire walk_final = walk_one & !second_pending;
    wire issue_special = in_row & special_due & row_free;
    wire issue_walk = in_row & !special_due & !walk_empty & row_free & (!walk_final | !outstanding[1]);
    wire row_complete = (issue_special & walk_empty) | (issue_walk & walk_final & !special_pending);
    wire issue_sub = issue_special | issue_walk;
    wire [10:0] next_inverse_first = backward ? inverse_first_back : INVERSE_PLACE;

    // Row after the next one, registered from the next row. Rows are at
    // least FORWARD_GAP cycles apart, so it is settled before it is taken.
    reg [4:0]  after_block;
    reg [3:0]  after_row;
    reg [8:0]  after_address;
    reg [8:0]  after_row_base;
    reg [10:0] after_block_place;
    reg [10:0] after_after_place;
    reg [8:0]  after_block_address;
    reg [10:0] inverse_first_back;
    reg [8:0]  block_end_address;

    always @(posedge clk) begin
        after_block <= next_block;
        after_row <= next_row;
        after_row_base <= next_row_base;
        after_block_place <= next_block_place;
        after_after_place <= next_after_place;
        after_block_address <= next_block_address;
        if (!backward) begin
            after_address <= next_address + 9'd1;
            if ({1'b0, next_row} + 5'd1 < slot_codes) begin
                after_row <= next_row + 4'd1;
                after_row_base <= next_row_base + {4'd0, slot_codes} + {5'd0, next_row} + 9'd1;
            end else begin
                after_row <= 4'd0;
                after_row_base <= 9'd0;
                after_block <= next_block + 5'd1;
                after_block_address <= next_block_address + {4'd0, slot_codes};
                if (next_block < {2'd0, frozen_row}) begin
                    after_block_place <= next_block_place + BLOCK_PLACES;
                end
            end
        end else begin
            after_address <= next_address - 9'd1;
            if (next_row != 4'd0) begin
                after_row <= next_row - 4'd1;
                after_row_base <= next_row_base - {4'd0, slot_codes} - {5'd0, next_row};
            end else begin
                after_row <= slot_codes[3:0] - 4'd1;
                after_row_base <= base_last;
                after_block <= next_block - 5'd1;
                after_block_address <= next_block_address - {4'd0, slot_codes};
                after_after_place <= next_block_place;
                if (next_block <= {2'd0, frozen_row}) begin
                    after_block_place <= next_block_place - BLOCK_PLACES;
                end
            end
        end
        inverse_first_back <= frozen_place + INVERSE_PLACE + {6'd0, slot_codes} - 11'd1;
        block_end_address <= symbol_end - {4'd0, slot_codes} + 9'd1;
    end

    // Row set-up of the next row, registered ahead of its use.
    wire        next_has_below = (next_block != 5'd21);
    wire [4:0]  next_count_below = (next_row == slot_codes[3:0] - 4'd1) ? slot_codes - 5'd1 : slot_codes;
    wire [4:0]  next_count_level = ({1'b0, next_row} + 5'd2 <= slot_codes - 5'd1) ? slot_codes - 5'd2 - {1'b0, next_row} : 5'd0;
    wire        next_below_first = next_has_below & (next_count_below != 5'd0);
    wire [10:0] next_below_place = next_after_place + {2'd0, base_last} + {7'd0, next_row};
    wire [8:0]  next_below_address = next_block_address + {4'd0, slot_codes} + {4'd0, slot_codes} - 9'd1;
    wire [10:0] next_level_place = next_block_place + {2'd0, base_last} + {6'd0, slot_codes} + {7'd0, next_row};
    wire [8:0]  next_level_address = next_block_address + {4'd0, slot_codes} - 9'd1;
    wire [5:0]  next_twice = {slot_codes + {1'b0, next_row}, 1'b1};

    always @(posedge clk) begin
        if (!backward) begin
            prepared_walk_place <= next_block_place + {2'd0, next_row_base} + ((next_block == 5'd0) ? {6'd0, slot_codes} : 11'd0);
            prepared_walk_address <= (next_block == 5'd0) ? 9'd0 : next_block_address - {4'd0, slot_codes};
            prepared_walk_count <= ((next_block == 5'd0) ? 5'd0 : slot_codes) + {1'b0, next_row} - 5'd1;
            prepared_second_pending <= 1'b0;
            prepared_forward_place <= next_block_place + {2'd0, next_row_base} + {6'd0, slot_codes} + {7'd0, next_row} - 11'd1;
            prepared_next_address <= next_address + 9'd1;
            prepared_final <= (next_address == symbol_end);
        end else begin
            prepared_walk_place <= next_below_first ? next_below_place : next_level_place;
            prepared_walk_address <= next_below_first ? next_below_address : next_level_address;
            prepared_walk_count <= next_below_first ? next_count_below : next_count_level;
            prepared_second_pending <= next_below_first & (next_count_level != 5'd0);
            if (next_row != slot_codes[3:0] - 4'd1) begin
                prepared_forward_place <= next_block_place + {2'd0, next_row_base} + {5'd0, next_twice};
            end else begin
                prepared_forward_place <= next_after_place + {6'd0, slot_codes} - 11'd1;
            end
            prepared_next_address <= next_address - 9'd1;
            prepared_final <= (next_address == 9'd0);
        end
        prepared_second_place <= next_level_place;
        prepared_second_address <= next_level_address;
        prepared_second_count <= next_count_level;
        prepared_inverse_place <= next_block_place + INVERSE_PLACE + {7'd0, next_row};
        prepared_walk_empty <= (prepared_walk_count == 5'd0);
        prepared_walk_one <= (prepared_walk_count == 5'd1);
        prepared_second_empty <= (prepared_second_count == 5'd0);
        prepared_second_one <= (prepared_second_count == 5'd1);
    end

    // SEQUENCER
    always @(posedge clk) begin
        fact_done <= 1'b0;
        done <= 1'b0;
        if (since_last != 5'd31) begin
            since_last <= since_last + 5'd1;
        end
        gap_done <= !row_complete & (since_last >= FORWARD_GAP - 1);
        case (state)
            IDLE: begin
                if (start) begin
                    state <= ENTRY;
                    substituting <= 1'b0;
                    slot_codes <= codes;
                    backward <= 1'b0;
                    since_last <= 5'd31;
                    codes_group <= codes_quotient[3:0];
                    codes_lane <= codes_remainder[1:0];
                    codes_first <= codes_wide - codes_remainder;
                    symbol_end_high <= {codes, 3'd0} + {2'd0, codes, 1'b0} + {3'd0, codes} - 8'd1;
                    block <= 3'd0;
                    row <= 4'd0;
                    entry <= codes;
                    start_entry <= codes;
                    row_base <= 9'd0;
                    block_place <= 11'd0;
                    column <= 4'd0;
                    column_base <= 9'd0;
                    entry_place <= {6'd0, codes};
                    gram_place <= {4'd0, codes};
                    entry_lane <= codes_remainder[1:0];
                    entry_group <= codes_quotient[3:0];
                end
            end

            ENTRY: begin
                state <= GROUP;
                entry_diagonal <= (entry == slot_codes + {1'b0, row});
                entry_terms <= (entry != start_entry);
                first_pending <= 1'b1;
                group_first <= (block == 3'd0) ? codes_first : 6'd0;
                group <= (block == 3'd0) ? codes_group : 4'd0;
                group_place <= group_place_next;
                prime_pending <= (LANES == 4) & (entry != start_entry) & (entry != slot_codes + {1'b0, row}) & group_place_next[0];
            end

            GROUP: begin
                if (issue_prime) begin
                    prime_pending <= 1'b0;
                end
                if (issue_group) begin
                    first_pending <= 1'b0;
                    group_first <= group_end;
                    group <= group + 4'd1;
                    group_place <= group_place + LANE_SPAN + 11'd1;
                end
                if (issue_group & group_last) begin
                    since_last <= 5'd1;
                    if (!entry_diagonal) begin
                        state <= ENTRY;
                        entry <= entry + 5'd1;
                        entry_place <= entry_place + 11'd1;
                        gram_place <= gram_place + 9'd1;
                        if (entry_lane == LANE_LAST) begin
                            entry_lane <= 2'd0;
                            entry_group <= entry_group + 4'd1;
                        end else begin
                            entry_lane <= entry_lane + 2'd1;
                        end
                        if (entry + 5'd1 == slot_codes) begin
                            column <= 4'd0;
                            column_base <= 9'd0;
                        end else begin
                            column <= column + 4'd1;
                            column_base <= column_base + {4'd0, slot_codes} + {5'd0, column} + 9'd1;
                        end
                    end else if (!row_is_last) begin
                        state <= ENTRY;
                        row <= row + 4'd1;
                        row_base <= row_base + {4'd0, slot_codes} + {5'd0, row} + 9'd1;
                        entry <= start_entry;
                        entry_place <= entry_place + 11'd1 + {6'd0, start_entry};
                        gram_place <= gram_place + 9'd1 + {4'd0, start_entry};
                        column <= 4'd0;
                        column_base <= 9'd0;
                        entry_lane <= (block == 3'd0) ? codes_lane : 2'd0;
                        entry_group <= (block == 3'd0) ? codes_group : 4'd0;
                    end else begin
                        if (block == 3'd0) begin
                            places_total <= row_base + {4'd0, slot_codes} + {5'd0, row} + 9'd1;
                            base_last <= row_base;
                        end
                        if ((block >= 3'd2) | block_is_last) begin
                            state <= DRAIN_WAIT;
                        end else begin
                            state <= ENTRY;
                            block <= block + 3'd1;
                            block_place <= block_place + BLOCK_PLACES;
                            lower_base <= block_place + {6'd0, slot_codes};
                            row <= 4'd0;
                            row_base <= 9'd0;
                            start_entry <= 5'd0;
                            entry <= 5'd0;
                            entry_place <= block_place + BLOCK_PLACES;
                            gram_place <= 9'd0;
                            column <= 4'd0;
                            column_base <= 9'd0;
                            entry_lane <= 2'd0;
                            entry_group <= 4'd0;
                        end
                    end
                end
            end

            DRAIN_WAIT: begin
                if (since_last >= DRAIN) begin
                    if (block_is_last) begin
                        state <= FINISH;
                    end else begin
                        state <= COMPARE;
                        compare_word <= 8'd0;
                    end
                end
            end

            COMPARE: begin
                compare_word <= compare_word + 8'd1;
                if (compare_word == compare_words) begin
                    state <= COMPARE_WAIT;
                    since_last <= 5'd1;
                end
            end

            COMPARE_WAIT: begin
                if (since_last >= SETTLE) begin
                    if (compare_exceed) begin
                        state <= ENTRY;
                        block <= block + 3'd1;
                        block_place <= block_place + BLOCK_PLACES;
                        lower_base <= block_place + {6'd0, slot_codes};
                        row <= 4'd0;
                        row_base <= 9'd0;
                        start_entry <= 5'd0;
                        entry <= 5'd0;
                        entry_place <= block_place + BLOCK_PLACES;
                        gram_place <= 9'd0;
                        column <= 4'd0;
                        column_base <= 9'd0;
                        entry_lane <= 2'd0;
                        entry_group <= 4'd0;
                    end else begin
                        state <= FINISH;
                    end
                end
            end

            FINISH: begin
                state <= PASS;
                fact_done <= 1'b1;
                frozen_row <= block;
                pivot <= pivot_flag;
                frozen_place <= block_place;
                substituting <= 1'b1;
                backward <= 1'b0;
            end

            PASS: begin
                state <= PASS_WAIT;
                since_last <= 5'd31;
                row_address <= backward ? symbol_end : 9'd0;
                row_next_address <= backward ? symbol_end - 9'd1 : 9'd1;
                row_final <= 1'b0;
                special_pending <= 1'b1;
                special_zero <= 1'b1;
                walk_count <= 5'd0;
                walk_empty <= 1'b1;
                walk_one <= 1'b0;
                second_pending <= 1'b0;
                first_pending <= 1'b1;
            end

            PASS_WAIT: begin
                state <= PASS_LOAD;
            end

            PASS_LOAD: begin
                state <= PREPARE;
            end

            PREPARE: begin
                state <= PREPARE_WAIT;
            end

            PREPARE_WAIT: begin
                state <= ROW;
            end

            ROW: begin
                if (issue_sub) begin
                    first_pending <= 1'b0;
                end
                if (issue_special) begin
                    special_pending <= 1'b0;
                end
                if (issue_walk) begin
                    walk_count <= walk_count - 5'd1;
                    walk_empty <= walk_one;
                    walk_one <= (walk_count == 5'd2);
                    if (backward) begin
                        walk_place <= walk_place - {5'd0, walk_step};
                        walk_step <= walk_step - 6'd1;
                        walk_address <= walk_address - 9'd1;
                    end else begin
                        walk_place <= walk_place + 11'd1;
                        walk_address <= walk_address + 9'd1;
                    end
                    if ((walk_count == 5'd1) & second_pending) begin
                        second_pending <= 1'b0;
                        walk_place <= second_place;
                        walk_address <= second_address;
                        walk_count <= second_count;
                        walk_empty <= second_empty;
                        walk_one <= second_one;
                        walk_step <= {slot_codes, 1'b0} - 6'd1;
                    end
                end
                if (row_complete) begin
                    since_last <= 5'd1;
                    if (row_final) begin
                        state <= PASS_END;
                    end else begin
                        row_address <= next_address;
                        row_next_address <= prepared_next_address;
                        row_final <= prepared_final;
                        special_pending <= 1'b1;
                        special_zero <= 1'b0;
                        first_pending <= 1'b1;
                        forward_place <= prepared_forward_place;
                        walk_place <= prepared_walk_place;
                        walk_address <= prepared_walk_address;
                        walk_count <= prepared_walk_count;
                        walk_empty <= prepared_walk_empty;
                        walk_one <= prepared_walk_one;
                        walk_step <= {slot_codes, 1'b0} - 6'd1;
                        second_pending <= prepared_second_pending;
                        second_place <= prepared_second_place;
                        second_address <= prepared_second_address;
                        second_count <= prepared_second_count;
                        second_empty <= prepared_second_empty;
                        second_one <= prepared_second_one;
                    end
                end
            end

            PASS_END: begin
                if (outstanding == 2'd0) begin
                    if (!backward) begin
                        state <= PASS;
                        backward <= 1'b1;
                    end else begin
                        state <= IDLE;
                        substituting <= 1'b0;
                        done <= 1'b1;
                    end
                end
            end

            default: begin
                state <= IDLE;
            end
        endcase

        if (row_complete & !symbol_write) begin
            outstanding <= outstanding + 2'd1;
        end else if (!row_complete & symbol_write) begin
            outstanding <= outstanding - 2'd1;
        end

        // Reset acts on the control flops only, so it stays out of the
        // enables of the index and place registers.
        if (reset_control) begin
            state <= IDLE;
            fact_done <= 1'b0;
            done <= 1'b0;
            frozen_row <= 3'd0;
            pivot <= 1'b0;
            substituting <= 1'b0;
            backward <= 1'b0;
            since_last <= 5'd31;
            outstanding <= 2'd0;
        end
    end

    // STATE FLAGS
    always @(posedge clk) begin
        if (reset_control) begin
            in_pass <= 1'b0;
            in_pass_load <= 1'b0;
            in_row <= 1'b0;
        end else begin
            in_pass <= (state == FINISH) | ((state == PASS_END) & (outstanding == 2'd0) & !backward);
            in_pass_load <= (state == PASS_WAIT);
            if (state == PREPARE_WAIT) begin
                in_row <= 1'b1;
            end else if (row_complete & row_final) begin
                in_row <= 1'b0;
            end
        end
    end

    // NEXT ROW
    always @(posedge clk) begin
        if (in_pass) begin
            next_block <= backward ? 5'd21 : 5'd0;
            next_row <= backward ? slot_codes[3:0] - 4'd1 : 4'd0;
            next_address <= backward ? symbol_end : 9'd0;
            next_row_base <= backward ? base_last : 9'd0;
            next_block_place <= backward ? frozen_place : 11'd0;
            next_after_place <= frozen_place;
            next_block_address <= backward ? block_end_address : 9'd0;
        end else if (in_pass_load | (row_complete & !row_final)) begin
            next_block <= after_block;
            next_row <= after_row;
            next_address <= after_address;
            next_row_base <= after_row_base;
            next_block_place <= after_block_place;
            next_after_place <= after_after_place;
            next_block_address <= after_block_address;
        end
    end

    // RECORDS
    always @(posedge clk) begin
        if (issue_group & group_last) begin
            record_place <= entry_place;
            record_inverse_place <= block_place + INVERSE_PLACE + {7'd0, row};
            record_inverse_read <= 1'b0;
            record_lane <= entry_lane;
            record_group <= entry_group;
            record_bank <= entry_diagonal ? block[0] : ((entry < slot_codes) ? !block[0] : block[0]);
            record_column <= entry_diagonal ? row : column;
        end
        if (row_complete) begin
            record_place <= {2'd0, row_address};
            record_inverse_place <= prepared_inverse_place;
            record_inverse_read <= !row_final;
        end
        if (slot_op_5 & slot_last_5 & !slot_diagonal_5) begin
            entry_record_place <= record_place;
            entry_record_inverse_place <= record_inverse_place;
            entry_record_inverse_read <= record_inverse_read;
            entry_record_lane <= record_lane;
            entry_record_group <= record_group;
            entry_record_bank <= record_bank;
            entry_record_column <= record_column;
        end
        if (slot_op_5 & slot_last_5 & slot_diagonal_5) begin
            diagonal_record_place <= record_place;
            diagonal_record_inverse_place <= record_inverse_place;
            diagonal_record_bank <= record_bank;
            diagonal_record_column <= record_column;
        end
    end

    // SLOT ISSUE
    wire slot_op = issue_group | issue_sub;

    always @(posedge clk) begin
        if (reset_pipe) begin
            slot_op_0 <= 1'b0;
            slot_op_1 <= 1'b0;
            slot_op_2 <= 1'b0;
            slot_op_3 <= 1'b0;
            slot_op_4 <= 1'b0;
            slot_op_5 <= 1'b0;
            slot_lanes_0 <= {LANES{1'b0}};
            slot_lanes_1 <= {LANES{1'b0}};
            slot_lanes_2 <= {LANES{1'b0}};
            slot_lanes_3 <= {LANES{1'b0}};
            slot_lanes_4 <= {LANES{1'b0}};
            slot_lanes_5 <= {LANES{1'b0}};
            slot_fetch_0 <= 1'b0;
            slot_fetch_1 <= 1'b0;
            slot_fetch_2 <= 1'b0;
            slot_symbol_load_0 <= 1'b0;
            slot_symbol_load_1 <= 1'b0;
            slot_symbol_load_2 <= 1'b0;
            slot_inverse_load_0 <= 1'b0;
            slot_inverse_load_1 <= 1'b0;
            slot_inverse_load_2 <= 1'b0;
            slot_compare_new_0 <= 1'b0;
            slot_compare_new_1 <= 1'b0;
            slot_compare_new_2 <= 1'b0;
            slot_compare_old_0 <= 1'b0;
            slot_compare_old_1 <= 1'b0;
            slot_compare_old_2 <= 1'b0;
        end else begin
            slot_op_0 <= slot_op;
            slot_op_1 <= slot_op_0;
            slot_op_2 <= slot_op_1;
            slot_op_3 <= slot_op_2;
            slot_op_4 <= slot_op_3;
            slot_op_5 <= slot_op_4;
            if (issue_group) begin
                slot_lanes_0 <= {LANES{1'b1}};
            end else if (issue_sub) begin
                slot_lanes_0 <= {{(LANES-2){1'b0}}, 2'b11};
            end else begin
                slot_lanes_0 <= {LANES{1'b0}};
            end
            slot_lanes_1 <= slot_lanes_0;
            slot_lanes_2 <= slot_lanes_1;
            slot_lanes_3 <= slot_lanes_2;
            slot_lanes_4 <= slot_lanes_3;
            slot_lanes_5 <= slot_lanes_4;
            slot_fetch_0 <= issue_prime | (issue_group & group_fetch);
            slot_fetch_1 <= slot_fetch_0;
            slot_fetch_2 <= slot_fetch_1;
            slot_symbol_load_0 <= (state == PASS) | (issue_special & !row_final);
            slot_symbol_load_1 <= slot_symbol_load_0;
            slot_symbol_load_2 <= slot_symbol_load_1;
            slot_inverse_load_0 <= (state == PASS) | (symbol_write & entry_record_inverse_read);
            slot_inverse_load_1 <= slot_inverse_load_0;
            slot_inverse_load_2 <= slot_inverse_load_1;
            slot_compare_new_0 <= issue_compare & (compare_word != compare_words);
            slot_compare_new_1 <= slot_compare_new_0;
            slot_compare_new_2 <= slot_compare_new_1;
            slot_compare_old_0 <= issue_compare & (compare_word != 8'd0);
            slot_compare_old_1 <= slot_compare_old_0;
            slot_compare_old_2 <= slot_compare_old_1;
        end
    end

    always @(posedge clk) begin
        slot_first_0 <= first_pending;
        slot_last_0 <= issue_group ? group_last : row_complete;
        slot_diagonal_0 <= issue_group & entry_diagonal;
        slot_terms_0 <= group_terms;
        slot_group_0 <= group;
        slot_solve_0 <= substituting;
        if (issue_special) begin
            slot_source_0 <= special_zero ? SOURCE_ZERO : SOURCE_FORWARD;
        end else begin
            slot_source_0 <= SOURCE_MEMORY;
        end
        if (issue_compare) begin
            slot_shape_0 <= (compare_word == 8'd0) | ({1'b0, compare_word, 1'b0} <= {1'b0, places_total});
            slot_bank_0 <= compare_word[0];
        end else if (substituting) begin
            if (symbol_write) begin
                slot_shape_0 <= entry_record_inverse_place[0];
                slot_bank_0 <= entry_record_inverse_place[1];
            end else if (state == PASS) begin
                slot_shape_0 <= next_inverse_first[0];
                slot_bank_0 <= next_inverse_first[1];
            end else if (issue_special) begin
                slot_shape_0 <= forward_place[0];
                slot_bank_0 <= forward_place[1];
            end else begin
                slot_shape_0 <= walk_place[0];
                slot_bank_0 <= walk_place[1];
            end
        end else begin
            slot_shape_0 <= group_place[0];
            slot_bank_0 <= fetch_high_word[0];
        end
        slot_first_1 <= slot_first_0;
        slot_first_2 <= slot_first_1;
        slot_last_1 <= slot_last_0;
        slot_last_2 <= slot_last_1;
        slot_last_3 <= slot_last_2;
        slot_last_4 <= slot_last_3;
        slot_last_5 <= slot_last_4;
        slot_diagonal_1 <= slot_diagonal_0;
        slot_diagonal_2 <= slot_diagonal_1;
        slot_diagonal_3 <= slot_diagonal_2;
        slot_diagonal_4 <= slot_diagonal_3;
        slot_diagonal_5 <= slot_diagonal_4;
        slot_terms_1 <= slot_terms_0;
        slot_terms_2 <= slot_terms_1;
        slot_solve_1 <= slot_solve_0;
        slot_solve_2 <= slot_solve_1;
        solve_late <= substituting;
        slot_source_1 <= slot_source_0;
        slot_source_2 <= slot_source_1;
        slot_forward_3 <= slot_op_2 & substituting & (slot_source_2 == SOURCE_FORWARD);
        slot_shape_1 <= slot_shape_0;
        slot_shape_2 <= slot_shape_1;
        slot_bank_1 <= slot_bank_0;
        slot_bank_2 <= slot_bank_1;
    end

    // MEMORY REQUESTS
    // Writes of the post-processing take the factor banks first, and the
    // sequencer holds any fetch in that cycle.
    wire [10:0] round_place = write_diagonal ? diagonal_record_place : entry_record_place;
    wire [10:0] write_place = fact_round ? round_place : diagonal_record_inverse_place;
    reg  [31:0] write_value;
    reg  [31:0] round_value_0;
    reg  [31:0] round_value_1;
    reg  [31:0] result_0;
    reg  [31:0] result_1;
    wire [14:0] inverse;

    always @(*) begin
        if (fact_round) begin
            write_value = result_0;
        end else begin
            write_value = {1'b0, inverse, 16'd0};
        end
    end

    wire [10:0] sub_place = symbol_write ? entry_record_inverse_place : ((state == PASS) ? next_inverse_first : (issue_special ? forward_place : walk_place));
    wire        sub_factor_read = (symbol_write & entry_record_inverse_read) | (state == PASS) | issue_walk | (issue_special & !special_zero);
    wire [8:0]  compare_new_address = block_place[10:2] + {2'd0, compare_word[7:1]};
    wire [7:0]  compare_old_word = compare_word - 8'd1;
    wire [8:0]  compare_old_address = block_place[10:2] - 9'd102 + {2'd0, compare_old_word[7:1]};

    always @(posedge clk) begin
        gram_men <= 1'b0;
        gram_addr <= 9'd0;
        fact0_men <= 1'b0;
        fact0_wen <= 1'b0;
        fact0_addr <= 9'd0;
        fact0_wdata <= 64'd0;
        fact0_wmask <= 64'd0;
        fact1_men <= 1'b0;
        fact1_wen <= 1'b0;
        fact1_addr <= 9'd0;
        fact1_wdata <= 64'd0;
        fact1_wmask <= 64'd0;
        sym_men <= 1'b0;
        sym_wen <= 1'b0;
        sym_addr <= 9'd0;
        sym_wdata <= 64'd0;
        sym_wmask <= 64'd0;
        if (!substituting) begin
            if (issue_group & first_pending) begin
                gram_men <= 1'b1;
                gram_addr <= gram_place;
            end
            if (fact_write) begin
                if (write_place[1]) begin
                    fact1_men <= 1'b1;
                    fact1_wen <= 1'b1;
                    fact1_addr <= write_place[10:2];
                    fact1_wdata <= write_place[0] ? {write_value, 32'd0} : {32'd0, write_value};
                    fact1_wmask <= write_place[0] ? {32'hffffffff, 32'd0} : {32'd0, 32'hffffffff};
                end else begin
                    fact0_men <= 1'b1;
                    fact0_wen <= 1'b1;
                    fact0_addr <= write_place[10:2];
                    fact0_wdata <= write_place[0] ? {write_value, 32'd0} : {32'd0, write_value};
                    fact0_wmask <= write_place[0] ? {32'hffffffff, 32'd0} : {32'd0, 32'hffffffff};
                end
            end else if (issue_prime | (issue_group & group_fetch)) begin
                fact0_men <= 1'b1;
                fact0_addr <= fetch_even_address;
                fact1_men <= 1'b1;
                fact1_addr <= fetch_odd_address;
            end else if (issue_compare) begin
                if (compare_word != compare_words) begin
                    if (compare_word[0]) begin
                        fact1_men <= 1'b1;
                        fact1_addr <= compare_new_address;
                    end else begin
                        fact0_men <= 1'b1;
                        fact0_addr <= compare_new_address;
                    end
                end
                if (compare_word != 8'd0) begin
                    if (compare_old_word[0]) begin
                        fact1_men <= 1'b1;
                        fact1_addr <= compare_old_address;
                    end else begin
                        fact0_men <= 1'b1;
                        fact0_addr <= compare_old_address;
                    end
                end
            end
        end else begin
            if (sub_factor_read) begin
                if (sub_place[1]) begin
                    fact1_men <= 1'b1;
                    fact1_addr <= sub_place[10:2];
                end else begin
                    fact0_men <= 1'b1;
                    fact0_addr <= sub_place[10:2];
                end
            end
            if (symbol_write) begin
                sym_men <= 1'b1;
                sym_wen <= 1'b1;
                sym_addr <= entry_record_place[8:0];
                sym_wdata <= {result_1, result_0};
                sym_wmask <= {64{1'b1}};
            end else if (state == PASS) begin
                sym_men <= 1'b1;
                sym_addr <= backward ? symbol_end : 9'd0;
            end else if (issue_walk) begin
                sym_men <= 1'b1;
                sym_addr <= walk_address;
            end else if (issue_special & !row_final) begin
                sym_men <= 1'b1;
                sym_addr <= row_next_address;
            end
        end
    end

    // READ DATA
    wire [63:0] fetch_high = slot_bank_2 ? fact1_rdata : fact0_rdata;
    wire [63:0] fetch_low = slot_bank_2 ? fact0_rdata : fact1_rdata;
    wire [63:0] factor_word = slot_bank_2 ? fact1_rdata : fact0_rdata;
    wire [31:0] factor_value = slot_shape_2 ? factor_word[63:32] : factor_word[31:0];
    reg  [63:0] symbol_hold;
    reg  [14:0] inverse_hold;
    reg  [63:0] solution;

    always @(posedge clk) begin
        if (slot_symbol_load_2) begin
            symbol_hold <= sym_rdata;
        end
        if (slot_inverse_load_2) begin
            inverse_hold <= factor_value[30:16];
        end
    end

    // Initial values ride three stages behind the operands.
    reg [31:0] init_0_1;
    reg [31:0] init_1_1;
    reg [31:0] init_0_2;
    reg [31:0] init_1_2;

    always @(posedge clk) begin
        if (slot_solve_2) begin
            init_0_1 <= symbol_hold[31:0];
        end else begin
            init_0_1 <= {gram_rdata[63:48], slot_diagonal_2 ? 16'd0 : gram_rdata[47:32]};
        end
        init_1_1 <= symbol_hold[63:32];
        init_0_2 <= init_0_1;
        init_1_2 <= init_1_1;
    end

    // COMPARE PASS
    // Row n arrives one word ahead of row n - 1 and waits in the hold.
    wire [63:0] compare_new = slot_bank_2 ? fact1_rdata : fact0_rdata;
    wire [63:0] compare_old = slot_bank_2 ? fact0_rdata : fact1_rdata;
    reg  [63:0] compare_hold;
    reg  [16:0] difference [0:3];
    reg  [3:0]  difference_valid;
    integer     part;

    always @(posedge clk) begin
        if (slot_compare_new_2) begin
            compare_hold <= compare_new;
        end
        for (part = 0; part < 4; part = part + 1) begin
            difference[part] <= {compare_hold[16*part+15], compare_hold[16*part +: 16]} - {compare_old[16*part+15], compare_old[16*part +: 16]};
        end
        difference_valid[1:0] <= {2{slot_compare_old_2}};
        difference_valid[3:2] <= {2{slot_compare_old_2 & slot_shape_2}};
    end

    reg [3:0] difference_over;

    always @(*) begin
        for (part = 0; part < 4; part = part + 1) begin
            if (difference[part][16]) begin
                difference_over[part] = difference_valid[part] & ((17'd0 - difference[part]) > {1'b0, threshold});
            end else begin
                difference_over[part] = difference_valid[part] & (difference[part] > {1'b0, threshold});
            end
        end
    end

    always @(posedge clk) begin
        if (state == DRAIN_WAIT) begin
            compare_exceed <= 1'b0;
        end else if (difference_over != 4'd0) begin
            compare_exceed <= 1'b1;
        end
    end

    // LANES
    wire signed [39:0] lane_sum_re [0:LANES-1];
    wire signed [39:0] lane_sum_im [0:LANES-1];
    wire        [63:0] fetch_held;

    genvar lane;
    generate
        if (LANES == 4) begin : g_held
            // A group of four can start in the upper half of a word that the
            // previous fetch brought in, so that word is kept.
            reg [63:0] held;

            always @(posedge clk) begin
                if (slot_fetch_2) begin
                    held <= fetch_high;
                end
            end

            assign fetch_held = held;
        end else begin : g_no_held
            assign fetch_held = 64'd0;
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam integer DEPTH = (31 - lane + LANES - 1) / LANES;
            localparam integer INDEX_BITS = (DEPTH > 8) ? 4 : 3;
            localparam [4:0] DEPTH_LIMIT = DEPTH;
            localparam [2:0] LANE_INDEX = lane;
            localparam [1:0] LANE_NUMBER = lane;

            // Own row entries lane, lane + LANES and so on. The file is kept
            // as plain registers, so that synthesis does not fold the copies
            // of the read index below into one read port.
            (* mem2reg *)
            reg [31:0] own_file [0:DEPTH-1];

            // Own copy of the rounded result, which keeps the file off the
            // memory write data.
            reg [31:0] own_result;

            (* keep *)
            always @(posedge clk) begin
                own_result <= round_value_0;
            end

            always @(posedge clk) begin
                if (own_write) begin
                    own_file[entry_record_group[INDEX_BITS-1:0]] <= own_result;
                end
            end

            // Read one stage early. An entry written in the same cycle is
            // taken from the result register, since the loop allows no gap.
            // Every byte of the read has its own copy of the index, and the
            // range check is registered with it.
            reg [INDEX_BITS-1:0] own_index_0;
            reg [INDEX_BITS-1:0] own_index_1;
            reg [INDEX_BITS-1:0] own_index_2;
            reg [INDEX_BITS-1:0] own_index_3;
            reg                  own_zero;

            (* keep *)
            always @(posedge clk) begin
                own_index_0 <= slot_group_0[INDEX_BITS-1:0];
                own_index_1 <= slot_group_0[INDEX_BITS-1:0];
                own_index_2 <= slot_group_0[INDEX_BITS-1:0];
                own_index_3 <= slot_group_0[INDEX_BITS-1:0];
                own_zero <= ({1'b0, slot_group_0} >= DEPTH_LIMIT);
            end

            wire        own_write = fact_round & !write_diagonal & (entry_record_lane == LANE_NUMBER);
            wire        own_bypass = own_write & (entry_record_group[INDEX_BITS-1:0] == own_index_0);
            wire [31:0] own_read_0 = own_file[own_index_0];
            wire [31:0] own_read_1 = own_file[own_index_1];
            wire [31:0] own_read_2 = own_file[own_index_2];
            wire [31:0] own_read_3 = own_file[own_index_3];
            reg  [31:0] own_value;

            always @(posedge clk) begin
                if (own_zero) begin
                    own_value <= 32'd0;
                end else if (own_bypass) begin
                    own_value <= own_result;
                end else begin
                    own_value[7:0] <= own_read_0[7:0];
                    own_value[15:8] <= own_read_1[15:8];
                    own_value[23:16] <= own_read_2[23:16];
                    own_value[31:24] <= own_read_3[31:24];
                end
            end

            // Place of this lane's term within the fetched words.
            wire [2:0]  position = {2'd0, slot_shape_2} + LANE_INDEX;
            wire [2:0]  top = ({2'd0, slot_shape_2} + LANE_SPAN[2:0]) >> 1;
            wire [2:0]  word_index = top - (position >> 1);
            wire [63:0] fetch_word = (word_index == 3'd0) ? fetch_high : ((word_index == 3'd1) ? fetch_low : fetch_held);
            wire [31:0] bank_value = position[0] ? fetch_word[63:32] : fetch_word[31:0];

            wire [31:0] fact_left = slot_terms_2[lane] ? own_value : 32'd0;
            wire [31:0] fact_right = slot_terms_2[lane] ? (slot_diagonal_2 ? own_value : bank_value) : 32'd0;

            reg  [31:0] left;
            reg  [31:0] right;
            reg  [15:0] init_re;
            reg  [15:0] init_im;
            reg         init_round;

            if (lane < 2) begin : g_field
                wire [31:0] symbol_value = (lane == 0) ? sym_rdata[31:0] : sym_rdata[63:32];
                wire [31:0] solution_value = (lane == 0) ? solution[31:0] : solution[63:32];
                wire [31:0] init_value = (lane == 0) ? init_0_2 : init_1_2;

                // The initial value is selected a stage ahead of the sum, so
                // the mode flop stays out of the accumulate path.
                reg [15:0] init_re_3;
                reg [15:0] init_im_3;
                reg        init_round_3;

                // Operand select copies for this lane
                reg        operand_solve;
                reg [1:0]  operand_source;

                (* keep *)
                always @(posedge clk) begin
                    operand_solve <= slot_solve_1;
                    operand_source <= slot_source_1;
                end

                always @(posedge clk) begin
                    if (!slot_solve_2 & (lane != 0)) begin
                        init_re_3 <= 16'd0;
                        init_im_3 <= 16'd0;
                    end else begin
                        init_re_3 <= init_value[31:16];
                        init_im_3 <= init_value[15:0];
                    end
                    init_round_3 <= slot_solve_2 | (lane == 0);
                end

                always @(*) begin
                    if (operand_solve) begin
                        left = 32'd0;
                        right = factor_value;
                        if (operand_source == SOURCE_MEMORY) begin
                            left = symbol_value;
                        end else if (operand_source == SOURCE_FORWARD) begin
                            left = solution_value;
                        end else begin
                            right = 32'd0;
                        end
                    end else begin
                        left = fact_left;
                        right = fact_right;
                    end
                    init_re = init_re_3;
                    init_im = init_im_3;
                    init_round = init_round_3;
                end
            end else begin : g_factor
                always @(*) begin
                    left = fact_left;
                    right = fact_right;
                    init_re = 16'd0;
                    init_im = 16'd0;
                    init_round = 1'b0;
                end
            end

            wire lane_enable = reset_pipe | slot_lanes_2[lane] | slot_lanes_3[lane] | slot_lanes_4[lane] | slot_lanes_5[lane];
            wire lane_clock;

            // The lane gate takes the ungated clock and both enables, so
            // that no gate stands behind another on the clock tree.
            jd_clock_gate u_gate (
                .clk         (ungated_clk),
                .enable      (unit_enable & lane_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clock)
            );

            jd_lane u_lane (
                .clk        (lane_clock),
                .left       (left),
                .right      (right),
                .conjugate  (!slot_solve_2 | backward),
                .clear      (slot_first_2),
                .accumulate (slot_op_5 & slot_lanes_5[lane]),
                .init_re    (init_re),
                .init_im    (init_im),
                .init_round (init_round),
                .sum_re     (lane_sum_re[lane]),
                .sum_im     (lane_sum_im[lane])
            );
        end
    endgenerate

    // COMBINE LANES
    reg signed [39:0] combined_re;
    reg signed [39:0] combined_im;

    generate
        if (COMBINE == 1) begin : g_combine_one
            reg signed [39:0] total_re;
            reg signed [39:0] total_im;
            integer           sum_lane;

            always @(*) begin
                total_re = 40'sd0;
                total_im = 40'sd0;
                for (sum_lane = 0; sum_lane < LANES; sum_lane = sum_lane + 1) begin
                    total_re = total_re + lane_sum_re[sum_lane];
                    total_im = total_im + lane_sum_im[sum_lane];
                end
            end

            always @(posedge clk) begin
                if (post_last[0]) begin
                    combined_re <= total_re;
                    combined_im <= total_im;
                end
            end
        end else begin : g_combine_two
            reg signed [39:0] pair_re_0;
            reg signed [39:0] pair_im_0;
            reg signed [39:0] pair_re_1;
            reg signed [39:0] pair_im_1;

            always @(posedge clk) begin
                if (post_last[0]) begin
                    pair_re_0 <= lane_sum_re[0] + lane_sum_re[1];
                    pair_im_0 <= lane_sum_im[0] + lane_sum_im[1];
                    pair_re_1 <= lane_sum_re[2] + lane_sum_re[3];
                    pair_im_1 <= lane_sum_im[2] + lane_sum_im[3];
                end
                if (post_last[1]) begin
                    combined_re <= pair_re_0 + pair_re_1;
                    combined_im <= pair_im_0 + pair_im_1;
                end
            end
        end
    endgenerate

    // SATURATE
    wire signed [39:0] source_re_0 = solve_late ? lane_sum_re[0] : combined_re;
    wire signed [39:0] source_im_0 = solve_late ? lane_sum_im[0] : combined_im;
    wire signed [26:0] level_re_0 = source_re_0[39:13];
    wire signed [26:0] level_im_0 = source_im_0[39:13];
    wire signed [26:0] level_re_1 = lane_sum_re[1][39:13];
    wire signed [26:0] level_im_1 = lane_sum_im[1][39:13];

    function [15:0] saturate;
        input signed [26:0] value;
        begin
            if (value > 27'sd32767) begin
                saturate = 16'h7fff;
            end else if (value < -27'sd32768) begin
                saturate = 16'h8000;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    // A separate narrow clamp keeps synthesis from sharing one comparator
    // between the level and the rounded result through an input mux.
    function [15:0] saturate_rounded;
        input signed [19:0] value;
        begin
            if (value > 20'sd32767) begin
                saturate_rounded = 16'h7fff;
            end else if (value < -20'sd32768) begin
                saturate_rounded = 16'h8000;
            end else begin
                saturate_rounded = value[15:0];
            end
        end
    endfunction

    reg [31:0] level_0;
    reg [31:0] level_1;
    reg [14:0] inverse_file [0:31];
    reg [14:0] diagonal;
    reg [14:0] inverse_column;

    // The diagonal is loaded into the level register a cycle before its
    // inverse is ready, so the scale takes its operands without a mux.
    always @(posedge clk) begin
        if (sub_saturate | fact_saturate) begin
            level_0 <= {saturate(level_re_0), saturate(level_im_0)};
            level_1 <= {saturate(level_re_1), saturate(level_im_1)};
        end else if (inverse_pipe[4]) begin
            level_0 <= {1'b0, diagonal, 16'd0};
        end
        if (fact_saturate) begin
            inverse_column <= inverse_file[{entry_record_bank, entry_record_column}];
        end else if (sub_saturate) begin
            inverse_column <= inverse_hold;
        end
        if (diagonal_saturate) begin
            if (level_re_0 < 27'sd1) begin
                diagonal <= 15'd1;
            end else if (level_re_0 > 27'sd32767) begin
                diagonal <= 15'd32767;
            end else begin
                diagonal <= level_re_0[14:0];
            end
        end
    end

    always @(posedge clk) begin
        if (reset_control) begin
            pivot_flag <= 1'b0;
        end else if (diagonal_saturate & (level_re_0 < 27'sd1)) begin
            pivot_flag <= 1'b1;
        end else if ((state == IDLE) & start) begin
            pivot_flag <= 1'b0;
        end
    end

    // RECIPROCAL SQUARE ROOT

    jd_rsqrt u_rsqrt (
        .clk      (clk),
        .diagonal (diagonal),
        .inverse  (inverse)
    );

    always @(posedge clk) begin
        if (inverse_ready) begin
            inverse_file[{diagonal_record_bank, diagonal_record_column}] <= inverse;
        end
    end

    // SCALE
    // The operand select has its own copy of the last inverse stage.
    reg scale_from_inverse;

    (* keep *)
    always @(posedge clk) begin
        if (reset_pipe) begin
            scale_from_inverse <= 1'b0;
        end else begin
            scale_from_inverse <= inverse_pipe[4];
        end
    end

    wire        [14:0] scale_inverse_0 = scale_from_inverse ? inverse : inverse_column;
    wire signed [15:0] scale_re_0 = level_0[31:16];
    wire signed [15:0] scale_im_0 = level_0[15:0];
    wire signed [15:0] scale_re_1 = level_1[31:16];
    wire signed [15:0] scale_im_1 = level_1[15:0];

    // Each inverse is split into an upper 7-bit and a lower 8-bit part, and
    // the two halves of each product are registered.
    wire signed [8:0] scale_low_0 = {1'b0, scale_inverse_0[7:0]};
    wire signed [7:0] scale_high_0 = {1'b0, scale_inverse_0[14:8]};
    wire signed [8:0] scale_low_1 = {1'b0, inverse_hold[7:0]};
    wire signed [7:0] scale_high_1 = {1'b0, inverse_hold[14:8]};
    reg  signed [24:0] half_re_low_0;
    reg  signed [23:0] half_re_high_0;
    reg  signed [24:0] half_im_low_0;
    reg  signed [23:0] half_im_high_0;
    reg  signed [24:0] half_re_low_1;
    reg  signed [23:0] half_re_high_1;
    reg  signed [24:0] half_im_low_1;
    reg  signed [23:0] half_im_high_1;

    always @(posedge clk) begin
        half_re_low_0 <= scale_re_0 * scale_low_0;
        half_re_high_0 <= scale_re_0 * scale_high_0;
        half_im_low_0 <= scale_im_0 * scale_low_0;
        half_im_high_0 <= scale_im_0 * scale_high_0;
        half_re_low_1 <= scale_re_1 * scale_low_1;
        half_re_high_1 <= scale_re_1 * scale_high_1;
        half_im_low_1 <= scale_im_1 * scale_low_1;
        half_im_high_1 <= scale_im_1 * scale_high_1;
    end

    wire signed [31:0] upper_re_0 = {half_re_high_0, 8'd0};
    wire signed [31:0] lower_re_0 = {{7{half_re_low_0[24]}}, half_re_low_0};
    wire signed [31:0] upper_im_0 = {half_im_high_0, 8'd0};
    wire signed [31:0] lower_im_0 = {{7{half_im_low_0[24]}}, half_im_low_0};
    wire signed [31:0] upper_re_1 = {half_re_high_1, 8'd0};
    wire signed [31:0] lower_re_1 = {{7{half_re_low_1[24]}}, half_re_low_1};
    wire signed [31:0] upper_im_1 = {half_im_high_1, 8'd0};
    wire signed [31:0] lower_im_1 = {{7{half_im_low_1[24]}}, half_im_low_1};
    reg  signed [31:0] scaled_re_0;
    reg  signed [31:0] scaled_im_0;
    reg  signed [31:0] scaled_re_1;
    reg  signed [31:0] scaled_im_1;

    always @(posedge clk) begin
        scaled_re_0 <= upper_re_0 + lower_re_0 + 32'sd2048;
        scaled_im_0 <= upper_im_0 + lower_im_0 + 32'sd2048;
        scaled_re_1 <= upper_re_1 + lower_re_1 + 32'sd2048;
        scaled_im_1 <= upper_im_1 + lower_im_1 + 32'sd2048;
    end

    // ROUND
    wire signed [19:0] rounded_level_re_0 = scaled_re_0[31:12];
    wire signed [19:0] rounded_level_im_0 = scaled_im_0[31:12];
    wire signed [19:0] rounded_level_re_1 = scaled_re_1[31:12];
    wire signed [19:0] rounded_level_im_1 = scaled_im_1[31:12];

    always @(*) begin
        round_value_0 = {saturate_rounded(rounded_level_re_0), saturate_rounded(rounded_level_im_0)};
        round_value_1 = {saturate_rounded(rounded_level_re_1), saturate_rounded(rounded_level_im_1)};
    end

    // Every write takes the clamped value a cycle later from a register.
    always @(posedge clk) begin
        result_0 <= round_value_0;
        result_1 <= round_value_1;
    end

    always @(posedge clk) begin
        if (symbol_write) begin
            solution <= {result_1, result_0};
        end
    end

    // POST-PROCESSING CONTROL
    always @(posedge clk) begin
        if (reset_pipe) begin
            post_last <= {(COMBINE+1){1'b0}};
            post_diagonal <= {(COMBINE+1){1'b0}};
            inverse_pipe <= 6'd0;
            scale_valid <= 1'b0;
            scale_symbol <= 1'b0;
            merge_valid <= 1'b0;
            merge_symbol <= 1'b0;
            merge_diagonal <= 1'b0;
            round_factor <= 1'b0;
            round_symbol <= 1'b0;
            round_diagonal <= 1'b0;
            write_factor <= 1'b0;
            write_symbol <= 1'b0;
            write_diagonal <= 1'b0;
            row_free <= 1'b0;
        end else begin
            post_last <= {post_last[COMBINE-1:0], slot_op_5 & slot_last_5};
            post_diagonal <= {post_diagonal[COMBINE-1:0], slot_op_5 & slot_diagonal_5};
            inverse_pipe <= {inverse_pipe[4:0], diagonal_saturate};
            scale_valid <= sub_saturate | fact_saturate;
            scale_symbol <= sub_saturate;
            merge_valid <= scale_valid;
            merge_symbol <= scale_symbol;
            merge_diagonal <= inverse_ready;
            round_factor <= (merge_valid & !merge_symbol) | merge_diagonal;
            round_symbol <= merge_symbol;
            round_diagonal <= merge_diagonal;
            write_factor <= round_factor;
            write_symbol <= round_symbol;
            write_diagonal <= round_diagonal;
            // A separate copy for the row issue, which keeps the symbol write
            // data out of its fanout.
            row_free <= substituting & !round_symbol;
        end
    end

    // LOOP CHECKS
    // Both counters feed assertions only and vanish in synthesis.
    reg [3:0] inverse_age;
    reg [3:0] solution_age;

    always @(posedge clk) begin
        if (!substituting & slot_op_5 & slot_last_5 & slot_diagonal_5) begin
            inverse_age <= 4'd1;
        end else if (inverse_age != 4'd15) begin
            inverse_age <= inverse_age + 4'd1;
        end
        if (symbol_write) begin
            solution_age <= 4'd1;
        end else if (solution_age != 4'd15) begin
            solution_age <= solution_age + 4'd1;
        end
        if (!reset_pipe & inverse_ready) begin
            assert (inverse_age <= 4'd9);
        end
        if (!reset_pipe & slot_forward_3) begin
            assert (solution_age <= 4'd5);
        end
        if (!reset_pipe & fact_round) begin
            assert (!inverse_ready);
        end
        if (!reset_pipe & scale_valid) begin
            assert (!inverse_ready);
        end
        if (!reset_pipe & inverse_pipe[4]) begin
            assert (!(sub_saturate | fact_saturate));
        end
        if (!reset_control & (state != IDLE)) begin
            assert (saturate_solve == substituting);
            assert (in_pass == (state == PASS));
            assert (in_pass_load == (state == PASS_LOAD));
            assert (in_row == (state == ROW));
        end
    end

endmodule
