`default_nettype none

module vnf_guided_filter (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               frame_abort,
    input  wire [19:0]        gf_eps,

    input  wire               pass_start,
    input  wire               pass_second,
    /* verilator lint_off UNUSEDSIGNAL */
    // the neighbour rows only select ring slots
    input  wire [4:0]         row_above,
    input  wire [4:0]         row,
    input  wire [4:0]         row_below,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [5:0]         block_count,
    output reg                pass_done,

    input  wire               weight_valid,
    input  wire [5:0]         weight_block,
    input  wire [7:0]         weight_guide,
    input  wire [7:0]         weight_raw,

    output wire               multiply_start,
    output wire               multiply_wide,
    output wire signed [24:0] multiply_a,
    output wire [15:0]        multiply_b,
    input  wire signed [40:0] product,

    output wire               divide_start,
    output wire [30:0]        dividend,
    output wire [22:0]        divisor,
    input  wire [15:0]        quotient,

    output reg                sram_b_en0,
    output reg                sram_b_we0,
    output wire [3:0]         sram_b_wmask0,
    output reg  [8:0]         sram_b_addr0,
    output reg  [31:0]        sram_b_wdata0,
    /* verilator lint_off UNUSEDSIGNAL */
    // port 0 reads only the guide byte, and bit 31 of the (a, b) word is free
    input  wire [31:0]        sram_b_rdata0,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                sram_b_en1,
    output reg  [8:0]         sram_b_addr1,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]        sram_b_rdata1,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg                sram_c_en0,
    output reg                sram_c_we0,
    output reg  [3:0]         sram_c_wmask0,
    output reg  [8:0]         sram_c_addr0,
    output reg  [31:0]        sram_c_wdata0
);

    // row history of (I, p) in four rows, first-pass (a, b) in eight rows
    function [8:0] guide_base;
        input [1:0] slot;
        begin
            guide_base = {2'd0, slot, 5'd0} + {4'd0, slot, 3'd0};
        end
    endfunction

    function [8:0] coefficient_base;
        input [2:0] slot;
        begin
            coefficient_base = 9'd160 + {1'b0, slot, 5'd0} + {3'd0, slot, 3'd0};
        end
    endfunction

    localparam IDLE = 2'd0;
    localparam COLUMN = 2'd1;
    localparam BLOCK = 2'd2;
    localparam DONE = 2'd3;

    reg [1:0] state;
    reg [5:0] step;
    reg [5:0] column;
    reg [5:0] count;
    reg [5:0] block;
    reg       second;
    reg [8:0] base_above;
    reg [8:0] base_row;
    reg [8:0] base_below;
    reg [8:0] base_guide;
    reg [8:0] base_coefficient;
    reg [8:0] base_map;

    // Columns are visited in the order 1, 0, 1, 2 .. NX - 1, NX - 2, so the
    // window carries the mirrored border columns and needs no multiplexers.
    wire [5:0] next_column = (count == 6'd0) ? 6'd0 :
                             (count == block_count) ? block_count - 6'd2 :
                             column + 6'd1;
    wire       last_count = (count == block_count + 6'd2);
    wire column_end = (state == COLUMN) & (step == (second ? 6'd5 : 6'd11));
    wire block_end = (state == BLOCK) & (step == (second ? 6'd10 : 6'd32));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 6'd0;
            column <= 6'd0;
            count <= 6'd0;
            block <= 6'd0;
            second <= 1'b0;
            pass_done <= 1'b0;
        end else if (frame_abort) begin
            state <= IDLE;
            pass_done <= 1'b0;
        end else begin
            pass_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (pass_start) begin
                        state <= COLUMN;
                        step <= 6'd0;
                        column <= 6'd1;
                        count <= 6'd0;
                        block <= 6'd0;
                        second <= pass_second;
                    end
                end
                COLUMN: begin
                    step <= step + 6'd1;
                    if (column_end) begin
                        step <= 6'd0;
                        count <= count + 6'd1;
                        column <= next_column;
                        state <= (count <= 6'd1) ? COLUMN : BLOCK;
                    end
                end
                BLOCK: begin
                    step <= step + 6'd1;
                    if (block_end) begin
                        step <= 6'd0;
                        block <= block + 6'd1;
                        state <= last_count ? DONE : COLUMN;
                    end
                end
                default: begin
                    pass_done <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (pass_start) begin
            base_above <= pass_second ? coefficient_base(row_above[2:0]) : guide_base(row_above[1:0]);
            base_row <= pass_second ? coefficient_base(row[2:0]) : guide_base(row[1:0]);
            base_below <= pass_second ? coefficient_base(row_below[2:0]) : guide_base(row_below[1:0]);
            base_guide <= guide_base(row[1:0]);
            base_coefficient <= coefficient_base(row[2:0]);
            base_map <= {1'b0, row, 3'd0} + {3'd0, row, 1'b0};
        end
    end

    // column reads
    // The first pass reads every other cycle so that each word feeds two products.
    wire read_above = (state == COLUMN) & (step == 6'd0);
    wire read_row = (state == COLUMN) & (step == (second ? 6'd1 : 6'd2));
    wire read_below = (state == COLUMN) & (step == (second ? 6'd2 : 6'd4));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_b_en1 <= 1'b0;
        end else begin
            sram_b_en1 <= (read_above | read_row | read_below) & ~frame_abort;
        end
    end

    always @(posedge clk) begin
        if (read_above) begin
            sram_b_addr1 <= base_above + {3'd0, column};
        end else if (read_row) begin
            sram_b_addr1 <= base_row + {3'd0, column};
        end else if (read_below) begin
            sram_b_addr1 <= base_below + {3'd0, column};
        end
    end

    // sliding window of column sums
    // field 0 holds the sum of I or of a, field 1 the sum of p or of b,
    // field 2 the sum of I * I or the guide of the row, field 3 the sum of I * p
    reg signed [12:0] left_0;
    reg signed [21:0] left_1;
    reg [17:0]        left_2;
    reg [17:0]        left_3;
    reg signed [12:0] center_0;
    reg signed [21:0] center_1;
    reg [17:0]        center_2;
    reg [17:0]        center_3;
    reg signed [12:0] right_0;
    reg signed [21:0] right_1;
    reg [17:0]        right_2;
    reg [17:0]        right_3;

    wire [7:0]         read_guide = sram_b_rdata1[15:8];
    wire [7:0]         read_raw = sram_b_rdata1[7:0];
    wire signed [12:0] read_a = {{2{sram_b_rdata1[30]}}, sram_b_rdata1[30:20]};
    wire signed [21:0] read_b = {{2{sram_b_rdata1[19]}}, sram_b_rdata1[19:0]};
    wire signed [12:0] read_0 = second ? read_a : {5'd0, read_guide};
    wire signed [21:0] read_1 = second ? read_b : {14'd0, read_raw};
    wire               column_data = (state == COLUMN) & (second ? (step >= 6'd3) : (step == 6'd3 || step == 6'd5 || step == 6'd7));
    wire               column_first = (state == COLUMN) & (step == 6'd3);
    wire               square_ready = (state == COLUMN) & ~second & (step == 6'd6 || step == 6'd8 || step == 6'd10);
    wire               cross_ready = (state == COLUMN) & ~second & (step == 6'd7 || step == 6'd9 || step == 6'd11);

    always @(posedge clk) begin
        if (state == COLUMN && step == 6'd0) begin
            left_0 <= center_0;
            left_1 <= center_1;
            left_2 <= center_2;
            left_3 <= center_3;
            center_0 <= right_0;
            center_1 <= right_1;
            center_2 <= right_2;
            center_3 <= right_3;
        end
        if (column_data) begin
            right_0 <= column_first ? read_0 : right_0 + read_0;
            right_1 <= column_first ? read_1 : right_1 + read_1;
        end
        if (second && column_first) begin
            right_2 <= {10'd0, sram_b_rdata0[15:8]};
        end
        if (square_ready) begin
            right_2 <= (step == 6'd6) ? product[17:0] : right_2 + product[17:0];
        end
        if (cross_ready) begin
            right_3 <= (step == 6'd7) ? product[17:0] : right_3 + product[17:0];
        end
    end

    // block sums
    reg signed [14:0] sum_0;
    reg signed [23:0] sum_1;
    reg [19:0]        sum_2;
    reg [19:0]        sum_3;
    reg [7:0]         guide;

    always @(posedge clk) begin
        if (state == BLOCK && step == 6'd0) begin
            sum_0 <= {{2{left_0[12]}}, left_0} + {{2{center_0[12]}}, center_0} + {{2{right_0[12]}}, right_0};
            sum_1 <= {{2{left_1[21]}}, left_1} + {{2{center_1[21]}}, center_1} + {{2{right_1[21]}}, right_1};
            sum_2 <= {2'd0, left_2} + {2'd0, center_2} + {2'd0, right_2};
            sum_3 <= {2'd0, left_3} + {2'd0, center_3} + {2'd0, right_3};
            guide <= center_2[7:0];
        end
    end

    // first pass: var9, cov9, a and b
    reg [22:0]        variance;
    reg [22:0]        denominator;
    reg signed [23:0] covariance;
    reg               covariance_carry;
    reg signed [10:0] slope;
    reg signed [23:0] offset_numerator;

    wire               first_pass_block = (state == BLOCK) & ~second;
    wire [22:0]        sum_2_times_9 = {sum_2, 3'd0} + {3'd0, sum_2};
    wire [22:0]        covariance_magnitude = covariance[23] ? -covariance[22:0] : covariance[22:0];
    wire [9:0]         slope_magnitude = (quotient > 16'd1023) ? 10'd1023 : quotient[9:0];
    wire [19:0]        offset = product[35:16] + {19'd0, product[15]};

    always @(posedge clk) begin
        if (first_pass_block) begin
            if (step == 6'd5) begin
                variance <= sum_2_times_9 - product[22:0];
            end
            if (step == 6'd6) begin
                denominator <= variance + {3'd0, gf_eps};
            end

            // 9 x sum_3 - sum_0 x sum_1 is formed a byte at a time to keep
            // the adders after the product register narrow. The low byte of a
            // wide product is final after the first pass through the array,
            // a cycle before the rest, so the split costs one step.
            if (step == 6'd1) begin
                {covariance_carry, covariance[11:0]} <= {1'b0, sum_3[8:0], 3'd0} + {1'b0, sum_3[11:0]};
            end
            if (step == 6'd2) begin
                covariance[23:12] <= {1'b0, sum_3[19:9]} + {4'd0, sum_3[19:12]} + {11'd0, covariance_carry};
            end
            if (step == 6'd6) begin
                {covariance_carry, covariance[7:0]} <= {1'b0, covariance[7:0]} - {1'b0, product[7:0]};
            end
            if (step == 6'd7) begin
                {covariance_carry, covariance[15:8]} <= {1'b0, covariance[15:8]} - {1'b0, product[15:8]} - {8'd0, covariance_carry};
            end
            if (step == 6'd8) begin
                covariance[23:16] <= covariance[23:16] - product[23:16] - {7'd0, covariance_carry};
            end

            // the divider returns its quotient twelve cycles after the start
            if (step == 6'd21) begin
                slope <= covariance[23] ? -$signed({1'b0, slope_magnitude}) : $signed({1'b0, slope_magnitude});
            end
            if (step == 6'd26) begin
                offset_numerator <= {sum_1[15:0], 8'd0} - product[23:0];
            end
        end
    end

    assign divide_start = first_pass_block & (step == 6'd9);
    assign dividend = {covariance_magnitude, 8'd0};
    assign divisor = denominator;

    // second pass: q and the refined weight
    reg signed [23:0] filter_sum;

    wire               second_pass_block = (state == BLOCK) & second;
    wire               round_up = (product[23:0] >= 24'd8355840);
    wire signed [16:0] weight_full = product[40:24] + {16'd0, round_up};
    wire [7:0]         weight = weight_full[16] ? 8'd0 : ((weight_full > 17'sd255) ? 8'd255 : weight_full[7:0]);

    always @(posedge clk) begin
        if (second_pass_block && step == 6'd4) begin
            filter_sum <= product[23:0] + sum_1;
        end
    end

    // shared multiplier requests
    assign multiply_start = (state == COLUMN && !second && step >= 6'd3 && step <= 6'd8) ||
                            (first_pass_block && (step == 6'd1 || step == 6'd3 || step == 6'd22 || step == 6'd27)) ||
                            (second_pass_block && (step == 6'd1 || step == 6'd5));
    assign multiply_wide = (state == BLOCK) & ~(second & (step == 6'd1));

    reg signed [24:0] operand_a;
    reg [15:0]        operand_b;

    always @(*) begin
        operand_a = {17'd0, read_guide};
        operand_b = {8'd0, read_guide};
        if (state == COLUMN) begin
            operand_b = step[0] ? {8'd0, read_guide} : {8'd0, read_raw};
        end else if (!second) begin
            case (step)
                6'd1: begin
                    operand_a = {{10{sum_0[14]}}, sum_0};
                    operand_b = {1'b0, sum_0};
                end
                6'd3: begin
                    operand_a = {{10{sum_0[14]}}, sum_0};
                    operand_b = sum_1[15:0];
                end
                6'd22: begin
                    operand_a = {{14{slope[10]}}, slope};
                    operand_b = {1'b0, sum_0};
                end
                default: begin
                    operand_a = {offset_numerator[23], offset_numerator};
                    operand_b = 16'd7282;
                end
            endcase
        end else begin
            if (step == 6'd1) begin
                operand_a = {{10{sum_0[14]}}, sum_0};
                operand_b = {8'd0, guide};
            end else begin
                operand_a = {filter_sum[23], filter_sum};
                operand_b = 16'd7282;
            end
        end
    end

    assign multiply_a = operand_a;
    assign multiply_b = operand_b;

    // sram b port 0: row history writes, first-pass results, guide reads
    wire coefficient_write = first_pass_block & (step == 6'd31);
    wire guide_read = (state == COLUMN) & second & (step == 6'd0);

    assign sram_b_wmask0 = 4'hf;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_b_en0 <= 1'b0;
            sram_b_we0 <= 1'b0;
        end else begin
            sram_b_en0 <= (weight_valid | coefficient_write | guide_read) & ~frame_abort;
            sram_b_we0 <= weight_valid | coefficient_write;
        end
    end

    always @(posedge clk) begin
        if (weight_valid) begin
            sram_b_addr0 <= guide_base(row[1:0]) + {3'd0, weight_block};
            sram_b_wdata0 <= {16'd0, weight_guide, weight_raw};
        end else if (coefficient_write) begin
            sram_b_addr0 <= base_coefficient + {3'd0, block};
            sram_b_wdata0 <= {1'b0, slope, offset};
        end else begin
            sram_b_addr0 <= base_guide + {3'd0, column};
        end
    end

    // sram c port 0: map writes
    wire map_write = second_pass_block & (step == 6'd9);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_c_en0 <= 1'b0;
            sram_c_we0 <= 1'b0;
        end else begin
            sram_c_en0 <= map_write & ~frame_abort;
            sram_c_we0 <= map_write;
        end
    end

    always @(posedge clk) begin
        if (map_write) begin
            sram_c_addr0 <= base_map + {5'd0, block[5:2]};
            sram_c_wmask0 <= 4'd1 << block[1:0];
            sram_c_wdata0 <= {4{weight}};
        end
    end

endmodule

`default_nettype wire
