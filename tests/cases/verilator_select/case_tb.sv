`timescale 1ns/1ps

module case_tb;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        req_toggle = 1'b0;
    logic [2:0]  req_index = '0;
    logic [9:0]  req_data = '0;
    logic        resp_toggle;
    logic [79:0] coefficients;
    logic [79:0] expected = '0;
    int          errors = 0;

    case_bank dut (
        .clk          (clk),
        .rst          (rst),
        .req_toggle   (req_toggle),
        .req_index    (req_index),
        .req_data     (req_data),
        .resp_toggle  (resp_toggle),
        .coefficients (coefficients)
    );

    always #0.4444 clk = ~clk;

    task automatic write_coef(int index, logic [9:0] value);
        logic seen;
        @(negedge clk);
        req_index = 3'(index);
        req_data = value;
        seen = resp_toggle;
        req_toggle = !req_toggle;
        wait (resp_toggle != seen);
        expected[10*index +: 10] = value;
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (int round = 0; round < 3; round++) begin
            for (int k = 0; k < 8; k++) write_coef(k, 10'(97 * (round + 1) + 31 * k));
        end
        repeat (4) @(negedge clk);
        for (int k = 0; k < 8; k++) begin
            if (coefficients[10*k +: 10] !== expected[10*k +: 10]) begin
                $display("coefficient %0d is %h, expected %h", k, coefficients[10*k +: 10], expected[10*k +: 10]);
                errors++;
            end
        end
        if (errors == 0) $display("CASE BENCH PASS");
        else $display("CASE BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
