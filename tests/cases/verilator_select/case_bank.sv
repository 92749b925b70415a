module case_bank (
    input  logic        clk,
    input  logic        rst,
    input  logic        req_toggle,
    input  logic [2:0]  req_index,
    input  logic [9:0]  req_data,
    output logic        resp_toggle,
    output logic [79:0] coefficients
);

    typedef enum logic [1:0] {
        STEP_WAIT,
        STEP_DECODE,
        STEP_EXECUTE
    } step_t;

    step_t      step;
    logic       request_seen;
    logic       request_new;
    logic       request_clock;
    logic       decode_clock;
    logic       shadow_clock;
    logic [2:0] index;
    logic [9:0] data;
    logic [2:0] coef_index;
    logic       write;

    assign request_new = step == STEP_WAIT && req_toggle != request_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            step         <= STEP_WAIT;
            request_seen <= 1'b0;
            resp_toggle  <= 1'b0;
        end else begin
            case (step)
                STEP_WAIT:    if (request_new) step <= STEP_DECODE;
                STEP_DECODE:  step <= STEP_EXECUTE;
                default:      step <= STEP_WAIT;
            endcase
            if (request_new) request_seen <= req_toggle;
            if (step == STEP_EXECUTE) resp_toggle <= !resp_toggle;
        end
    end

    // request bank
    case_icg u_request_gate (.GCLK(request_clock), .ENA(request_new), .SE(1'b0), .CLK(clk));

    always_ff @(posedge request_clock) begin
        index <= req_index;
        data  <= req_data;
    end

    // decode bank
    case_icg u_decode_gate (.GCLK(decode_clock), .ENA(step == STEP_DECODE), .SE(1'b0), .CLK(clk));

    always_ff @(posedge decode_clock) begin
        coef_index <= index;
    end

    assign write = step == STEP_EXECUTE;

    // shadow bank
    case_icg u_shadow_gate (.GCLK(shadow_clock), .ENA(write || rst), .SE(1'b0), .CLK(clk));

    always_ff @(posedge shadow_clock) begin
        if (rst) begin
            coefficients <= '0;
        end else if (write) begin
            coefficients[10*coef_index +: 10] <= data;
        end
    end

endmodule
