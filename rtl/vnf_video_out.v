`default_nettype none

module vnf_video_out (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       out_valid,
    input  wire [7:0] out_data,
    input  wire       out_first,
    input  wire       out_last,
    output reg        m_axis_tvalid,
    output reg  [7:0] m_axis_tdata,
    output reg        m_axis_tuser,
    output reg        m_axis_tlast
);

    // output flops at the pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 8'd0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else begin
            m_axis_tvalid <= out_valid;
            m_axis_tdata <= out_valid ? out_data : 8'd0;
            m_axis_tuser <= out_valid & out_first;
            m_axis_tlast <= out_valid & out_last;
        end
    end

endmodule

`default_nettype wire
