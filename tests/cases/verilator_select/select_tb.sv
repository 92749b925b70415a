`timescale 1ns/1ps

module select_tb;

    logic [9:0]  value = 10'h2a5;
    logic [33:0] base;
    logic [79:0] picked;
    int          errors = 0;

    // the form that Yosys writes for coefficients[10*index +: 10] <= value: a select that starts below bit 0
    assign picked = value[$signed(base) +: 80];

    initial begin
        for (int k = 0; k < 8; k++) begin
            base = -34'(10 * k);
            #1;
            if (picked[10*k +: 10] !== value) begin
                $display("base %0d: bits %0d and up are %h, expected %h", -10 * k, 10 * k, picked[10*k +: 10], value);
                errors++;
            end
        end
        if (errors == 0) $display("SELECT PASS");
        else $display("SELECT FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
