`default_nettype none

module vnf_param_sync (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        commit,
    input  wire [92:0] staged_set,
    output wire        transfer_pending,
    output wire        commit_held,
    output reg         readback_map_valid,
    output reg         readback_airlight_measured,
    output reg  [15:0] readback_airlight,
    output reg  [15:0] readback_frame_count,
    output reg  [5:0]  readback_errors,
    input  wire        pix_clk,
    input  wire        pix_rst_n,
    input  wire        sof_take,
    output reg  [92:0] shadow_set,
    input  wire        map_valid,
    input  wire        airlight_measured,
    input  wire [15:0] airlight_readback,
    input  wire [15:0] frame_count,
    input  wire [5:0]  error_event
);

    localparam [92:0] DEFAULT_SET = {8'd64, 8'd255, 3'd3, 20'd49152, 8'd16, 8'd40, 9'd179, 8'd243, 10'd960, 11'd1280};

    // handshake lines
    reg  transfer_req;
    reg  transfer_ack;
    reg  reload_req;
    reg  reload_ack;
    reg  readback_req;
    reg  readback_ack;
    wire transfer_req_pix;
    wire transfer_ack_cfg;
    wire reload_req_cfg;
    wire reload_ack_pix;
    wire readback_req_cfg;
    wire readback_ack_pix;
    reg  [39:0] readback_copy;

    vnf_sync u_transfer_req_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (transfer_req),
        .q     (transfer_req_pix)
    );

    vnf_sync u_transfer_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (transfer_ack),
        .q     (transfer_ack_cfg)
    );

    vnf_sync u_reload_req_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (reload_req),
        .q     (reload_req_cfg)
    );

    vnf_sync u_reload_ack_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (reload_ack),
        .q     (reload_ack_pix)
    );

    vnf_sync u_readback_req_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (readback_req),
        .q     (readback_req_cfg)
    );

    vnf_sync u_readback_ack_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (readback_ack),
        .q     (readback_ack_pix)
    );

    // register side settle
    // the synchronizers read 0 for two cycles after a reset, so no decision
    // is taken on them before they carry the other side's level
    reg [1:0] cfg_settle;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_settle <= 2'b00;
        end else begin
            cfg_settle <= {cfg_settle[0], 1'b1};
        end
    end

    wire cfg_settled = cfg_settle[1];

    // transfer copy and held copy
    // neither copy has a reset, and the transfer copy changes only while no
    // request is raised and the acknowledge has fallen, so the pixel side
    // never captures it while it changes
    reg [92:0] transfer_copy;
    reg [92:0] held_copy;
    reg        held_valid;
    reg        copy_valid;
    reg        copy_default;
    reg        transfer_launch;

    wire transfer_free = copy_valid & ~transfer_launch & ~transfer_req & ~transfer_ack_cfg;
    // a reload is already served by a transfer in flight in any phase,
    // because an acknowledge seen together with the reload request was
    // sampled after the pixel reset and belongs to a capture of this copy
    wire transfer_busy = transfer_launch | transfer_req | transfer_ack_cfg | held_valid;
    wire reload_wanted = cfg_settled & reload_req_cfg & ~reload_ack;
    wire reload_served = reload_wanted & (transfer_busy | (copy_valid & copy_default));
    wire reload_launch = reload_wanted & ~reload_served & transfer_free;
    wire default_load = cfg_settled & ~copy_valid & ~transfer_ack_cfg;

    always @(posedge cfg_clk) begin
        if (default_load) begin
            transfer_copy <= DEFAULT_SET;
        end else if (commit & transfer_free) begin
            transfer_copy <= staged_set;
        end else if (held_valid & transfer_free) begin
            transfer_copy <= held_copy;
        end
    end

    always @(posedge cfg_clk) begin
        if (commit & ~transfer_free) begin
            held_copy <= staged_set;
        end
    end

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            copy_valid <= 1'b0;
            copy_default <= 1'b0;
            held_valid <= 1'b0;
            transfer_launch <= 1'b0;
            transfer_req <= 1'b0;
            reload_ack <= 1'b0;
        end else begin
            if (default_load) begin
                copy_valid <= 1'b1;
                copy_default <= 1'b1;
            end else if ((commit | held_valid) & transfer_free) begin
                copy_default <= 1'b0;
            end

            if (commit & ~transfer_free) begin
                held_valid <= 1'b1;
            end else if (transfer_free) begin
                held_valid <= 1'b0;
            end

            transfer_launch <= ((commit | held_valid) & transfer_free) | reload_launch;

            if (transfer_launch) begin
                transfer_req <= 1'b1;
            end else if (transfer_ack_cfg) begin
                transfer_req <= 1'b0;
            end

            if (reload_served | reload_launch) begin
                reload_ack <= 1'b1;
            end else if (!reload_req_cfg) begin
                reload_ack <= 1'b0;
            end
        end
    end

    assign transfer_pending = transfer_launch | transfer_req | held_valid;
    assign commit_held = held_valid & (transfer_launch | transfer_req);

    // register side readback
    // a round found running after a register reset may have been taken
    // before the reset, so its errors are dropped until the request has
    // been seen low
    reg readback_armed;

    wire readback_take = cfg_settled & readback_req_cfg & ~readback_ack;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            readback_armed <= 1'b0;
            readback_ack <= 1'b0;
            readback_errors <= 6'd0;
            readback_map_valid <= 1'b0;
            readback_airlight_measured <= 1'b0;
            readback_airlight <= 16'hFF00;
            readback_frame_count <= 16'd0;
        end else begin
            if (cfg_settled & ~readback_req_cfg) begin
                readback_armed <= 1'b1;
            end

            if (readback_take) begin
                readback_ack <= 1'b1;
            end else if (!readback_req_cfg) begin
                readback_ack <= 1'b0;
            end

            readback_errors <= (readback_take & readback_armed) ? readback_copy[39:34] : 6'd0;

            if (readback_take) begin
                readback_map_valid <= readback_copy[33];
                readback_airlight_measured <= readback_copy[32];
                readback_airlight <= readback_copy[31:16];
                readback_frame_count <= readback_copy[15:0];
            end
        end
    end

    // pixel side settle
    // the readback waits 31 cycles after a pixel reset, about seven register
    // clock cycles, so the request withdrawn by the reset has passed the
    // register side synchronizer before the readback copy changes
    reg [4:0] pix_settle;

    wire pix_settled = &pix_settle;
    wire pix_refilled = |pix_settle[4:1];

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_settle <= 5'd0;
        end else if (!pix_settled) begin
            pix_settle <= pix_settle + 5'd1;
        end
    end

    // shadow capture at start of frame
    wire shadow_take = sof_take & transfer_req_pix & ~transfer_ack;

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            shadow_set <= DEFAULT_SET;
            transfer_ack <= 1'b0;
        end else begin
            if (shadow_take) begin
                shadow_set <= transfer_copy;
            end

            if (shadow_take) begin
                transfer_ack <= 1'b1;
            end else if (!transfer_req_pix) begin
                transfer_ack <= 1'b0;
            end
        end
    end

    // reload request once after a pixel reset
    reg reload_done;

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            reload_req <= 1'b0;
            reload_done <= 1'b0;
        end else begin
            if (reload_req & reload_ack_pix) begin
                reload_req <= 1'b0;
            end else if (pix_refilled & ~reload_done & ~reload_ack_pix) begin
                reload_req <= 1'b1;
            end

            if (reload_req & reload_ack_pix) begin
                reload_done <= 1'b1;
            end
        end
    end

    // pixel side readback
    // each error stays pending until a round carries it
    reg [5:0]  errors_pending;
    reg        readback_launch;

    wire readback_load = pix_settled & ~readback_launch & ~readback_req & ~readback_ack_pix;

    always @(posedge pix_clk) begin
        if (readback_load) begin
            readback_copy <= {errors_pending | error_event, map_valid, airlight_measured, airlight_readback, frame_count};
        end
    end

    always @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            errors_pending <= 6'd0;
            readback_launch <= 1'b0;
            readback_req <= 1'b0;
        end else begin
            if (readback_load) begin
                errors_pending <= 6'd0;
            end else begin
                errors_pending <= errors_pending | error_event;
            end

            readback_launch <= readback_load;

            if (readback_launch) begin
                readback_req <= 1'b1;
            end else if (readback_ack_pix) begin
                readback_req <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
