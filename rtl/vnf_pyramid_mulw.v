`default_nettype none

module vnf_pyramid_mulw #(
    parameter VALUE_BITS = 9,
    parameter RESULT_BITS = 9
) (
    input  wire [7:0]                    weight,
    input  wire signed [VALUE_BITS-1:0]  value,
    output wire signed [RESULT_BITS-1:0] result
);

    wire signed [VALUE_BITS+8:0] product = $signed({1'b0, weight}) * value;

    /* verilator lint_off UNUSEDSIGNAL */
    // the weight is at most 255, so the rounded product fits RESULT_BITS above the fraction
    wire signed [VALUE_BITS+8:0] rounded = product + 128;
    /* verilator lint_on UNUSEDSIGNAL */

    assign result = rounded[RESULT_BITS+7:8];

endmodule

`default_nettype wire
