// Symbol store reader and output stream to the demodulator.
module jd_output (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire [4:0]  codes,
    output reg         done,
    output reg         sym_men,
    output reg  [8:0]  sym_addr,
    input  wire [63:0] sym_rdata,
    output reg  [63:0] sym_data,
    output reg         sym_valid,
    output reg         sym_last,
    input  wire        sym_ready
);

    localparam DEPTH = 3'd5;
    localparam LAST_ENTRY = 3'd4;

    // BUFFER
    reg  [64:0] buffer [0:4];   // {last, word}
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [2:0]  count;
    reg  [2:0]  reserved;       // words requested and not yet sent

    // READ PIPELINE
    reg         reading;
    reg  [8:0]  next_addr;
    // The last address, 22 codes - 1, is odd, so only its upper bits are
    // stored: 11 codes - 1. A stored bit 0 would be constant after the first
    // slot, and synthesis removes such a register, which leaves the netlist
    // unequal to the RTL from an arbitrary start.
    reg  [8:1]  last_addr_high;
    wire [8:0]  last_addr = {last_addr_high, 1'b1};
    reg         request_last;
    reg         macro_valid;    // word on the macro pins
    reg         macro_last;
    reg         data_valid;     // word on sym_rdata
    reg         data_last;

    // sym_ready arrives late in the cycle, so it reaches only the output
    // register and the counters. Reads are issued against the registered
    // reservation, which leaves out the word that may move in this cycle.
    // One more entry than the read latency keeps a word moving every cycle.
    wire        load = ~sym_valid | sym_ready;
    wire        pop = load && count != 3'd0;
    wire        issue = reading && reserved < DEPTH;
    wire        issue_last = next_addr == last_addr;

    always @(posedge clk) begin
        if (start) begin
            last_addr_high <= {codes, 3'd0} + {2'd0, codes, 1'b0} + {3'd0, codes} - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            next_addr <= 9'd0;
        end else if (issue) begin
            next_addr <= next_addr + 9'd1;
        end
        sym_men <= issue;
        sym_addr <= issue ? next_addr : 9'd0;
    end

    always @(posedge clk) begin
        if (reset) begin
            reading <= 1'b0;
            request_last <= 1'b0;
            macro_valid <= 1'b0;
            macro_last <= 1'b0;
            data_valid <= 1'b0;
            data_last <= 1'b0;
        end else begin
            if (start) begin
                reading <= 1'b1;
            end else if (issue) begin
                reading <= ~issue_last;
            end
            request_last <= issue & issue_last;
            macro_valid <= sym_men;
            macro_last <= request_last;
            data_valid <= macro_valid;
            data_last <= macro_last;
        end
    end

    always @(posedge clk) begin
        if (data_valid) begin
            buffer[write_pointer] <= {data_last, sym_rdata};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 3'd0;
            reserved <= 3'd0;
        end else begin
            if (data_valid) begin
                write_pointer <= write_pointer == LAST_ENTRY ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer == LAST_ENTRY ? 3'd0 : read_pointer + 3'd1;
            end
            count <= count + {2'd0, data_valid} - {2'd0, pop};
            reserved <= reserved + {2'd0, issue} - {2'd0, pop};
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (pop) begin
            sym_data <= buffer[read_pointer][63:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sym_valid <= 1'b0;
            sym_last <= 1'b0;
            done <= 1'b0;
        end else begin
            if (load) begin
                sym_valid <= count != 3'd0;
                sym_last <= pop & buffer[read_pointer][64];
            end
            done <= sym_valid & sym_ready & sym_last;
        end
    end

endmodule
