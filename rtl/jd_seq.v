// Slot sequencer: chip-buffer pairs, Gram store ownership, phases and status events.
module jd_seq (
    input  wire        clk,
    input  wire        reset,
    input  wire        gate_reset,
    input  wire        event_reset,
    input  wire        slot_open,
    input  wire        frame_error,
    input  wire        slot_done,
    input  wire        slot_pair,
    input  wire [4:0]  slot_codes,
    input  wire [15:0] slot_threshold,
    input  wire [2:0]  slot_row_limit,
    output reg  [1:0]  pair_busy,
    output reg         gram_owned,
    output reg  [4:0]  codes,
    output reg  [15:0] threshold,
    output reg  [2:0]  row_limit,
    output reg         corr_start,
    output reg         corr_pair,
    input  wire        corr_done,
    output reg         solver_start,
    input  wire        solver_fact_done,
    input  wire        solver_done,
    input  wire [2:0]  solver_frozen_row,
    input  wire        solver_pivot,
    output reg         output_start,
    input  wire        output_done,
    output reg         corr_enable,
    output reg         solver_enable,
    output reg         output_enable,
    output reg         busy,
    output reg  [2:0]  frozen_row,
    output wire        event_slot,
    output wire        event_frame_error,
    output wire        event_pivot
);

    localparam IDLE   = 2'd0;
    localparam CORR   = 2'd1;
    localparam SOLVE  = 2'd2;
    localparam OUTPUT = 2'd3;

    // PAIR PARAMETER SETS
    reg  [4:0]  pair0_codes;
    reg  [15:0] pair0_threshold;
    reg  [2:0]  pair0_row_limit;
    reg  [4:0]  pair1_codes;
    reg  [15:0] pair1_threshold;
    reg  [2:0]  pair1_row_limit;

    always @(posedge clk) begin
        if (slot_done && !slot_pair) begin
            pair0_codes <= slot_codes;
            pair0_threshold <= slot_threshold;
            pair0_row_limit <= slot_row_limit;
        end
        if (slot_done && slot_pair) begin
            pair1_codes <= slot_codes;
            pair1_threshold <= slot_threshold;
            pair1_row_limit <= slot_row_limit;
        end
    end

    // PHASES
    reg  [1:0] phase;
    reg        oldest;       // pair of the next slot to process
    reg  [2:0] slot_frozen;

    wire       begin_slot = phase == IDLE && pair_busy[oldest];
    wire       corr_end = phase == CORR && corr_done;
    wire       solver_end = phase == SOLVE && solver_done;
    wire       output_end = phase == OUTPUT && output_done;

    always @(posedge clk) begin
        if (reset) begin
            phase <= IDLE;
            oldest <= 1'b0;
            corr_start <= 1'b0;
            solver_start <= 1'b0;
            output_start <= 1'b0;
        end else begin
            corr_start <= begin_slot;
            solver_start <= corr_end;
            output_start <= solver_end;
            if (begin_slot) begin
                phase <= CORR;
                oldest <= ~oldest;
            end else if (corr_end) begin
                phase <= SOLVE;
            end else if (solver_end) begin
                phase <= OUTPUT;
            end else if (output_end) begin
                phase <= IDLE;
            end
        end
    end

    always @(posedge clk) begin
        if (begin_slot) begin
            corr_pair <= oldest;
            codes <= oldest ? pair1_codes : pair0_codes;
            threshold <= oldest ? pair1_threshold : pair0_threshold;
            row_limit <= oldest ? pair1_row_limit : pair0_row_limit;
        end
    end

    always @(posedge clk) begin
        if (solver_end) begin
            slot_frozen <= solver_frozen_row;
        end
    end

    // CLOCK GATE ENABLES
    // An enable falls on the edge that leaves the phase, which is the unit's
    // last clock edge, so a unit must have cleared its memory requests by
    // the cycle after its done pulse. The enables drive the gates directly
    // and are set by the reset, so every gate passes the edges from the one
    // after the sequencer's first reset edge to the one after its last. That
    // covers every reset edge of the correlator and the solver, whose reset
    // comes a stage later. The output unit takes its reset with the
    // sequencer, and if it is running its gate is still open at the first
    // edge. An idle unit has nothing to clear. The enables have a reset flop
    // of their own, which is timed exactly as the sequencer's.
    always @(posedge clk) begin
        if (gate_reset) begin
            corr_enable <= 1'b1;
            solver_enable <= 1'b1;
            output_enable <= 1'b1;
        end else begin
            corr_enable <= begin_slot || phase == CORR && !corr_done;
            solver_enable <= corr_end || phase == SOLVE && !solver_done;
            output_enable <= solver_end || phase == OUTPUT && !output_done;
        end
    end

    // PAIRS AND GRAM STORE
    // A slot holds its pair from its last word to the end of the correlator,
    // and the Gram store to the end of its factorization.
    always @(posedge clk) begin
        if (reset) begin
            pair_busy <= 2'b00;
            gram_owned <= 1'b1;
        end else begin
            if (slot_done && !slot_pair) begin
                pair_busy[0] <= 1'b1;
            end else if (corr_end && !corr_pair) begin
                pair_busy[0] <= 1'b0;
            end
            if (slot_done && slot_pair) begin
                pair_busy[1] <= 1'b1;
            end else if (corr_end && corr_pair) begin
                pair_busy[1] <= 1'b0;
            end
            if (slot_done) begin
                gram_owned <= 1'b0;
            end else if (phase == SOLVE && solver_fact_done) begin
                gram_owned <= 1'b1;
            end
        end
    end

    // STATUS LEVELS
    // A slot's last word clears slot_open at the edge at which slot_done
    // rises, and pair_busy is set an edge later, so slot_done bridges them.
    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            frozen_row <= 3'd0;
        end else begin
            busy <= slot_open || slot_done || pair_busy != 2'b00 || phase != IDLE;
            if (output_end) begin
                frozen_row <= slot_frozen;
            end
        end
    end

    // STATUS EVENTS
    jd_event_pulse u_event_slot (
        .clk     (clk),
        .reset   (event_reset),
        .trigger (output_end),
        .pulse   (event_slot)
    );

    jd_event_pulse u_event_frame_error (
        .clk     (clk),
        .reset   (event_reset),
        .trigger (frame_error),
        .pulse   (event_frame_error)
    );

    jd_event_pulse u_event_pivot (
        .clk     (clk),
        .reset   (event_reset),
        .trigger (solver_end & solver_pivot),
        .pulse   (event_pivot)
    );

endmodule
