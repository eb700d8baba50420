// Front-end port, skid buffer, slot framing and writes to the chip and response stores.
module jd_input (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] fe_data,
    input  wire        fe_valid,
    output reg         fe_ready,
    input  wire [4:0]  active_codes,
    input  wire [15:0] active_threshold,
    input  wire [2:0]  active_row_limit,
    input  wire [1:0]  pair_busy,
    input  wire        gram_owned,
    output reg         slot_open,
    output reg         frame_error,
    output reg         slot_done,
    output reg         slot_pair,
    output reg  [4:0]  slot_codes,
    output reg  [15:0] slot_threshold,
    output reg  [2:0]  slot_row_limit,
    output reg         chip0_men,
    output reg  [8:0]  chip0_addr,
    output reg  [31:0] chip0_wdata,
    output reg         chip1_men,
    output reg  [8:0]  chip1_addr,
    output reg  [31:0] chip1_wdata,
    output reg         chip2_men,
    output reg  [8:0]  chip2_addr,
    output reg  [31:0] chip2_wdata,
    output reg         chip3_men,
    output reg  [8:0]  chip3_addr,
    output reg  [31:0] chip3_wdata,
    output reg         gram_men,
    output reg  [8:0]  gram_addr,
    output reg  [31:0] gram_wdata
);

    localparam FIELD1   = 2'd0;
    localparam FIELD2   = 2'd1;
    localparam RESPONSE = 2'd2;

    localparam [8:0] LAST_CHIP = 9'd351;

    // PORT REGISTER
    reg  [31:0] port_data;
    reg         port_valid;
    reg         port_ready;   // fe_ready of the cycle port_data was offered

    always @(posedge clk) begin
        port_data <= fe_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= fe_valid;
            port_ready <= fe_ready;
        end
    end

    wire port_taken = port_valid & port_ready;

    // SKID BUFFER
    reg  [31:0] skid_head;
    reg  [31:0] skid_tail;
    reg  [1:0]  skid_count;
    reg         skid_filled;   // copy of skid_count != 0 for the data select

    // Each entry also holds the committed set of the cycle after its word
    // moved at the port, which a mark takes however long it waits.
    wire [23:0] port_set = {active_codes, active_threshold, active_row_limit};
    reg  [23:0] skid_head_set;
    reg  [23:0] skid_tail_set;

    wire        head_valid = skid_filled || port_taken;
    wire [31:0] head_data = skid_filled ? skid_head : port_data;
    wire [23:0] head_set = skid_filled ? skid_head_set : port_set;
    wire        consume;

    wire        pop = head_valid & consume;
    wire        bypass = skid_count == 2'd0 && pop;
    wire        push = port_taken & ~bypass;
    wire [1:0]  skid_count_next = skid_count + {1'b0, push} - {1'b0, pop & ~bypass};

    always @(posedge clk) begin
        if (reset) begin
            skid_count <= 2'd0;
            skid_filled <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            skid_filled <= skid_count_next != 2'd0;
        end
    end

    always @(posedge clk) begin
        case (skid_count)
            2'd0: begin
                if (push) begin
                    skid_head <= port_data;
                    skid_head_set <= port_set;
                end
            end
            2'd1: begin
                if (pop && push) begin
                    skid_head <= port_data;
                    skid_head_set <= port_set;
                end else if (push) begin
                    skid_tail <= port_data;
                    skid_tail_set <= port_set;
                end
            end
            default: begin
                if (pop) begin
                    skid_head <= skid_tail;
                    skid_head_set <= skid_tail_set;
                end
                if (pop && push) begin
                    skid_tail <= port_data;
                    skid_tail_set <= port_set;
                end
            end
        endcase
    end

    // Ready is raised only if the buffer can take both the word that may
    // move now and the next one, because a registered ready acts a cycle late.
    wire room = fe_ready ? skid_count_next == 2'd0 : skid_count_next != 2'd2;

    always @(posedge clk) begin
        if (reset) begin
            fe_ready <= 1'b0;
        end else begin
            fe_ready <= room;
        end
    end

    // FRAMING
    reg  [1:0]  section;
    reg  [8:0]  position;
    reg  [8:0]  last_response;
    reg         pair;
    reg         dropping;

    wire        mark = head_data[31];
    wire        chip_end = position == LAST_CHIP;
    wire        response_end = position == last_response;

    assign consume = mark ? slot_open | ~pair_busy[pair] :
                     slot_open && section == RESPONSE ? gram_owned :
                     1'b1;

    wire        start_slot = pop & mark;
    wire        store = pop & ~mark & slot_open;
    wire        drop = pop & ~mark & ~slot_open;
    wire        finish = store && section == RESPONSE && response_end;

    always @(posedge clk) begin
        if (reset) begin
            slot_open <= 1'b0;
            pair <= 1'b0;
            dropping <= 1'b0;
            frame_error <= 1'b0;
            slot_done <= 1'b0;
        end else begin
            frame_error <= start_slot & slot_open | drop & ~dropping;
            slot_done <= finish;
            if (start_slot) begin
                slot_open <= 1'b1;
                dropping <= 1'b0;
            end else if (finish) begin
                slot_open <= 1'b0;
                pair <= ~pair;
            end else if (drop) begin
                dropping <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start_slot) begin
            section <= FIELD1;
            position <= 9'd1;
        end else if (store) begin
            if (section != RESPONSE && chip_end) begin
                section <= section + 2'd1;
                position <= 9'd0;
            end else begin
                position <= position + 9'd1;
            end
        end
    end

    // PARAMETER SET
    // A slot takes the set that came with its mark: the committed set of the
    // cycle after the mark moved at the port.
    always @(posedge clk) begin
        if (start_slot) begin
            {slot_codes, slot_threshold, slot_row_limit} <= head_set;
        end
    end

    // The last response is at 31 K - 1 = 32 (K - 1) + (31 - K), and the
    // second term stays below 32, so the two fields concatenate.
    wire [3:0] last_code = slot_codes[3:0] - 4'd1;
    wire [4:0] last_tap = 5'd31 - slot_codes;

    always @(posedge clk) begin
        last_response <= {last_code, last_tap};
    end

    always @(posedge clk) begin
        if (finish) begin
            slot_pair <= pair;
        end
    end

    // STORE WRITES
    // Writes are staged for one cycle, so that the clear of each request
    // register comes from a flag flop of its own macro rather than from the
    // reset and the framing decode. Address and data follow the flags, so
    // they are zero from the second cycle of a reset.
    wire       write_field1 = start_slot || store && section == FIELD1;
    wire       write_field2 = store && section == FIELD2;
    wire       write_response = store && section == RESPONSE;

    reg [31:0] write_data;
    reg [8:0]  write_addr;
    reg [3:0]  write_chip;   // one flag per chip buffer
    reg        write_gram;

    always @(posedge clk) begin
        write_data <= head_data;
        write_addr <= start_slot ? 9'd0 : position;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_chip <= 4'd0;
            write_gram <= 1'b0;
        end else begin
            write_chip[0] <= write_field1 & ~pair;
            write_chip[1] <= write_field2 & ~pair;
            write_chip[2] <= write_field1 & pair;
            write_chip[3] <= write_field2 & pair;
            write_gram <= write_response;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            chip0_men <= 1'b0;
            chip1_men <= 1'b0;
            chip2_men <= 1'b0;
            chip3_men <= 1'b0;
            gram_men <= 1'b0;
        end else begin
            chip0_men <= write_chip[0];
            chip1_men <= write_chip[1];
            chip2_men <= write_chip[2];
            chip3_men <= write_chip[3];
            gram_men <= write_gram;
        end
    end

    always @(posedge clk) begin
        chip0_addr <= write_chip[0] ? write_addr : 9'd0;
        chip0_wdata <= write_chip[0] ? write_data : 32'd0;
        chip1_addr <= write_chip[1] ? write_addr : 9'd0;
        chip1_wdata <= write_chip[1] ? write_data : 32'd0;
        chip2_addr <= write_chip[2] ? write_addr : 9'd0;
        chip2_wdata <= write_chip[2] ? write_data : 32'd0;
        chip3_addr <= write_chip[3] ? write_addr : 9'd0;
        chip3_wdata <= write_chip[3] ? write_data : 32'd0;
        gram_addr <= write_gram ? write_addr : 9'd0;
        gram_wdata <= write_gram ? write_data : 32'd0;
    end

endmodule
