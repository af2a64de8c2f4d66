`default_nettype none

module vnf_pyramid_stream #(
    parameter PERIOD = 4,
    parameter PHASE = 2
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       line_start,
    input  wire       line_stop,
    input  wire       enable,
    input  wire [8:0] words,
    output wire       issue,
    output wire [8:0] issue_word
);

    // word k is accessed in cycle PHASE + PERIOD * k of the line
    localparam [4:0] FIRST_WAIT = (PHASE > 1) ? PHASE - 2 : PERIOD - 1;
    localparam [4:0] LAST_WAIT = PERIOD - 1;

    reg       running;
    reg [4:0] wait_count;
    reg [8:0] count;

    wire first_now = line_start & enable & (PHASE == 1);
    wire later_now = ~line_start & running & (wait_count == 5'd0) & (count < words);

    assign issue = first_now | later_now;
    assign issue_word = line_start ? 9'd0 : count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            wait_count <= 5'd0;
            count <= 9'd0;
        end else if (line_start) begin
            running <= enable;
            wait_count <= FIRST_WAIT;
            count <= {8'd0, first_now};
        end else if (line_stop) begin
            running <= 1'b0;
        end else begin
            if (wait_count == 5'd0) begin
                wait_count <= LAST_WAIT;
            end else begin
                wait_count <= wait_count - 5'd1;
            end
            if (later_now) begin
                count <= count + 9'd1;
            end
        end
    end

endmodule

`default_nettype wire
