`default_nettype none

module vnf_pyramid_reader #(
    parameter WIDTH = 9,
    parameter PERIOD = 6,
    parameter PHASE = 3
) (
    input  wire               clk,
    input  wire [3:0]         line_phase,
    input  wire [3*WIDTH-1:0] read_data,
    output wire [WIDTH-1:0]   sample
);

    // the word read in cycle PHASE + PERIOD * k is captured two cycles later,
    // and its three samples follow each other every PERIOD / 3 cycles
    localparam [4:0] CAPTURE_PHASE = (PHASE + 2) % PERIOD;
    localparam [4:0] SHIFT = (PERIOD - (PHASE + 3) % PERIOD) % PERIOD;
    localparam [4:0] SAMPLE_CYCLES = PERIOD / 3;

    wire [4:0] period_phase = (PERIOD == 6 && line_phase >= 4'd6) ? {1'b0, line_phase} - 5'd6 : {1'b0, line_phase};
    wire [4:0] shifted = period_phase + SHIFT;
    wire [4:0] offset = (shifted >= PERIOD) ? shifted - PERIOD : shifted;

    reg [3*WIDTH-1:0] word;

    always @(posedge clk) begin
        if (period_phase == CAPTURE_PHASE) begin
            word <= read_data;
        end
    end

    assign sample = (offset >= 2 * SAMPLE_CYCLES) ? word[3*WIDTH-1:2*WIDTH] : ((offset >= SAMPLE_CYCLES) ? word[2*WIDTH-1:WIDTH] : word[WIDTH-1:0]);

endmodule

`default_nettype wire
