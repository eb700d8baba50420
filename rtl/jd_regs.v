// AXI4-Lite register slave with the staged and committed parameter sets.
module jd_regs (
    input  wire        clk,
    input  wire        reset,
    input  wire        status_reset,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    input  wire        busy,
    input  wire [2:0]  frozen_row,
    input  wire        event_slot,
    input  wire        event_frame_error,
    input  wire        event_pivot,
    output reg  [4:0]  active_codes,
    output reg  [15:0] active_threshold,
    output reg  [2:0]  active_row_limit
);

    localparam [5:0] CONTROL   = 6'h00;
    localparam [5:0] CODES     = 6'h01;
    localparam [5:0] THRESHOLD = 6'h02;
    localparam [5:0] ROW_LIMIT = 6'h03;
    localparam [5:0] STATUS    = 6'h04;
    localparam [5:0] ACTIVE    = 6'h05;
    localparam [5:0] ID        = 6'h06;

    localparam [31:0] BLOCK_ID = 32'h4A440100;
    localparam [1:0]  OKAY     = 2'b00;
    localparam [1:0]  SLVERR   = 2'b10;

    // REGISTERS
    reg  [4:0]  staged_codes;
    reg  [15:0] staged_threshold;
    reg  [2:0]  staged_row_limit;
    reg         frame_error;
    reg         illegal;
    reg         pivot;
    reg  [7:0]  slots;
    reg  [2:0]  frozen;

    // WRITE CHANNEL
    wire       write = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
    wire [5:0] write_index = s_axi_awaddr[7:2];
    wire [4:0] write_codes = s_axi_wdata[4:0];
    wire [2:0] write_row_limit = s_axi_wdata[2:0];
    wire       codes_legal = write_codes != 5'd0 && write_codes <= 5'd16;
    wire       row_limit_legal = write_row_limit >= 3'd2 && write_row_limit <= 3'd5;

    reg        write_ok;

    always @(*) begin
        case (write_index)
            CONTROL:   write_ok = 1'b1;
            CODES:     write_ok = codes_legal;
            THRESHOLD: write_ok = 1'b1;
            ROW_LIMIT: write_ok = row_limit_legal;
            STATUS:    write_ok = 1'b1;
            default:   write_ok = 1'b0;
        endcase
    end

    wire refused = write && (write_index == CODES || write_index == ROW_LIMIT) && !write_ok;
    wire commit = write && write_index == CONTROL && s_axi_wdata[0];
    wire clear = write && write_index == STATUS;

    always @(posedge clk) begin
        if (reset) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
        end else begin
            s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;
            s_axi_wready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;
            if (write) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= write_ok ? OKAY : SLVERR;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    // STAGED AND COMMITTED SETS
    always @(posedge clk) begin
        if (reset) begin
            staged_codes <= 5'd16;
            staged_threshold <= 16'd0;
            staged_row_limit <= 3'd5;
            active_codes <= 5'd16;
            active_threshold <= 16'd0;
            active_row_limit <= 3'd5;
        end else begin
            if (write && write_index == CODES && codes_legal) begin
                staged_codes <= write_codes;
            end
            if (write && write_index == THRESHOLD) begin
                staged_threshold <= s_axi_wdata[15:0];
            end
            if (write && write_index == ROW_LIMIT && row_limit_legal) begin
                staged_row_limit <= write_row_limit;
            end
            if (commit) begin
                active_codes <= staged_codes;
                active_threshold <= staged_threshold;
                active_row_limit <= staged_row_limit;
            end
        end
    end

    // STATUS
    // Core events are held for two clk_core cycles, which exactly one clk_cfg
    // edge samples, so they are taken as levels here. A set wins over a clear.
    always @(posedge clk) begin
        if (status_reset) begin
            frame_error <= 1'b0;
            illegal <= 1'b0;
            pivot <= 1'b0;
            slots <= 8'd0;
            frozen <= 3'd0;
        end else begin
            frame_error <= event_frame_error | frame_error & ~(clear & s_axi_wdata[1]);
            illegal <= refused | illegal & ~(clear & s_axi_wdata[2]);
            pivot <= event_pivot | pivot & ~(clear & s_axi_wdata[3]);
            if (event_slot) begin
                slots <= slots + 8'd1;
                frozen <= frozen_row;
            end
        end
    end

    // READ CHANNEL
    wire       read = s_axi_arready & s_axi_arvalid;
    wire [5:0] read_index = s_axi_araddr[7:2];

    reg [31:0] read_value;
    reg        read_ok;

    always @(*) begin
        read_ok = 1'b1;
        case (read_index)
            CONTROL:   read_value = 32'd0;
            CODES:     read_value = {27'd0, staged_codes};
            THRESHOLD: read_value = {16'd0, staged_threshold};
            ROW_LIMIT: read_value = {29'd0, staged_row_limit};
            STATUS:    read_value = {13'd0, frozen, slots, 4'd0, pivot, illegal, frame_error, busy};
            ACTIVE:    read_value = {active_threshold, 5'd0, active_row_limit, 3'd0, active_codes};
            ID:        read_value = BLOCK_ID;
            default: begin
                read_value = 32'd0;
                read_ok = 1'b0;
            end
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= OKAY;
        end else begin
            s_axi_arready <= s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;
            if (read) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rdata <= read_value;
                s_axi_rresp <= read_ok ? OKAY : SLVERR;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

endmodule
