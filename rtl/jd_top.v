// Joint detection block of the TD-SCDMA handset modem.
module jd_top #(
    parameter LANES = 2
) (
    input  wire        clk_core,
    input  wire        clk_cfg,
    input  wire        rst_core_n,
    input  wire        rst_cfg_n,
    input  wire [31:0] fe_data,
    input  wire        fe_valid,
    output wire        fe_ready,
    output wire [63:0] sym_data,
    output wire        sym_valid,
    output wire        sym_last,
    input  wire        sym_ready,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // RESETS
    wire core_reset;
    wire cfg_reset;

    jd_reset_sync u_rst_core (
        .clk        (clk_core),
        .reset_n_in (rst_core_n),
        .scan_mode  (scan_mode),
        .reset      (core_reset)
    );

    jd_reset_sync u_rst_cfg (
        .clk        (clk_cfg),
        .reset_n_in (rst_cfg_n),
        .scan_mode  (scan_mode),
        .reset      (cfg_reset)
    );

    // RESET DISTRIBUTION
    // Each unit takes the synchronized reset from a flop of its own, which
    // the placer puts among the unit's flops, so that no reset net spans the
    // die within one cycle. The copies are marked keep because synthesis
    // would otherwise merge them into one flop. All of them run on the
    // ungated clocks, so their timing does not depend on a gate.
    reg input_reset;
    reg seq_reset;
    reg gate_reset;
    reg event_reset;
    reg output_reset;
    reg corr_reset;
    reg solver_reset;
    reg regs_reset;
    reg status_reset;

    (* keep *)
    always @(posedge clk_core) begin
        input_reset <= core_reset;
    end

    (* keep *)
    always @(posedge clk_core) begin
        seq_reset <= core_reset;
    end

    (* keep *)
    always @(posedge clk_core) begin
        gate_reset <= core_reset;
    end

    (* keep *)
    always @(posedge clk_core) begin
        event_reset <= core_reset;
    end

    (* keep *)
    always @(posedge clk_core) begin
        output_reset <= core_reset;
    end

    (* keep *)
    always @(posedge clk_core) begin
        corr_reset <= core_reset;
    end

    (* keep *)
    always @(posedge clk_core) begin
        solver_reset <= core_reset;
    end

    (* keep *)
    always @(posedge clk_cfg) begin
        regs_reset <= cfg_reset;
    end

    (* keep *)
    always @(posedge clk_cfg) begin
        status_reset <= cfg_reset;
    end

    // CLOCK GATES
    wire corr_enable;
    wire solver_enable;
    wire output_enable;
    wire corr_clk;
    wire solver_clk;
    wire output_clk;

    jd_clock_gate u_cg_corr (
        .clk         (clk_core),
        .enable      (corr_enable),
        .test_enable (scan_en),
        .gated_clk   (corr_clk)
    );

    jd_clock_gate u_cg_solver (
        .clk         (clk_core),
        .enable      (solver_enable),
        .test_enable (scan_en),
        .gated_clk   (solver_clk)
    );

    jd_clock_gate u_cg_output (
        .clk         (clk_core),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // SCAN
    assign scan_out = 8'd0;

    // PARAMETER SETS AND STATUS
    wire [4:0]  active_codes;
    wire [15:0] active_threshold;
    wire [2:0]  active_row_limit;
    wire [4:0]  slot_codes;
    wire [15:0] slot_threshold;
    wire [2:0]  slot_row_limit;
    wire        slot_pair;
    wire        slot_done;
    wire        slot_open;
    wire        frame_error;
    wire [1:0]  pair_busy;
    wire        gram_owned;
    wire [4:0]  codes;
    wire [15:0] threshold;
    wire [2:0]  row_limit;
    wire        busy;
    wire [2:0]  frozen_row;
    wire        event_slot;
    wire        event_frame_error;
    wire        event_pivot;

    // PHASE CONTROL
    wire        corr_start;
    wire        corr_pair;
    wire        corr_done;
    wire        solver_start;
    wire        solver_fact_done;
    wire        solver_done;
    wire [2:0]  solver_frozen_row;
    wire        solver_pivot;
    wire        output_start;
    wire        output_done;

    // MEMORY REQUESTS OF THE INPUT
    wire        input_chip0_men;
    wire [8:0]  input_chip0_addr;
    wire [31:0] input_chip0_wdata;
    wire        input_chip1_men;
    wire [8:0]  input_chip1_addr;
    wire [31:0] input_chip1_wdata;
    wire        input_chip2_men;
    wire [8:0]  input_chip2_addr;
    wire [31:0] input_chip2_wdata;
    wire        input_chip3_men;
    wire [8:0]  input_chip3_addr;
    wire [31:0] input_chip3_wdata;
    wire        input_gram_men;
    wire [8:0]  input_gram_addr;
    wire [31:0] input_gram_wdata;

    // MEMORY REQUESTS OF THE CORRELATOR
    wire        corr_chip0_men;
    wire [8:0]  corr_chip0_addr;
    wire        corr_chip1_men;
    wire [8:0]  corr_chip1_addr;
    wire        corr_chip2_men;
    wire [8:0]  corr_chip2_addr;
    wire        corr_chip3_men;
    wire [8:0]  corr_chip3_addr;
    wire        corr_gram_men;
    wire        corr_gram_wen;
    wire [8:0]  corr_gram_addr;
    wire [63:0] corr_gram_wdata;
    wire [63:0] corr_gram_wmask;
    wire        corr_sym_men;
    wire        corr_sym_wen;
    wire [8:0]  corr_sym_addr;
    wire [63:0] corr_sym_wdata;
    wire [63:0] corr_sym_wmask;

    // MEMORY REQUESTS OF THE SOLVER
    wire        solver_gram_men;
    wire [8:0]  solver_gram_addr;
    wire        solver_fact0_men;
    wire        solver_fact0_wen;
    wire [8:0]  solver_fact0_addr;
    wire [63:0] solver_fact0_wdata;
    wire [63:0] solver_fact0_wmask;
    wire        solver_fact1_men;
    wire        solver_fact1_wen;
    wire [8:0]  solver_fact1_addr;
    wire [63:0] solver_fact1_wdata;
    wire [63:0] solver_fact1_wmask;
    wire        solver_sym_men;
    wire        solver_sym_wen;
    wire [8:0]  solver_sym_addr;
    wire [63:0] solver_sym_wdata;
    wire [63:0] solver_sym_wmask;

    // MEMORY REQUESTS OF THE OUTPUT
    wire        output_sym_men;
    wire [8:0]  output_sym_addr;

    // READ DATA
    wire [31:0] chip0_rdata;
    wire [31:0] chip1_rdata;
    wire [31:0] chip2_rdata;
    wire [31:0] chip3_rdata;
    wire [63:0] gram_rdata;
    wire [63:0] fact0_rdata;
    wire [63:0] fact1_rdata;
    wire [63:0] sym_rdata;

    // UNITS
    jd_input u_input (
        .clk              (clk_core),
        .reset            (input_reset),
        .fe_data          (fe_data),
        .fe_valid         (fe_valid),
        .fe_ready         (fe_ready),
        .active_codes     (active_codes),
        .active_threshold (active_threshold),
        .active_row_limit (active_row_limit),
        .pair_busy        (pair_busy),
        .gram_owned       (gram_owned),
        .slot_open        (slot_open),
        .frame_error      (frame_error),
        .slot_done        (slot_done),
        .slot_pair        (slot_pair),
        .slot_codes       (slot_codes),
        .slot_threshold   (slot_threshold),
        .slot_row_limit   (slot_row_limit),
        .chip0_men        (input_chip0_men),
        .chip0_addr       (input_chip0_addr),
        .chip0_wdata      (input_chip0_wdata),
        .chip1_men        (input_chip1_men),
        .chip1_addr       (input_chip1_addr),
        .chip1_wdata      (input_chip1_wdata),
        .chip2_men        (input_chip2_men),
        .chip2_addr       (input_chip2_addr),
        .chip2_wdata      (input_chip2_wdata),
        .chip3_men        (input_chip3_men),
        .chip3_addr       (input_chip3_addr),
        .chip3_wdata      (input_chip3_wdata),
        .gram_men         (input_gram_men),
        .gram_addr        (input_gram_addr),
        .gram_wdata       (input_gram_wdata)
    );

    jd_corr u_corr (
        .clk         (corr_clk),
        .ungated_clk (clk_core),
        .reset       (corr_reset),
        .start       (corr_start),
        .codes       (codes),
        .pair        (corr_pair),
        .done        (corr_done),
        .gram_men    (corr_gram_men),
        .gram_wen    (corr_gram_wen),
        .gram_addr   (corr_gram_addr),
        .gram_wdata  (corr_gram_wdata),
        .gram_wmask  (corr_gram_wmask),
        .gram_rdata  (gram_rdata),
        .chip0_men   (corr_chip0_men),
        .chip0_addr  (corr_chip0_addr),
        .chip0_rdata (chip0_rdata),
        .chip1_men   (corr_chip1_men),
        .chip1_addr  (corr_chip1_addr),
        .chip1_rdata (chip1_rdata),
        .chip2_men   (corr_chip2_men),
        .chip2_addr  (corr_chip2_addr),
        .chip2_rdata (chip2_rdata),
        .chip3_men   (corr_chip3_men),
        .chip3_addr  (corr_chip3_addr),
        .chip3_rdata (chip3_rdata),
        .sym_men     (corr_sym_men),
        .sym_wen     (corr_sym_wen),
        .sym_addr    (corr_sym_addr),
        .sym_wdata   (corr_sym_wdata),
        .sym_wmask   (corr_sym_wmask)
    );

    jd_solver #(
        .LANES (LANES)
    ) u_solver (
        .clk         (solver_clk),
        .ungated_clk (clk_core),
        .unit_enable (solver_enable),
        .reset       (solver_reset),
        .scan_en     (scan_en),
        .start       (solver_start),
        .codes       (codes),
        .threshold   (threshold),
        .row_limit   (row_limit),
        .fact_done   (solver_fact_done),
        .done        (solver_done),
        .frozen_row  (solver_frozen_row),
        .pivot       (solver_pivot),
        .gram_men    (solver_gram_men),
        .gram_addr   (solver_gram_addr),
        .gram_rdata  (gram_rdata),
        .fact0_men   (solver_fact0_men),
        .fact0_wen   (solver_fact0_wen),
        .fact0_addr  (solver_fact0_addr),
        .fact0_wdata (solver_fact0_wdata),
        .fact0_wmask (solver_fact0_wmask),
        .fact0_rdata (fact0_rdata),
        .fact1_men   (solver_fact1_men),
        .fact1_wen   (solver_fact1_wen),
        .fact1_addr  (solver_fact1_addr),
        .fact1_wdata (solver_fact1_wdata),
        .fact1_wmask (solver_fact1_wmask),
        .fact1_rdata (fact1_rdata),
        .sym_men     (solver_sym_men),
        .sym_wen     (solver_sym_wen),
        .sym_addr    (solver_sym_addr),
        .sym_wdata   (solver_sym_wdata),
        .sym_wmask   (solver_sym_wmask),
        .sym_rdata   (sym_rdata)
    );

    jd_output u_output (
        .clk       (output_clk),
        .reset     (output_reset),
        .start     (output_start),
        .codes     (codes),
        .done      (output_done),
        .sym_men   (output_sym_men),
        .sym_addr  (output_sym_addr),
        .sym_rdata (sym_rdata),
        .sym_data  (sym_data),
        .sym_valid (sym_valid),
        .sym_last  (sym_last),
        .sym_ready (sym_ready)
    );

    jd_seq u_seq (
        .clk               (clk_core),
        .reset             (seq_reset),
        .gate_reset        (gate_reset),
        .event_reset       (event_reset),
        .slot_open         (slot_open),
        .frame_error       (frame_error),
        .slot_done         (slot_done),
        .slot_pair         (slot_pair),
        .slot_codes        (slot_codes),
        .slot_threshold    (slot_threshold),
        .slot_row_limit    (slot_row_limit),
        .pair_busy         (pair_busy),
        .gram_owned        (gram_owned),
        .codes             (codes),
        .threshold         (threshold),
        .row_limit         (row_limit),
        .corr_start        (corr_start),
        .corr_pair         (corr_pair),
        .corr_done         (corr_done),
        .solver_start      (solver_start),
        .solver_fact_done  (solver_fact_done),
        .solver_done       (solver_done),
        .solver_frozen_row (solver_frozen_row),
        .solver_pivot      (solver_pivot),
        .output_start      (output_start),
        .output_done       (output_done),
        .corr_enable       (corr_enable),
        .solver_enable     (solver_enable),
        .output_enable     (output_enable),
        .busy              (busy),
        .frozen_row        (frozen_row),
        .event_slot        (event_slot),
        .event_frame_error (event_frame_error),
        .event_pivot       (event_pivot)
    );

    jd_regs u_regs (
        .clk               (clk_cfg),
        .reset             (regs_reset),
        .status_reset      (status_reset),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .busy              (busy),
        .frozen_row        (frozen_row),
        .event_slot        (event_slot),
        .event_frame_error (event_frame_error),
        .event_pivot       (event_pivot),
        .active_codes      (active_codes),
        .active_threshold  (active_threshold),
        .active_row_limit  (active_row_limit)
    );

    // CHIP BUFFERS
    // The input only writes the chip buffers and the correlator only reads
    // them, so the input's men doubles as write enable and bit mask.
    jd_sram_512x32 u_chip0 (
        .clk   (clk_core),
        .men   (input_chip0_men | corr_chip0_men),
        .wen   (input_chip0_men),
        .addr  (input_chip0_addr | corr_chip0_addr),
        .wdata (input_chip0_wdata),
        .wmask ({32{input_chip0_men}}),
        .rdata (chip0_rdata)
    );

    jd_sram_512x32 u_chip1 (
        .clk   (clk_core),
        .men   (input_chip1_men | corr_chip1_men),
        .wen   (input_chip1_men),
        .addr  (input_chip1_addr | corr_chip1_addr),
        .wdata (input_chip1_wdata),
        .wmask ({32{input_chip1_men}}),
        .rdata (chip1_rdata)
    );

    jd_sram_512x32 u_chip2 (
        .clk   (clk_core),
        .men   (input_chip2_men | corr_chip2_men),
        .wen   (input_chip2_men),
        .addr  (input_chip2_addr | corr_chip2_addr),
        .wdata (input_chip2_wdata),
        .wmask ({32{input_chip2_men}}),
        .rdata (chip2_rdata)
    );

    jd_sram_512x32 u_chip3 (
        .clk   (clk_core),
        .men   (input_chip3_men | corr_chip3_men),
        .wen   (input_chip3_men),
        .addr  (input_chip3_addr | corr_chip3_addr),
        .wdata (input_chip3_wdata),
        .wmask ({32{input_chip3_men}}),
        .rdata (chip3_rdata)
    );

    // GRAM STORE
    jd_sram_512x64 u_gram (
        .clk   (clk_core),
        .men   (input_gram_men | corr_gram_men | solver_gram_men),
        .wen   (input_gram_men | corr_gram_wen),
        .addr  (input_gram_addr | corr_gram_addr | solver_gram_addr),
        .wdata ({32'd0, input_gram_wdata} | corr_gram_wdata),
        .wmask ({32'd0, {32{input_gram_men}}} | corr_gram_wmask),
        .rdata (gram_rdata)
    );

    // FACTOR BANKS
    jd_sram_512x64 u_fact0 (
        .clk   (clk_core),
        .men   (solver_fact0_men),
        .wen   (solver_fact0_wen),
        .addr  (solver_fact0_addr),
        .wdata (solver_fact0_wdata),
        .wmask (solver_fact0_wmask),
        .rdata (fact0_rdata)
    );

    jd_sram_512x64 u_fact1 (
        .clk   (clk_core),
        .men   (solver_fact1_men),
        .wen   (solver_fact1_wen),
        .addr  (solver_fact1_addr),
        .wdata (solver_fact1_wdata),
        .wmask (solver_fact1_wmask),
        .rdata (fact1_rdata)
    );

    // SYMBOL STORE
    jd_sram_512x64 u_sym (
        .clk   (clk_core),
        .men   (corr_sym_men | solver_sym_men | output_sym_men),
        .wen   (corr_sym_wen | solver_sym_wen),
        .addr  (corr_sym_addr | solver_sym_addr | output_sym_addr),
        .wdata (corr_sym_wdata | solver_sym_wdata),
        .wmask (corr_sym_wmask | solver_sym_wmask),
        .rdata (sym_rdata)
    );

    // ONE USER PER MACRO
    // The correlator's and solver's requests come from arbitrary state until
    // the cycle after their group stage takes the reset, so the check waits
    // for the unit stage as well.
    always @(posedge clk_core) begin
        if (!core_reset && !corr_reset && !solver_reset) begin
            assert (!(input_chip0_men && corr_chip0_men));
            assert (!(input_chip1_men && corr_chip1_men));
            assert (!(input_chip2_men && corr_chip2_men));
            assert (!(input_chip3_men && corr_chip3_men));
            assert (!(input_gram_men && corr_gram_men) && !(input_gram_men && solver_gram_men) && !(corr_gram_men && solver_gram_men));
            assert (!(corr_sym_men && solver_sym_men) && !(corr_sym_men && output_sym_men) && !(solver_sym_men && output_sym_men));
        end
    end

endmodule
