`default_nettype none

module nolana_vnf #(
    parameter PYRAMID_LEVELS = 3
) (
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    output wire [7:0]  m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tuser,
    output wire        m_axis_tlast,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        pix_clk,
    input  wire        pix_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // resets
    wire pix_rst_sync_n;
    wire cfg_rst_sync_n;

    vnf_reset_sync u_pix_reset_sync (
        .clk       (pix_clk),
        .rst_n_in  (pix_rst_n),
        .test_mode (test_mode),
        .rst_n_out (pix_rst_sync_n)
    );

    vnf_reset_sync u_cfg_reset_sync (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (cfg_rst_sync_n)
    );

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // sram a
    wire        sram_a_en0;
    wire        sram_a_we0;
    wire [3:0]  sram_a_wmask0;
    wire [8:0]  sram_a_addr0;
    wire [31:0] sram_a_wdata0;
    wire [31:0] sram_a_rdata0;
    wire        sram_a_en1;
    wire [8:0]  sram_a_addr1;
    wire [31:0] sram_a_rdata1;

    vnf_sram_512x32 u_sram_a (
        .clk    (pix_clk),
        .en0    (sram_a_en0),
        .we0    (sram_a_we0),
        .wmask0 (sram_a_wmask0),
        .addr0  (sram_a_addr0),
        .wdata0 (sram_a_wdata0),
        .rdata0 (sram_a_rdata0),
        .en1    (sram_a_en1),
        .addr1  (sram_a_addr1),
        .rdata1 (sram_a_rdata1)
    );

    // sram b
    wire        sram_b_en0;
    wire        sram_b_we0;
    wire [3:0]  sram_b_wmask0;
    wire [8:0]  sram_b_addr0;
    wire [31:0] sram_b_wdata0;
    wire [31:0] sram_b_rdata0;
    wire        sram_b_en1;
    wire [8:0]  sram_b_addr1;
    wire [31:0] sram_b_rdata1;

    vnf_sram_512x32 u_sram_b (
        .clk    (pix_clk),
        .en0    (sram_b_en0),
        .we0    (sram_b_we0),
        .wmask0 (sram_b_wmask0),
        .addr0  (sram_b_addr0),
        .wdata0 (sram_b_wdata0),
        .rdata0 (sram_b_rdata0),
        .en1    (sram_b_en1),
        .addr1  (sram_b_addr1),
        .rdata1 (sram_b_rdata1)
    );

    // sram c
    wire        sram_c_en0;
    wire        sram_c_we0;
    wire [3:0]  sram_c_wmask0;
    wire [8:0]  sram_c_addr0;
    wire [31:0] sram_c_wdata0;
    wire [31:0] sram_c_rdata0;
    wire        sram_c_en1;
    wire [8:0]  sram_c_addr1;
    wire [31:0] sram_c_rdata1;

    vnf_sram_512x32 u_sram_c (
        .clk    (pix_clk),
        .en0    (sram_c_en0),
        .we0    (sram_c_we0),
        .wmask0 (sram_c_wmask0),
        .addr0  (sram_c_addr0),
        .wdata0 (sram_c_wdata0),
        .rdata0 (sram_c_rdata0),
        .en1    (sram_c_en1),
        .addr1  (sram_c_addr1),
        .rdata1 (sram_c_rdata1)
    );

    // sram p0
    wire        sram_p0_en0;
    wire        sram_p0_we0;
    wire [3:0]  sram_p0_wmask0;
    wire [8:0]  sram_p0_addr0;
    wire [31:0] sram_p0_wdata0;
    wire [31:0] sram_p0_rdata0;
    wire        sram_p0_en1;
    wire [8:0]  sram_p0_addr1;
    wire [31:0] sram_p0_rdata1;

    vnf_sram_512x32 u_sram_p0 (
        .clk    (pix_clk),
        .en0    (sram_p0_en0),
        .we0    (sram_p0_we0),
        .wmask0 (sram_p0_wmask0),
        .addr0  (sram_p0_addr0),
        .wdata0 (sram_p0_wdata0),
        .rdata0 (sram_p0_rdata0),
        .en1    (sram_p0_en1),
        .addr1  (sram_p0_addr1),
        .rdata1 (sram_p0_rdata1)
    );

    // sram p1
    wire        sram_p1_en0;
    wire        sram_p1_we0;
    wire [3:0]  sram_p1_wmask0;
    wire [8:0]  sram_p1_addr0;
    wire [31:0] sram_p1_wdata0;
    wire [31:0] sram_p1_rdata0;
    wire        sram_p1_en1;
    wire [8:0]  sram_p1_addr1;
    wire [31:0] sram_p1_rdata1;

    vnf_sram_512x32 u_sram_p1 (
        .clk    (pix_clk),
        .en0    (sram_p1_en0),
        .we0    (sram_p1_we0),
        .wmask0 (sram_p1_wmask0),
        .addr0  (sram_p1_addr0),
        .wdata0 (sram_p1_wdata0),
        .rdata0 (sram_p1_rdata0),
        .en1    (sram_p1_en1),
        .addr1  (sram_p1_addr1),
        .rdata1 (sram_p1_rdata1)
    );

    // sram p2
    wire        sram_p2_en0;
    wire        sram_p2_we0;
    wire [3:0]  sram_p2_wmask0;
    wire [8:0]  sram_p2_addr0;
    wire [31:0] sram_p2_wdata0;
    wire [31:0] sram_p2_rdata0;
    wire        sram_p2_en1;
    wire [8:0]  sram_p2_addr1;
    wire [31:0] sram_p2_rdata1;

    vnf_sram_512x32 u_sram_p2 (
        .clk    (pix_clk),
        .en0    (sram_p2_en0),
        .we0    (sram_p2_we0),
        .wmask0 (sram_p2_wmask0),
        .addr0  (sram_p2_addr0),
        .wdata0 (sram_p2_wdata0),
        .rdata0 (sram_p2_rdata0),
        .en1    (sram_p2_en1),
        .addr1  (sram_p2_addr1),
        .rdata1 (sram_p2_rdata1)
    );

    // sram p3
    wire        sram_p3_en0;
    wire        sram_p3_we0;
    wire [3:0]  sram_p3_wmask0;
    wire [8:0]  sram_p3_addr0;
    wire [31:0] sram_p3_wdata0;
    wire [31:0] sram_p3_rdata0;
    wire        sram_p3_en1;
    wire [8:0]  sram_p3_addr1;
    wire [31:0] sram_p3_rdata1;

    vnf_sram_512x32 u_sram_p3 (
        .clk    (pix_clk),
        .en0    (sram_p3_en0),
        .we0    (sram_p3_we0),
        .wmask0 (sram_p3_wmask0),
        .addr0  (sram_p3_addr0),
        .wdata0 (sram_p3_wdata0),
        .rdata0 (sram_p3_rdata0),
        .en1    (sram_p3_en1),
        .addr1  (sram_p3_addr1),
        .rdata1 (sram_p3_rdata1)
    );

    // sram p4
    wire        sram_p4_en0;
    wire        sram_p4_we0;
    wire [3:0]  sram_p4_wmask0;
    wire [8:0]  sram_p4_addr0;
    wire [31:0] sram_p4_wdata0;
    wire [31:0] sram_p4_rdata0;
    wire        sram_p4_en1;
    wire [8:0]  sram_p4_addr1;
    wire [31:0] sram_p4_rdata1;

    vnf_sram_512x32 u_sram_p4 (
        .clk    (pix_clk),
        .en0    (sram_p4_en0),
        .we0    (sram_p4_we0),
        .wmask0 (sram_p4_wmask0),
        .addr0  (sram_p4_addr0),
        .wdata0 (sram_p4_wdata0),
        .rdata0 (sram_p4_rdata0),
        .en1    (sram_p4_en1),
        .addr1  (sram_p4_addr1),
        .rdata1 (sram_p4_rdata1)
    );

    // sram p5
    wire        sram_p5_en0;
    wire        sram_p5_we0;
    wire [3:0]  sram_p5_wmask0;
    wire [8:0]  sram_p5_addr0;
    wire [31:0] sram_p5_wdata0;
    wire [31:0] sram_p5_rdata0;
    wire        sram_p5_en1;
    wire [8:0]  sram_p5_addr1;
    wire [31:0] sram_p5_rdata1;

    vnf_sram_512x32 u_sram_p5 (
        .clk    (pix_clk),
        .en0    (sram_p5_en0),
        .we0    (sram_p5_we0),
        .wmask0 (sram_p5_wmask0),
        .addr0  (sram_p5_addr0),
        .wdata0 (sram_p5_wdata0),
        .rdata0 (sram_p5_rdata0),
        .en1    (sram_p5_en1),
        .addr1  (sram_p5_addr1),
        .rdata1 (sram_p5_rdata1)
    );

    // sram p6
    wire        sram_p6_en0;
    wire        sram_p6_we0;
    wire [3:0]  sram_p6_wmask0;
    wire [8:0]  sram_p6_addr0;
    wire [31:0] sram_p6_wdata0;
    wire [31:0] sram_p6_rdata0;
    wire        sram_p6_en1;
    wire [8:0]  sram_p6_addr1;
    wire [31:0] sram_p6_rdata1;

    vnf_sram_512x32 u_sram_p6 (
        .clk    (pix_clk),
        .en0    (sram_p6_en0),
        .we0    (sram_p6_we0),
        .wmask0 (sram_p6_wmask0),
        .addr0  (sram_p6_addr0),
        .wdata0 (sram_p6_wdata0),
        .rdata0 (sram_p6_rdata0),
        .en1    (sram_p6_en1),
        .addr1  (sram_p6_addr1),
        .rdata1 (sram_p6_rdata1)
    );

    // register port
    wire [92:0] staged_set;
    wire        commit;
    wire        transfer_pending;
    wire        commit_held;
    wire        readback_map_valid;
    wire        readback_airlight_measured;
    wire [15:0] readback_airlight;
    wire [15:0] readback_frame_count;
    wire [5:0]  readback_errors;

    vnf_regs u_regs (
        .clk                        (cfg_clk),
        .rst_n                      (cfg_rst_sync_n),
        .reg_req                    (reg_req),
        .reg_write                  (reg_write),
        .reg_addr                   (reg_addr),
        .reg_wdata                  (reg_wdata),
        .reg_ack                    (reg_ack),
        .reg_rdata                  (reg_rdata),
        .staged_set                 (staged_set),
        .commit                     (commit),
        .transfer_pending           (transfer_pending),
        .commit_held                (commit_held),
        .readback_map_valid         (readback_map_valid),
        .readback_airlight_measured (readback_airlight_measured),
        .readback_airlight          (readback_airlight),
        .readback_frame_count       (readback_frame_count),
        .readback_errors            (readback_errors)
    );

    // parameter transfer and readback
    wire        sof_take;
    wire [92:0] shadow_set;
    wire        map_valid;
    wire        airlight_measured;
    wire [15:0] airlight_readback;
    wire [15:0] frame_count;
    wire [5:0]  error_event;

    vnf_param_sync u_param_sync (
        .cfg_clk                    (cfg_clk),
        .cfg_rst_n                  (cfg_rst_sync_n),
        .commit                     (commit),
        .staged_set                 (staged_set),
        .transfer_pending           (transfer_pending),
        .commit_held                (commit_held),
        .readback_map_valid         (readback_map_valid),
        .readback_airlight_measured (readback_airlight_measured),
        .readback_airlight          (readback_airlight),
        .readback_frame_count       (readback_frame_count),
        .readback_errors            (readback_errors),
        .pix_clk                    (pix_clk),
        .pix_rst_n                  (pix_rst_sync_n),
        .sof_take                   (sof_take),
        .shadow_set                 (shadow_set),
        .map_valid                  (map_valid),
        .airlight_measured          (airlight_measured),
        .airlight_readback          (airlight_readback),
        .frame_count                (frame_count),
        .error_event                (error_event)
    );

    // shadow fields
    wire [10:0] shadow_width = shadow_set[10:0];
    wire [9:0]  shadow_height = shadow_set[20:11];
    wire [7:0]  omega = shadow_set[28:21];
    wire [8:0]  t_high = shadow_set[37:29];
    wire [7:0]  weight_gain = shadow_set[45:38];
    wire [7:0]  nir_min = shadow_set[53:46];
    wire [19:0] gf_eps = shadow_set[73:54];
    wire [2:0]  airlight_shift = shadow_set[76:74];
    wire [7:0]  airlight_default = shadow_set[84:77];
    wire [7:0]  default_weight = shadow_set[92:85];

    // video input
    wire        tail_busy;
    wire        frame_start;
    wire [10:0] frame_width;
    wire [9:0]  frame_height;
    wire        beat_valid;
    wire        beat_flush;
    wire [10:0] beat_x;
    wire [9:0]  beat_y;
    wire [7:0]  beat_luma;
    wire [7:0]  beat_min;
    wire [7:0]  beat_nir;
    wire        input_done;
    wire        flush_done;
    wire        frame_abort;
    wire        frame_error;

    vnf_video_in #(
        .PYRAMID_LEVELS (PYRAMID_LEVELS)
    ) u_video_in (
        .clk           (pix_clk),
        .rst_n         (pix_rst_sync_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .shadow_width  (shadow_width),
        .shadow_height (shadow_height),
        .tail_busy     (tail_busy),
        .sof_take      (sof_take),
        .frame_start   (frame_start),
        .frame_width   (frame_width),
        .frame_height  (frame_height),
        .beat_valid    (beat_valid),
        .beat_flush    (beat_flush),
        .beat_x        (beat_x),
        .beat_y        (beat_y),
        .beat_luma     (beat_luma),
        .beat_min      (beat_min),
        .beat_nir      (beat_nir),
        .input_done    (input_done),
        .flush_done    (flush_done),
        .frame_abort   (frame_abort),
        .frame_error   (frame_error),
        .error_event   (error_event)
    );

    // block statistics
    wire       row_done;
    wire [4:0] row_index;
    wire       frame_done;

    vnf_decimator u_decimator (
        .clk           (pix_clk),
        .rst_n         (pix_rst_sync_n),
        .frame_abort   (frame_abort),
        .frame_width   (frame_width),
        .input_done    (input_done),
        .beat_valid    (beat_valid),
        .beat_flush    (beat_flush),
        .beat_x        (beat_x),
        .beat_y        (beat_y),
        .beat_luma     (beat_luma),
        .beat_min      (beat_min),
        .beat_nir      (beat_nir),
        .sram_a_en0    (sram_a_en0),
        .sram_a_we0    (sram_a_we0),
        .sram_a_wmask0 (sram_a_wmask0),
        .sram_a_addr0  (sram_a_addr0),
        .sram_a_wdata0 (sram_a_wdata0),
        .sram_a_rdata0 (sram_a_rdata0),
        .row_done      (row_done),
        .row_index     (row_index),
        .frame_done    (frame_done)
    );

    // block units
    wire map_in_use;

    vnf_block_engine u_block_engine (
        .clk               (pix_clk),
        .rst_n             (pix_rst_sync_n),
        .scan_en           (scan_en),
        .frame_start       (frame_start),
        .frame_width       (frame_width),
        .frame_height      (frame_height),
        .input_done        (input_done),
        .flush_done        (flush_done),
        .frame_abort       (frame_abort),
        .frame_error       (frame_error),
        .row_done          (row_done),
        .row_index         (row_index),
        .frame_done        (frame_done),
        .omega             (omega),
        .t_high            (t_high),
        .weight_gain       (weight_gain),
        .nir_min           (nir_min),
        .gf_eps            (gf_eps),
        .airlight_shift    (airlight_shift),
        .airlight_default  (airlight_default),
        .sram_a_en1        (sram_a_en1),
        .sram_a_addr1      (sram_a_addr1),
        .sram_a_rdata1     (sram_a_rdata1),
        .sram_b_en0        (sram_b_en0),
        .sram_b_we0        (sram_b_we0),
        .sram_b_wmask0     (sram_b_wmask0),
        .sram_b_addr0      (sram_b_addr0),
        .sram_b_wdata0     (sram_b_wdata0),
        .sram_b_rdata0     (sram_b_rdata0),
        .sram_b_en1        (sram_b_en1),
        .sram_b_addr1      (sram_b_addr1),
        .sram_b_rdata1     (sram_b_rdata1),
        .sram_c_en0        (sram_c_en0),
        .sram_c_we0        (sram_c_we0),
        .sram_c_wmask0     (sram_c_wmask0),
        .sram_c_addr0      (sram_c_addr0),
        .sram_c_wdata0     (sram_c_wdata0),
        .tail_busy         (tail_busy),
        .map_in_use        (map_in_use),
        .map_valid         (map_valid),
        .airlight_measured (airlight_measured),
        .airlight_readback (airlight_readback),
        .frame_count       (frame_count)
    );

    // weight upsampling
    wire [2:0]  lane_start;
    wire [29:0] lane_row;
    wire [2:0]  lane_step;
    wire [23:0] lane_weight;

    vnf_weight_upsample u_weight_upsample (
        .clk            (pix_clk),
        .rst_n          (pix_rst_sync_n),
        .frame_width    (frame_width),
        .frame_height   (frame_height),
        .map_in_use     (map_in_use),
        .default_weight (default_weight),
        .lane_start     (lane_start),
        .lane_row       (lane_row),
        .lane_step      (lane_step),
        .lane_weight    (lane_weight),
        .sram_c_en1     (sram_c_en1),
        .sram_c_addr1   (sram_c_addr1),
        .sram_c_rdata1  (sram_c_rdata1)
    );

    // pyramid
    wire       out_valid;
    wire [7:0] out_data;
    wire       out_first;
    wire       out_last;

    vnf_pyramid #(
        .PYRAMID_LEVELS (PYRAMID_LEVELS)
    ) u_pyramid (
        .clk            (pix_clk),
        .rst_n          (pix_rst_sync_n),
        .frame_start    (frame_start),
        .frame_width    (frame_width),
        .frame_height   (frame_height),
        .beat_valid     (beat_valid),
        .beat_flush     (beat_flush),
        .beat_x         (beat_x),
        .beat_y         (beat_y),
        .beat_luma      (beat_luma),
        .beat_nir       (beat_nir),
        .frame_abort    (frame_abort),
        .lane_start     (lane_start),
        .lane_row       (lane_row),
        .lane_step      (lane_step),
        .lane_weight    (lane_weight),
        .sram_p0_en0    (sram_p0_en0),
        .sram_p0_we0    (sram_p0_we0),
        .sram_p0_wmask0 (sram_p0_wmask0),
        .sram_p0_addr0  (sram_p0_addr0),
        .sram_p0_wdata0 (sram_p0_wdata0),
        .sram_p0_en1    (sram_p0_en1),
        .sram_p0_addr1  (sram_p0_addr1),
        .sram_p0_rdata1 (sram_p0_rdata1),
        .sram_p1_en0    (sram_p1_en0),
        .sram_p1_we0    (sram_p1_we0),
        .sram_p1_wmask0 (sram_p1_wmask0),
        .sram_p1_addr0  (sram_p1_addr0),
        .sram_p1_wdata0 (sram_p1_wdata0),
        .sram_p1_en1    (sram_p1_en1),
        .sram_p1_addr1  (sram_p1_addr1),
        .sram_p1_rdata1 (sram_p1_rdata1),
        .sram_p2_en0    (sram_p2_en0),
        .sram_p2_we0    (sram_p2_we0),
        .sram_p2_wmask0 (sram_p2_wmask0),
        .sram_p2_addr0  (sram_p2_addr0),
        .sram_p2_wdata0 (sram_p2_wdata0),
        .sram_p2_en1    (sram_p2_en1),
        .sram_p2_addr1  (sram_p2_addr1),
        .sram_p2_rdata1 (sram_p2_rdata1),
        .sram_p3_en0    (sram_p3_en0),
        .sram_p3_we0    (sram_p3_we0),
        .sram_p3_wmask0 (sram_p3_wmask0),
        .sram_p3_addr0  (sram_p3_addr0),
        .sram_p3_wdata0 (sram_p3_wdata0),
        .sram_p3_en1    (sram_p3_en1),
        .sram_p3_addr1  (sram_p3_addr1),
        .sram_p3_rdata1 (sram_p3_rdata1),
        .sram_p4_en0    (sram_p4_en0),
        .sram_p4_we0    (sram_p4_we0),
        .sram_p4_wmask0 (sram_p4_wmask0),
        .sram_p4_addr0  (sram_p4_addr0),
        .sram_p4_wdata0 (sram_p4_wdata0),
        .sram_p4_en1    (sram_p4_en1),
        .sram_p4_addr1  (sram_p4_addr1),
        .sram_p4_rdata1 (sram_p4_rdata1),
        .sram_p5_en0    (sram_p5_en0),
        .sram_p5_we0    (sram_p5_we0),
        .sram_p5_wmask0 (sram_p5_wmask0),
        .sram_p5_addr0  (sram_p5_addr0),
        .sram_p5_wdata0 (sram_p5_wdata0),
        .sram_p5_en1    (sram_p5_en1),
        .sram_p5_addr1  (sram_p5_addr1),
        .sram_p5_rdata1 (sram_p5_rdata1),
        .sram_p6_en0    (sram_p6_en0),
        .sram_p6_we0    (sram_p6_we0),
        .sram_p6_wmask0 (sram_p6_wmask0),
        .sram_p6_addr0  (sram_p6_addr0),
        .sram_p6_wdata0 (sram_p6_wdata0),
        .sram_p6_en1    (sram_p6_en1),
        .sram_p6_addr1  (sram_p6_addr1),
        .sram_p6_rdata1 (sram_p6_rdata1),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_first      (out_first),
        .out_last       (out_last)
    );

    // video output
    vnf_video_out u_video_out (
        .clk           (pix_clk),
        .rst_n         (pix_rst_sync_n),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_first     (out_first),
        .out_last      (out_last),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast)
    );

endmodule

`default_nettype wire
