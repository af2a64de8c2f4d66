`default_nettype none

module vnf_block_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        reciprocal,
    input  wire [30:0] dividend,
    input  wire [22:0] divisor,
    output reg  [15:0] quotient,
    output reg         done
);

    reg [30:0] remainder;
    reg [32:0] shifted_divisor;
    reg [3:0]  bits_left;
    reg        running;

    // the filter needs quotient bits 10 to 0, the reciprocal bits 15 to 0
    wire [32:0] divisor_top = reciprocal ? {divisor[17:0], 15'd0} : {divisor, 10'd0};
    /* verilator lint_off UNUSEDSIGNAL */
    // bits 32:31 are zero whenever the divisor fits
    wire [33:0] difference = {3'd0, remainder} - {1'b0, shifted_divisor};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits = ~difference[33];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done <= 1'b0;
            bits_left <= 4'd0;
        end else begin
            done <= running & ~start & (bits_left == 4'd0);
            if (start) begin
                running <= 1'b1;
                bits_left <= reciprocal ? 4'd15 : 4'd10;
            end else if (running) begin
                if (bits_left == 4'd0) begin
                    running <= 1'b0;
                end else begin
                    bits_left <= bits_left - 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            remainder <= dividend;
            shifted_divisor <= divisor_top;
            quotient <= 16'd0;
        end else if (running) begin
            if (fits) begin
                remainder <= difference[30:0];
            end
            shifted_divisor <= {1'b0, shifted_divisor[32:1]};
            quotient <= {quotient[14:0], fits};
        end
    end

endmodule

`default_nettype wire
