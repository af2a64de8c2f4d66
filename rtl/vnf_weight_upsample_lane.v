`default_nettype none

module vnf_weight_upsample_lane #(
    parameter STEP = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  blocks_x,
    input  wire [4:0]  blocks_y,
    input  wire        map_in_use,
    input  wire        line_begin,
    input  wire        start,
    input  wire [9:0]  row,
    input  wire        step,
    output reg         fetch_request,
    output reg         fetch_generation,
    input  wire        fetch_grant,
    input  wire        fetch_done,
    input  wire        fetch_done_generation,
    input  wire [12:0] fetch_value,
    output reg  [4:0]  block_row0,
    output reg  [4:0]  block_row1,
    output reg  [4:0]  row_fraction,
    output reg  [5:0]  block_column,
    output wire [7:0]  weight
);

    // vertical position of the row between block centres
    wire signed [10:0] centre_offset = $signed({1'b0, row}) - 11'sd16;
    wire [5:0]         row_block = centre_offset[10:5];
    wire               above_first = centre_offset[10];
    wire               below_last = ~above_first & (row_block >= {1'b0, blocks_y} - 6'd1);

    // column state
    reg               initialized;
    reg  [12:0]       next_value;
    reg  [12:0]       right_value;
    reg  signed [13:0] slope;
    reg  [17:0]       sum;
    reg  [4:0]        column_phase;

    wire [4:0]  phase_next = column_phase + STEP[4:0];
    wire        boundary = (phase_next == 5'd16);
    wire [17:0] slope_step = (STEP == 2) ? {{3{slope[13]}}, slope, 1'b0} : {{4{slope[13]}}, slope};
    wire [17:0] sum_step = sum + slope_step;
    wire [17:0] sum_boundary = {right_value, 5'd0};
    wire [17:0] sum_next = boundary ? sum_boundary : sum_step;

    wire [5:0]  last_column = blocks_x - 6'd1;
    wire        fresh_done = fetch_done & (fetch_done_generation == fetch_generation);
    wire        first_done = ~initialized & fresh_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_request <= 1'b0;
            fetch_generation <= 1'b0;
            initialized <= 1'b0;
            block_row0 <= 5'd0;
            block_row1 <= 5'd0;
            row_fraction <= 5'd0;
            block_column <= 6'd0;
        end else if (start) begin
            fetch_request <= map_in_use;
            fetch_generation <= ~fetch_generation;
            initialized <= 1'b0;
            block_column <= 6'd0;
            if (above_first) begin
                block_row0 <= 5'd0;
                block_row1 <= 5'd0;
                row_fraction <= 5'd0;
            end else if (below_last) begin
                block_row0 <= blocks_y - 5'd1;
                block_row1 <= blocks_y - 5'd1;
                row_fraction <= 5'd0;
            end else begin
                block_row0 <= row_block[4:0];
                block_row1 <= row_block[4:0] + 5'd1;
                row_fraction <= centre_offset[4:0];
            end
        end else if (line_begin) begin
            fetch_request <= 1'b0;
            initialized <= 1'b0;
        end else begin
            if (fetch_grant) begin
                fetch_request <= 1'b0;
            end

            // first column of the line, taken straight from the blend so
            // that the input lane is ready for its first step
            if (first_done) begin
                initialized <= 1'b1;
                fetch_request <= 1'b1;
                block_column <= 6'd1;
            end else if (initialized && step && boundary) begin
                fetch_request <= 1'b1;
                if (block_column != last_column) begin
                    block_column <= block_column + 6'd1;
                end
            end
        end
    end

    // fetched block column
    always @(posedge clk) begin
        if (fresh_done) begin
            next_value <= fetch_value;
        end
    end

    // interpolation across the line
    always @(posedge clk) begin
        if (start) begin
            column_phase <= 5'd0;
        end else if (first_done) begin
            right_value <= fetch_value;
            slope <= 14'sd0;
            sum <= {fetch_value, 5'd0};
        end else if (step) begin
            column_phase <= phase_next;
            sum <= sum_next;
            if (boundary) begin
                right_value <= next_value;
                slope <= $signed({1'b0, next_value}) - $signed({1'b0, right_value});
            end
        end
    end

    // the sum carries the rounding offset of the map values (512, for at
    // most 261,632 in 18 bits), so the weight is its top byte
    assign weight = sum[17:10];

endmodule

`default_nettype wire
