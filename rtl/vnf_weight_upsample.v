`default_nettype none

module vnf_weight_upsample (
    input  wire        clk,
    input  wire        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    // frame sizes are whole blocks
    input  wire [10:0] frame_width,
    input  wire [9:0]  frame_height,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        map_in_use,
    input  wire [7:0]  default_weight,
    input  wire [2:0]  lane_start,
    input  wire [29:0] lane_row,
    input  wire [2:0]  lane_step,
    output wire [23:0] lane_weight,
    output reg         sram_c_en1,
    output reg  [8:0]  sram_c_addr1,
    input  wire [31:0] sram_c_rdata1
);

    wire [5:0] blocks_x = frame_width[10:5];
    wire [4:0] blocks_y = frame_height[9:5];

    wire [2:0]  fetch_request;
    wire [2:0]  fetch_generation;
    wire [2:0]  fetch_grant;
    wire [2:0]  fetch_done;
    wire        fetch_done_generation;
    wire [12:0] fetch_value;
    wire [14:0] block_row0;
    wire [14:0] block_row1;
    wire [14:0] row_fraction;
    wire [17:0] block_column;
    wire [23:0] lane_map_weight;

    // lane 0 input side, lane 1 output side, lane 2 level samples
    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
            vnf_weight_upsample_lane #(
                .STEP (lane == 2 ? 2 : 1)
            ) u_lane (
                .clk                   (clk),
                .rst_n                 (rst_n),
                .blocks_x              (blocks_x),
                .blocks_y              (blocks_y),
                .map_in_use            (map_in_use),
                .line_begin            (|lane_start),
                .start                 (lane_start[lane]),
                .row                   (lane_row[10 * lane + 9:10 * lane]),
                .step                  (lane_step[lane]),
                .fetch_request         (fetch_request[lane]),
                .fetch_generation      (fetch_generation[lane]),
                .fetch_grant           (fetch_grant[lane]),
                .fetch_done            (fetch_done[lane]),
                .fetch_done_generation (fetch_done_generation),
                .fetch_value           (fetch_value),
                .block_row0            (block_row0[5 * lane + 4:5 * lane]),
                .block_row1            (block_row1[5 * lane + 4:5 * lane]),
                .row_fraction          (row_fraction[5 * lane + 4:5 * lane]),
                .block_column          (block_column[6 * lane + 5:6 * lane]),
                .weight                (lane_map_weight[8 * lane + 7:8 * lane])
            );

            assign lane_weight[8 * lane + 7:8 * lane] = map_in_use ? lane_map_weight[8 * lane + 7:8 * lane] : default_weight;
        end
    endgenerate

    // fixed priority: lane 0, lane 2, lane 1, none in the cycle that starts a line
    reg        issue_second;
    wire       issue_free = ~(|lane_start) & ~issue_second;
    wire [1:0] grant_lane = fetch_request[0] ? 2'd0 : (fetch_request[2] ? 2'd2 : 2'd1);

    assign fetch_grant[0] = issue_free & fetch_request[0];
    assign fetch_grant[2] = issue_free & ~fetch_request[0] & fetch_request[2];
    assign fetch_grant[1] = issue_free & ~fetch_request[0] & ~fetch_request[2] & fetch_request[1];

    wire [4:0] grant_row0 = block_row0[5 * grant_lane +: 5];
    wire [4:0] grant_row1 = block_row1[5 * grant_lane +: 5];
    wire [4:0] grant_fraction = row_fraction[5 * grant_lane +: 5];
    wire [5:0] grant_column = block_column[6 * grant_lane +: 6];

    // map words of the two block rows, one cycle apart
    reg  [1:0] job_lane;
    reg  [4:0] job_row1;
    reg  [5:0] job_column;
    reg  [4:0] job_fraction;
    reg        job_generation;
    reg        request_first;
    reg        request_second;
    reg  [1:0] request_lane;
    reg  [1:0] request_byte;
    reg  [4:0] request_fraction;
    reg        request_generation;

    wire [8:0] grant_address = {grant_row0, 3'd0} + {3'd0, grant_row0, 1'b0} + {5'd0, grant_column[5:2]};
    wire [8:0] job_address = {job_row1, 3'd0} + {3'd0, job_row1, 1'b0} + {5'd0, job_column[5:2]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_second <= 1'b0;
            sram_c_en1 <= 1'b0;
            request_first <= 1'b0;
            request_second <= 1'b0;
        end else begin
            issue_second <= issue_free & (|fetch_request);
            sram_c_en1 <= issue_second | (issue_free & (|fetch_request));
            request_first <= issue_free & (|fetch_request);
            request_second <= issue_second;
        end
    end

    always @(posedge clk) begin
        if (issue_free) begin
            job_lane <= grant_lane;
            job_row1 <= grant_row1;
            job_column <= grant_column;
            job_fraction <= grant_fraction;
            job_generation <= fetch_generation[grant_lane];
        end
        if (issue_second) begin
            sram_c_addr1 <= job_address;
        end else begin
            sram_c_addr1 <= grant_address;
        end
        if (issue_second) begin
            request_lane <= job_lane;
            request_byte <= job_column[1:0];
            request_fraction <= job_fraction;
            request_generation <= job_generation;
        end else begin
            request_lane <= grant_lane;
            request_byte <= grant_column[1:0];
            request_fraction <= grant_fraction;
            request_generation <= fetch_generation[grant_lane];
        end
    end

    // read tags, aligned with the read data and then with the held byte
    reg        data_first_0;
    reg        data_second_0;
    reg        data_first_1;
    reg        data_second_1;
    reg        data_first_2;
    reg        data_second_2;
    reg  [1:0] data_lane_0;
    reg  [1:0] data_lane_1;
    reg  [1:0] data_lane_2;
    reg  [1:0] data_byte_0;
    reg  [3:0] data_select_1;
    reg  [4:0] data_fraction_0;
    reg  [4:0] data_fraction_1;
    reg  [4:0] data_fraction_2;
    reg        data_generation_0;
    reg        data_generation_1;
    reg        data_generation_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_first_0 <= 1'b0;
            data_second_0 <= 1'b0;
            data_first_1 <= 1'b0;
            data_second_1 <= 1'b0;
            data_first_2 <= 1'b0;
            data_second_2 <= 1'b0;
        end else begin
            data_first_0 <= request_first;
            data_second_0 <= request_second;
            data_first_1 <= data_first_0;
            data_second_1 <= data_second_0;
            data_first_2 <= data_first_1;
            data_second_2 <= data_second_1;
        end
    end

    always @(posedge clk) begin
        data_lane_0 <= request_lane;
        data_lane_1 <= data_lane_0;
        data_lane_2 <= data_lane_1;
        data_byte_0 <= request_byte;
        data_select_1 <= 4'b0001 << data_byte_0;
        data_fraction_0 <= request_fraction;
        data_fraction_1 <= data_fraction_0;
        data_fraction_2 <= data_fraction_1;
        data_generation_0 <= request_generation;
        data_generation_1 <= data_generation_0;
        data_generation_2 <= data_generation_1;
    end

    // held map byte
    // the read data crosses the die from the SRAM capture register, so the
    // byte is selected and registered a cycle ahead of the blend
    reg  [7:0] map_byte;

    always @(posedge clk) begin
        map_byte <= ({8{data_select_1[0]}} & sram_c_rdata1[7:0])
                  | ({8{data_select_1[1]}} & sram_c_rdata1[15:8])
                  | ({8{data_select_1[2]}} & sram_c_rdata1[23:16])
                  | ({8{data_select_1[3]}} & sram_c_rdata1[31:24]);
    end

    // vertical blend of the two block rows
    // the upper part carries the rounding offset of the weight (16, which is
    // 512 in the lane sums), so the lanes take the weight from the top bits
    // of their sums without an adder
    wire [5:0]  upper_share = 6'd32 - {1'b0, data_fraction_2};
    reg  [12:0] upper_part;
    wire [12:0] lower_part = data_fraction_2 * map_byte;

    always @(posedge clk) begin
        if (data_first_2) begin
            upper_part <= upper_share * map_byte + 13'd16;
        end
    end

    assign fetch_value = upper_part + lower_part;

    assign fetch_done[0] = data_second_2 & (data_lane_2 == 2'd0);
    assign fetch_done[1] = data_second_2 & (data_lane_2 == 2'd1);
    assign fetch_done[2] = data_second_2 & (data_lane_2 == 2'd2);
    assign fetch_done_generation = data_generation_2;

endmodule

`default_nettype wire
