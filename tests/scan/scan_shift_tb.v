`timescale 1ns/1ps
`default_nettype none

module scan_shift_tb;

    reg         pix_clk = 1'b0;
    reg         cfg_clk = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire        s_axis_tready;
    wire [7:0]  m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    // shift mode, resets released, functional inputs at rest
    nolana_vnf dut (
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tuser  (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (1'b1),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (6'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .pix_clk       (pix_clk),
        .pix_rst_n     (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // chain lengths and the flop order written by the stitching
    `include "scan_chains.vh"

    localparam PERIOD = 40;
    localparam CYCLES = LONGEST + 32;

    reg [CYCLES-1:0] pattern [0:7];
    integer chain;
    integer cycle;
    integer errors = 0;
    integer seed = 7;

    function integer length_of(input integer index);
        length_of = LENGTHS[index * 32 +: 32];
    endfunction

    // after the edge of cycle c the flop at position k holds the bit shifted
    // in at cycle c - k
    task check_flop(input integer index, input integer position, input integer at, input value);
        if (value !== pattern[index][at - position]) begin
            if (errors < 20) $display("ERROR chain %0d position %0d after cycle %0d holds %b, expected %b", index, position, at, value, pattern[index][at - position]);
            errors = errors + 1;
        end
    endtask

    initial begin
        for (chain = 0; chain < 8; chain = chain + 1)
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
                pattern[chain][cycle] = $random(seed);

        // both clocks rise at 20 ns in every 40 ns cycle. Inputs change at
        // the falling edge and scan_out is sampled just before the rise.
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < 8; chain = chain + 1)
                scan_in[chain] = pattern[chain][cycle];
            #(PERIOD / 2 - 1);
            for (chain = 0; chain < 8; chain = chain + 1) begin
                if (cycle >= length_of(chain) && scan_out[chain] !== pattern[chain][cycle - length_of(chain)]) begin
                    if (errors < 20) $display("ERROR scan_out[%0d] at cycle %0d is %b, expected %b", chain, cycle, scan_out[chain], pattern[chain][cycle - length_of(chain)]);
                    errors = errors + 1;
                end
            end
            #1;
            pix_clk = 1'b1;
            cfg_clk = 1'b1;
            #5;
            if (cycle >= LONGEST - 1) check_flops(cycle);
            #(PERIOD / 2 - 5);
            pix_clk = 1'b0;
            cfg_clk = 1'b0;
        end

        if (errors == 0) $display("SCAN PASS %0d chains, %0d flops, %0d cycles", 8, TOTAL, CYCLES);
        else $display("SCAN FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
