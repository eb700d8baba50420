// Stretches a clk_core event to exactly two cycles for the clk_cfg domain.
module jd_event_pulse (
    input  wire clk,
    input  wire reset,
    input  wire trigger,
    output reg  pulse
);

    reg second;

    // A trigger during the pulse merges with it, so that the pulse never
    // lasts long enough for two clk_cfg edges to sample it.
    always @(posedge clk) begin
        if (reset) begin
            pulse <= 1'b0;
            second <= 1'b0;
        end else begin
            pulse <= trigger & ~pulse | pulse & ~second;
            second <= pulse & ~second;
        end
    end

endmodule
