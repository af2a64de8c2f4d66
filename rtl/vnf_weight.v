`default_nettype none

module vnf_weight (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               frame_abort,
    input  wire               reciprocal_start,
    input  wire [7:0]         frame_airlight,
    output reg                reciprocal_busy,

    input  wire [7:0]         omega,
    input  wire [8:0]         t_high,
    input  wire [7:0]         weight_gain,
    input  wire [7:0]         nir_min,

    input  wire               dark_valid,
    input  wire [5:0]         dark_block,
    input  wire [7:0]         dark,
    input  wire [7:0]         dark_mean_y,
    input  wire [7:0]         dark_mean_n,
    output wire               weight_busy,

    output wire               multiply_start,
    output wire               multiply_wide,
    output wire signed [24:0] multiply_a,
    output wire [15:0]        multiply_b,
    /* verilator lint_off UNUSEDSIGNAL */
    // the weight products fit in 32 bits of the shared product
    input  wire signed [40:0] product,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire               divide_start,
    output wire [30:0]        dividend,
    output wire [22:0]        divisor,
    input  wire [15:0]        quotient,
    input  wire               divide_done,

    output reg                weight_valid,
    output reg  [5:0]         weight_block,
    output reg  [7:0]         weight_guide,
    output reg  [7:0]         weight_raw
);

    // reciprocal of the frame airlight
    reg [15:0] reciprocal;

    assign divide_start = reciprocal_start;
    assign dividend = 31'd65535;
    assign divisor = (frame_airlight == 8'd0) ? 23'd1 : {15'd0, frame_airlight};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal_busy <= 1'b0;
        end else if (frame_abort) begin
            reciprocal_busy <= 1'b0;
        end else if (reciprocal_start) begin
            reciprocal_busy <= 1'b1;
        end else if (divide_done) begin
            reciprocal_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reciprocal_busy && divide_done) begin
            reciprocal <= quotient;
        end
    end

    // block program
    reg [3:0] step;
    reg       running;
    reg [7:0] held_dark;
    reg [7:0] held_mean_n;
    reg [8:0] transmission;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 4'd0;
            weight_valid <= 1'b0;
        end else if (frame_abort) begin
            running <= 1'b0;
            weight_valid <= 1'b0;
        end else begin
            weight_valid <= running & (step == 4'd11);
            if (dark_valid) begin
                running <= 1'b1;
                step <= 4'd0;
            end else if (running) begin
                step <= step + 4'd1;
                if (step == 4'd11) begin
                    running <= 1'b0;
                end
            end
        end
    end

    assign weight_busy = running | weight_valid;

    // omega * dark, then times the reciprocal, then the gain
    assign multiply_start = running & ((step == 4'd0) | (step == 4'd3) | (step == 4'd8));
    assign multiply_wide = (step == 4'd3);
    assign multiply_a = (step == 4'd0) ? {17'd0, held_dark} :
                        (step == 4'd3) ? {9'd0, product[15:0]} :
                        {16'd0, t_high} - {16'd0, transmission};
    assign multiply_b = (step == 4'd0) ? {8'd0, omega} :
                        (step == 4'd3) ? reciprocal :
                        {8'd0, weight_gain};

    wire [15:0] scaled = product[31:16];
    wire [8:0]  scaled_limit = (scaled > 16'd256) ? 9'd256 : scaled[8:0];
    wire [12:0] gained = product[16:4];
    wire        no_weight = (transmission >= t_high) | (held_mean_n < nir_min);

    always @(posedge clk) begin
        if (dark_valid) begin
            held_dark <= dark;
            held_mean_n <= dark_mean_n;
            weight_block <= dark_block;
            weight_guide <= dark_mean_y;
        end
        if (running && step == 4'd7) begin
            transmission <= 9'd256 - scaled_limit;
        end
        if (running && step == 4'd11) begin
            weight_raw <= no_weight ? 8'd0 : ((gained > 13'd255) ? 8'd255 : gained[7:0]);
        end
    end

endmodule

`default_nettype wire
