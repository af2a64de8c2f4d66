`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    input  wire        clk0;
    input  wire        csb0;
    input  wire        web0;
    input  wire [3:0]  wmask0;
    input  wire [8:0]  addr0;
    input  wire [31:0] din0;
    output reg  [31:0] dout0;
    input  wire        clk1;
    input  wire        csb1;
    input  wire [8:0]  addr1;
    output reg  [31:0] dout1;

    reg [31:0] mem [0:511];

    // input registers
    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [8:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [8:0]  addr1_reg;

    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
    end

    // read data turns unknown at every rising edge
    // the assignments carry no delay, to keep simulation fast; a register
    // clocked on the same edge still takes the old data, as with the macro's
    // hold time of about 1 ns, and one clocked later sees the unknown value
    always @(posedge clk0) begin
        dout0 <= 32'bx;
    end

    always @(posedge clk1) begin
        dout1 <= 32'bx;
    end

    // port 0 write with byte mask
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (!csb1_reg && addr1_reg == addr0_reg) begin
                $error("%m: port 0 writes address %0d while port 1 reads it", addr0_reg);
            end
            if (wmask0_reg[0]) begin
                mem[addr0_reg][7:0] <= din0_reg[7:0];
            end
            if (wmask0_reg[1]) begin
                mem[addr0_reg][15:8] <= din0_reg[15:8];
            end
            if (wmask0_reg[2]) begin
                mem[addr0_reg][23:16] <= din0_reg[23:16];
            end
            if (wmask0_reg[3]) begin
                mem[addr0_reg][31:24] <= din0_reg[31:24];
            end
        end
    end

    // port 0 read
    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg) begin
            dout0 <= mem[addr0_reg];
        end
    end

    // port 1 read
    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1 <= mem[addr1_reg];
        end
    end

endmodule
