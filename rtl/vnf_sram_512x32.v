`default_nettype none

module vnf_sram_512x32 (
    input  wire        clk,
    input  wire        en0,
    input  wire        we0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] wdata0,
    output wire [31:0] rdata0,
    input  wire        en1,
    input  wire [8:0]  addr1,
    output wire [31:0] rdata1
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~en0),
        .web0   (~we0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (wdata0),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~en1),
        .addr1  (addr1),
        .dout1  (macro_dout1)
    );

    // read in flight
    reg read_pending0;
    reg read_pending1;

    always @(posedge clk) begin
        read_pending0 <= en0 & ~we0;
        read_pending1 <= en1;
    end

    // capture beside the data pins
    // the macro drives dout after the falling edge and turns it unknown
    // shortly after the next rising edge, so it is sampled at that edge only
    reg [31:0] capture0;
    reg [31:0] capture1;

    always @(posedge clk) begin
        if (read_pending0) begin
            capture0 <= macro_dout0;
        end
    end

    always @(posedge clk) begin
        if (read_pending1) begin
            capture1 <= macro_dout1;
        end
    end

    assign rdata0 = capture0;
    assign rdata1 = capture1;

endmodule

`default_nettype wire
