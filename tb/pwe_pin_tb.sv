// ============================================================================
// pwe_pin_tb.sv: testbench with the slices' error pins checked
// ============================================================================

`timescale 1ns/1ps

module pwe_pin_tb;

    pwe_tb bench ();

    // slice pins into the bench, which itself reads only the top's ports
    always @* begin
        bench.sts_pins = {bench.dut.u_slice3.sts_error, bench.dut.u_slice2.sts_error,
                          bench.dut.u_slice1.sts_error, bench.dut.u_slice0.sts_error};
    end

    initial begin
        bench.pins_on = 1'b1;
    end

endmodule
