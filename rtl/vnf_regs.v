`default_nettype none

module vnf_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output wire [92:0] staged_set,
    output wire        commit,
    input  wire        transfer_pending,
    input  wire        commit_held,
    input  wire        readback_map_valid,
    input  wire        readback_airlight_measured,
    input  wire [15:0] readback_airlight,
    input  wire [15:0] readback_frame_count,
    input  wire [5:0]  readback_errors
);

    localparam [5:0] ADDR_ID = 6'h00;
    localparam [5:0] ADDR_FRAME_WIDTH = 6'h01;
    localparam [5:0] ADDR_FRAME_HEIGHT = 6'h02;
    localparam [5:0] ADDR_OMEGA = 6'h03;
    localparam [5:0] ADDR_T_HIGH = 6'h04;
    localparam [5:0] ADDR_WEIGHT_GAIN = 6'h05;
    localparam [5:0] ADDR_NIR_MIN = 6'h06;
    localparam [5:0] ADDR_GF_EPS = 6'h07;
    localparam [5:0] ADDR_AIRLIGHT_SHIFT = 6'h08;
    localparam [5:0] ADDR_AIRLIGHT_DEFAULT = 6'h09;
    localparam [5:0] ADDR_DEFAULT_WEIGHT = 6'h0A;
    localparam [5:0] ADDR_COMMIT = 6'h10;
    localparam [5:0] ADDR_STATUS = 6'h11;
    localparam [5:0] ADDR_ERRORS = 6'h12;
    localparam [5:0] ADDR_AIRLIGHT = 6'h13;
    localparam [5:0] ADDR_FRAME_COUNT = 6'h14;

    localparam [31:0] CORE_ID = 32'h564E4601;

    // a request held over from the ended transfer is ignored in the ack cycle
    wire access = reg_req & ~reg_ack;
    wire write_access = access & reg_write;

    // range rules
    wire [10:0] width_field = {reg_wdata[10:5], 5'd0};
    wire [9:0]  height_field = {reg_wdata[9:5], 5'd0};
    wire [10:0] width_value = (width_field < 11'd64) ? 11'd64 : (width_field > 11'd1280) ? 11'd1280 : width_field;
    wire [9:0]  height_value = (height_field < 10'd64) ? 10'd64 : (height_field > 10'd960) ? 10'd960 : height_field;
    wire [8:0]  t_high_value = (reg_wdata[8:0] > 9'd256) ? 9'd256 : reg_wdata[8:0];
    wire [19:0] gf_eps_value = (reg_wdata[19:0] == 20'd0) ? 20'd1 : reg_wdata[19:0];

    // staging registers
    reg [10:0] frame_width;
    reg [9:0]  frame_height;
    reg [7:0]  omega;
    reg [8:0]  t_high;
    reg [7:0]  weight_gain;
    reg [7:0]  nir_min;
    reg [19:0] gf_eps;
    reg [2:0]  airlight_shift;
    reg [7:0]  airlight_default;
    reg [7:0]  default_weight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_width <= 11'd1280;
            frame_height <= 10'd960;
            omega <= 8'd243;
            t_high <= 9'd179;
            weight_gain <= 8'd40;
            nir_min <= 8'd16;
            gf_eps <= 20'd49152;
            airlight_shift <= 3'd3;
            airlight_default <= 8'd255;
            default_weight <= 8'd64;
        end else if (write_access) begin
            case (reg_addr)
                ADDR_FRAME_WIDTH: frame_width <= width_value;
                ADDR_FRAME_HEIGHT: frame_height <= height_value;
                ADDR_OMEGA: omega <= reg_wdata[7:0];
                ADDR_T_HIGH: t_high <= t_high_value;
                ADDR_WEIGHT_GAIN: weight_gain <= reg_wdata[7:0];
                ADDR_NIR_MIN: nir_min <= reg_wdata[7:0];
                ADDR_GF_EPS: gf_eps <= gf_eps_value;
                ADDR_AIRLIGHT_SHIFT: airlight_shift <= reg_wdata[2:0];
                ADDR_AIRLIGHT_DEFAULT: airlight_default <= reg_wdata[7:0];
                ADDR_DEFAULT_WEIGHT: default_weight <= reg_wdata[7:0];
                default: ;
            endcase
        end
    end

    assign staged_set = {default_weight, airlight_default, airlight_shift, gf_eps, nir_min, weight_gain, t_high, omega, frame_height, frame_width};

    assign commit = write_access & (reg_addr == ADDR_COMMIT) & reg_wdata[0];

    // sticky errors
    reg  [5:0] errors;
    wire [5:0] errors_clear = (write_access & (reg_addr == ADDR_ERRORS)) ? reg_wdata[5:0] : 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            errors <= 6'd0;
        end else begin
            errors <= (errors & ~errors_clear) | readback_errors;
        end
    end

    // read mux
    reg [31:0] read_value;

    always @(*) begin
        case (reg_addr)
            ADDR_ID: read_value = CORE_ID;
            ADDR_FRAME_WIDTH: read_value = {21'd0, frame_width};
            ADDR_FRAME_HEIGHT: read_value = {22'd0, frame_height};
            ADDR_OMEGA: read_value = {24'd0, omega};
            ADDR_T_HIGH: read_value = {23'd0, t_high};
            ADDR_WEIGHT_GAIN: read_value = {24'd0, weight_gain};
            ADDR_NIR_MIN: read_value = {24'd0, nir_min};
            ADDR_GF_EPS: read_value = {12'd0, gf_eps};
            ADDR_AIRLIGHT_SHIFT: read_value = {29'd0, airlight_shift};
            ADDR_AIRLIGHT_DEFAULT: read_value = {24'd0, airlight_default};
            ADDR_DEFAULT_WEIGHT: read_value = {24'd0, default_weight};
            ADDR_STATUS: read_value = {28'd0, readback_airlight_measured, readback_map_valid, commit_held, transfer_pending};
            ADDR_ERRORS: read_value = {26'd0, errors};
            ADDR_AIRLIGHT: read_value = {16'd0, readback_airlight};
            ADDR_FRAME_COUNT: read_value = {16'd0, readback_frame_count};
            default: read_value = 32'd0;
        endcase
    end

    // acknowledge and read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= access;
            reg_rdata <= (access & ~reg_write) ? read_value : 32'd0;
        end
    end

endmodule

`default_nettype wire
