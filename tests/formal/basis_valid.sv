module basis_valid_check #(
    parameter int MEMORY_DEPTH = 4
) (
    input logic                         clk,
    input logic                         rst,
    input logic                         scan_en,
    input logic                         start,
    input logic                         abort,
    input logic                         loop,
    input logic [15:0]                  gap,
    input logic [15:0]                  ack_limit,
    input logic [31:0]                  round_limit,
    input logic                         frz_ack,
    input logic                         cap_done,
    input logic [5:0]                   mu_c,
    input logic [3:0]                   mu_t,
    input logic [15:0]                  tbl_limit,
    input logic [2*MEMORY_DEPTH*10-1:0] active_coef,
    input logic [31:0]                  cap_rd_code,
    input logic [31:0]                  cap_rd_res,
    input logic                         tbl_rd_ok,
    input logic [6:0]                   tbl_rd_addr,
    input logic [63:0]                  tbl_rd_data
);

    localparam int TERMS = 2 * MEMORY_DEPTH;

    // state codes of dpd_seq
    localparam logic [2:0] SEQ_IDLE      = 3'd0;
    localparam logic [2:0] SEQ_WAIT      = 3'd1;
    localparam logic [2:0] SEQ_REQUEST   = 3'd2;
    localparam logic [2:0] SEQ_CAPTURE   = 3'd3;
    localparam logic [2:0] SEQ_CORRELATE = 3'd4;
    localparam logic [2:0] SEQ_UPDATE    = 3'd5;
    localparam logic [2:0] SEQ_COMMIT    = 3'd6;

    // state codes of dpd_adapt
    localparam logic [2:0] ENG_IDLE      = 3'd0;
    localparam logic [2:0] ENG_CORRELATE = 3'd1;
    localparam logic [2:0] ENG_RESOLVE   = 3'd2;
    localparam logic [2:0] ENG_NOTIFY    = 3'd3;
    localparam logic [2:0] ENG_UPDATE    = 3'd4;

    logic [2:0] seq_state;
    logic       corr_start;
    logic       upd_start;
    logic       restore;
    logic       eng_stop;
    logic       corr_done;
    logic       upd_done;
    logic       tbl_timeout;

    // units connected as in dpd_top. The other inputs are free in every cycle, which covers whatever
    // the registers, ports, captures and tables drive there, so what holds here holds in the block.
    /* verilator lint_off PINCONNECTEMPTY */
    dpd_seq u_seq (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .abort       (abort),
        .loop        (loop),
        .gap         (gap),
        .ack_limit   (ack_limit),
        .round_limit (round_limit),
        .frz_ack     (frz_ack),
        .cap_done    (cap_done),
        .corr_done   (corr_done),
        .upd_done    (upd_done),
        .tbl_timeout (tbl_timeout),
        .frz_req     (),
        .state       (seq_state),
        .pair        (),
        .cause       (),
        .rounds      (),
        .idle        (),
        .cap_start   (),
        .cap_stop    (),
        .corr_start  (corr_start),
        .upd_start   (upd_start),
        .eng_stop    (eng_stop),
        .commit      (),
        .restore     (restore),
        .evt_done    (),
        .evt_abort   (),
        .loop_clear  ()
    );

    dpd_adapt #(
        .MEMORY_DEPTH (MEMORY_DEPTH)
    ) u_adapt (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .corr_start   (corr_start),
        .upd_start    (upd_start),
        .stop         (eng_stop),
        .mu_c         (mu_c),
        .mu_t         (mu_t),
        .tbl_limit    (tbl_limit),
        .active_coef  (active_coef),
        .cap_rd_code  (cap_rd_code),
        .cap_rd_res   (cap_rd_res),
        .tbl_rd_ok    (tbl_rd_ok),
        .tbl_rd_addr  (tbl_rd_addr),
        .tbl_rd_data  (tbl_rd_data),
        .corr_done    (corr_done),
        .upd_done     (upd_done),
        .tbl_timeout  (tbl_timeout),
        .cap_en       (),
        .cap_addr     (),
        .new_coef_we  (),
        .new_coef     (),
        .tbl_alt_en   (),
        .tbl_alt_addr (),
        .tbl_wr_en    (),
        .tbl_wr_addr  (),
        .tbl_wr_data  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic [2:0] engine_state;
    logic       starting;
    logic       residue_valid;
    logic [2:0] square_valid;
    logic [3:0] step;
    logic [2:0] stage_valid;

    assign engine_state  = u_adapt.state;
    assign starting      = u_adapt.starting;
    assign residue_valid = u_adapt.residue_valid;
    assign square_valid  = u_adapt.square_valid;
    assign step          = u_adapt.step;
    assign stage_valid   = u_adapt.stage_valid;

    // a sample dropped by a clear at the last square stage, were it kept, would reach last_product
    // two cycles on, and must then find the engine cleared again or outside CORRELATE
    logic clear;
    logic dropped;
    logic dropped_kept;

    assign clear = rst || u_adapt.quit || starting;

    always_ff @(posedge clk) begin
        dropped      <= clear && square_valid[2];
        dropped_kept <= dropped && !clear;
    end

    // the first cycle is a reset from an unknown state
    logic checked = 1'b0;

    always_ff @(posedge clk) begin
        checked <= 1'b1;
    end

    always_comb begin
        if (!checked) begin
            assume (rst);
        end
    end

    always_comb begin
        if (checked) begin
            // engine stream drained outside CORRELATE and RESOLVE
            engine_code: assert (engine_state <= ENG_UPDATE);
            if (engine_state == ENG_IDLE || engine_state == ENG_NOTIFY || engine_state == ENG_UPDATE) begin
                stream_empty: assert (!residue_valid && square_valid == 3'b000);
            end

            // RESOLVE lasts at least three cycles, the time the stream takes to drain
            if (engine_state == ENG_RESOLVE) begin
                step_limit: assert (step <= 4'(TERMS));
                stage_first: assert (!stage_valid[0] || step >= 4'd1);
                stage_second: assert (!stage_valid[1] || step >= 4'd2);
                stage_third: assert (!stage_valid[2] || step >= 4'd3);
                drain_residue: assert (!residue_valid || step == 4'd0);
                drain_first: assert (!square_valid[0] || step <= 4'd1);
                drain_second: assert (!square_valid[1] || step <= 4'd2);
                drain_third: assert (!square_valid[2] || step <= 4'd3);
            end

            done_idle: assert (!(corr_done || upd_done) || engine_state == ENG_IDLE);

            // sequencer
            seq_code: assert (seq_state <= SEQ_COMMIT);
            restore_idle: assert (!restore || seq_state == SEQ_IDLE);
            corr_start_state: assert (!corr_start || seq_state == SEQ_CORRELATE);
            upd_start_state: assert (!upd_start || seq_state == SEQ_UPDATE);

            // engine at rest while the sequencer has no work for it
            if (seq_state == SEQ_WAIT || seq_state == SEQ_REQUEST || seq_state == SEQ_CAPTURE
                || seq_state == SEQ_COMMIT || (seq_state == SEQ_IDLE && !restore)) begin
                engine_rest: assert (engine_state == ENG_IDLE && !corr_done && !upd_done);
            end
            start_after_done: assert (!starting || !(corr_done || upd_done));

            // no start meets a sample in the last square stage
            start_stream_empty: assert (!(corr_start || upd_start) || !square_valid[2]);
            dropped_unseen: assert (!dropped_kept || clear || engine_state != ENG_CORRELATE);
        end
    end

endmodule
