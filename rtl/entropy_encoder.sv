// Residual entropy encoder

module entropy_encoder #(
    parameter int LANES = 3
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,

    input  logic [15:0]  coef0_tdata,
    input  logic         coef0_tvalid,
    input  logic         coef0_tlast,
    output logic         coef0_tready,
    input  logic [31:0]  coef0_tuser,
    input  logic [15:0]  coef1_tdata,
    input  logic         coef1_tvalid,
    input  logic         coef1_tlast,
    output logic         coef1_tready,
    input  logic [31:0]  coef1_tuser,
    input  logic [15:0]  coef2_tdata,
    input  logic         coef2_tvalid,
    input  logic         coef2_tlast,
    output logic         coef2_tready,
    input  logic [31:0]  coef2_tuser,
    input  logic [15:0]  coef3_tdata,
    input  logic         coef3_tvalid,
    input  logic         coef3_tlast,
    output logic         coef3_tready,
    input  logic [31:0]  coef3_tuser,

    output logic [127:0] payload_tdata,
    output logic [15:0]  payload_tkeep,
    output logic         payload_tvalid,
    output logic         payload_tlast,
    input  logic         payload_tready,

    output logic         size_report_valid,
    output logic [15:0]  size_report_bytes,
    output logic [31:0]  size_report_tag,

    output logic         cfg_clk_out,
    input  logic [7:0]   cfg_awaddr,
    input  logic         cfg_awvalid,
    output logic         cfg_awready,
    input  logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_wstrb,
    input  logic         cfg_wvalid,
    output logic         cfg_wready,
    output logic [1:0]   cfg_bresp,
    output logic         cfg_bvalid,
    input  logic         cfg_bready,
    input  logic [7:0]   cfg_araddr,
    input  logic         cfg_arvalid,
    output logic         cfg_arready,
    output logic [31:0]  cfg_rdata,
    output logic [1:0]   cfg_rresp,
    output logic         cfg_rvalid,
    input  logic         cfg_rready,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Clocks and resets
    logic cfg_clk;
    logic core_rst;
    logic cfg_rst;
    logic cfg_port_reset;
    logic cfg_response_pending;
    logic divider_phase;

    // Configuration
    logic [LANES-1:0] lane_enable_register;
    logic [LANES-1:0] lane_enable;
    logic [3:0]       code_limit;
    logic [21:0]      geometry_loq0;
    logic [21:0]      geometry_loq1;

    // Coefficient ports by lane
    logic [3:0][15:0] coef_tdata;
    logic [3:0]       coef_tvalid;
    logic [3:0]       coef_tlast;
    logic [3:0][31:0] coef_tuser;
    logic [3:0]       coef_tready;

    // Lane outputs
    logic [LANES-1:0]        lane_tready;
    logic [LANES-1:0]        lane_head_valid;
    logic [LANES-1:0][31:0]  lane_head_tag;
    logic [LANES-1:0]        lane_head_ready;
    logic [LANES-1:0]        lane_grant;
    logic [LANES-1:0]        lane_beat_valid;
    logic [LANES-1:0]        lane_beat_ready;
    logic [LANES-1:0][127:0] lane_beat_data;
    logic [LANES-1:0][15:0]  lane_beat_keep;
    logic [LANES-1:0]        lane_beat_last;
    logic [LANES-1:0]        lane_busy;
    logic [LANES-1:0]        lane_clearing;
    logic [LANES-1:0]        chunk_started;
    logic [LANES-1:0]        length_error_event;
    logic [LANES-1:0]        rle_only_event;
    logic [LANES-1:0]        saturated_event;

    // Size unit and arbiter
    logic         size_ready;
    logic         field_head_valid;
    logic         field_head_ready;
    logic         field_grant;
    logic         field_beat_valid;
    logic         field_beat_ready;
    logic [127:0] field_beat_data;
    logic [15:0]  field_beat_keep;
    logic         field_beat_last;
    logic         chunk_done;
    logic [15:0]  chunk_bytes;
    logic [31:0]  chunk_tag;
    logic         chunk_out_event;
    logic         sequence_error_event;
    logic         size_field_event;
    logic         layer_order_event;
    logic         arbiter_busy;
    logic         size_busy;
    logic         core_idle;
    logic         busy;
    logic         core_in_reset;

    clock_reset u_clock_reset (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .cfg_response_pending (cfg_response_pending),
        .cfg_clk      (cfg_clk),
        .core_rst     (core_rst),
        .cfg_rst      (cfg_rst),
        .cfg_port_reset (cfg_port_reset),
        .divider_phase(divider_phase)
    );

    assign cfg_clk_out = cfg_clk;

    config_registers #(
        .LANES(LANES)
    ) u_config_registers (
        .cfg_clk             (cfg_clk),
        .cfg_rst             (cfg_rst),
        .cfg_port_reset (cfg_port_reset),
        .response_pending    (cfg_response_pending),
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .divider_phase       (divider_phase),
        .awaddr              (cfg_awaddr),
        .awvalid             (cfg_awvalid),
        .awready             (cfg_awready),
        .wdata               (cfg_wdata),
        .wstrb               (cfg_wstrb),
        .wvalid              (cfg_wvalid),
        .wready              (cfg_wready),
        .bresp               (cfg_bresp),
        .bvalid              (cfg_bvalid),
        .bready              (cfg_bready),
        .araddr              (cfg_araddr),
        .arvalid             (cfg_arvalid),
        .arready             (cfg_arready),
        .rdata               (cfg_rdata),
        .rresp               (cfg_rresp),
        .rvalid              (cfg_rvalid),
        .rready              (cfg_rready),
        .lane_enable         (lane_enable_register),
        .code_limit          (code_limit),
        .geometry_loq0       (geometry_loq0),
        .geometry_loq1       (geometry_loq1),
        .busy                (busy),
        .core_in_reset       (core_in_reset),
        .chunk_started       (chunk_started),
        .length_error_event  (length_error_event),
        .rle_only_event      (rle_only_event),
        .saturated_event     (saturated_event),
        .chunk_out_event     (chunk_out_event),
        .sequence_error_event(sequence_error_event),
        .layer_order_event   (layer_order_event),
        .size_field_event    (size_field_event)
    );

    // Gather the coefficient ports
    assign coef_tdata = {coef3_tdata, coef2_tdata, coef1_tdata, coef0_tdata};
    assign coef_tvalid = {coef3_tvalid, coef2_tvalid, coef1_tvalid, coef0_tvalid};
    assign coef_tlast = {coef3_tlast, coef2_tlast, coef1_tlast, coef0_tlast};
    assign coef_tuser = {coef3_tuser, coef2_tuser, coef1_tuser, coef0_tuser};
    assign coef0_tready = coef_tready[0];
    assign coef1_tready = coef_tready[1];
    assign coef2_tready = coef_tready[2];
    assign coef3_tready = coef_tready[3];

    // Take new lane enables only while the core is idle
    // A beat taken in the same cycle would start a chunk on a lane that is being
    // disabled, so the handshakes count as activity.
    assign core_idle = (lane_busy == '0) & (lane_clearing == '0) & ~arbiter_busy
                     & ((coef_tvalid[LANES-1:0] & coef_tready[LANES-1:0]) == '0);

    // Enable every lane while both domains are in reset
    // cfg_clk stops then, so the register may not have taken its own reset value yet.
    always_ff @(posedge core_clk) begin
        if (core_rst & cfg_rst) begin
            lane_enable <= '1;
        end else if (core_rst | core_idle) begin
            lane_enable <= lane_enable_register;
        end
    end

    // Instantiate the lanes
    for (genvar i = 0; i < 4; i++) begin : g_lane
        if (i < LANES) begin : g_used
            encoder_lane u_lane (
                .clk               (core_clk),
                .rst               (core_rst),
                .scan_enable       (scan_en),
                .enable            (lane_enable[i]),
                .code_limit        (code_limit),
                .geometry_loq0     (geometry_loq0),
                .geometry_loq1     (geometry_loq1),
                .coef_tdata        (coef_tdata[i]),
                .coef_tvalid       (coef_tvalid[i] & lane_enable[i]),
                .coef_tready       (lane_tready[i]),
                .coef_tlast        (coef_tlast[i]),
                .coef_tuser        (coef_tuser[i]),
                .head_valid        (lane_head_valid[i]),
                .head_tag          (lane_head_tag[i]),
                .head_ready        (lane_head_ready[i]),
                .grant             (lane_grant[i]),
                .beat_valid        (lane_beat_valid[i]),
                .beat_ready        (lane_beat_ready[i]),
                .beat_data         (lane_beat_data[i]),
                .beat_keep         (lane_beat_keep[i]),
                .beat_last         (lane_beat_last[i]),
                .busy              (lane_busy[i]),
                .clearing          (lane_clearing[i]),
                .chunk_started     (chunk_started[i]),
                .length_error_event(length_error_event[i]),
                .rle_only_event    (rle_only_event[i]),
                .saturated_event   (saturated_event[i])
            );

            assign coef_tready[i] = lane_tready[i] & lane_enable[i];
        end else begin : g_unused
            assign coef_tready[i] = 1'b0;
        end
    end

    payload_arbiter #(
        .LANES(LANES)
    ) u_payload_arbiter (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .lane_enable         (lane_enable),
        .size_ready          (size_ready),
        .lane_head_valid     (lane_head_valid),
        .lane_head_tag       (lane_head_tag),
        .lane_head_ready     (lane_head_ready),
        .lane_grant          (lane_grant),
        .lane_beat_valid     (lane_beat_valid),
        .lane_beat_ready     (lane_beat_ready),
        .lane_beat_data      (lane_beat_data),
        .lane_beat_keep      (lane_beat_keep),
        .lane_beat_last      (lane_beat_last),
        .field_head_valid    (field_head_valid),
        .field_head_ready    (field_head_ready),
        .field_grant         (field_grant),
        .field_beat_valid    (field_beat_valid),
        .field_beat_ready    (field_beat_ready),
        .field_beat_data     (field_beat_data),
        .field_beat_keep     (field_beat_keep),
        .field_beat_last     (field_beat_last),
        .payload_tdata       (payload_tdata),
        .payload_tkeep       (payload_tkeep),
        .payload_tvalid      (payload_tvalid),
        .payload_tlast       (payload_tlast),
        .payload_tready      (payload_tready),
        .chunk_done          (chunk_done),
        .chunk_bytes         (chunk_bytes),
        .chunk_tag           (chunk_tag),
        .chunk_out_event     (chunk_out_event),
        .sequence_error_event(sequence_error_event),
        .size_field_event    (size_field_event),
        .busy                (arbiter_busy)
    );

    size_unit u_size_unit (
        .clk              (core_clk),
        .rst              (core_rst),
        .code_limit       (code_limit),
        .chunk_done       (chunk_done),
        .chunk_bytes      (chunk_bytes),
        .chunk_tag        (chunk_tag),
        .size_ready       (size_ready),
        .size_report_valid(size_report_valid),
        .size_report_bytes(size_report_bytes),
        .size_report_tag  (size_report_tag),
        .head_valid       (field_head_valid),
        .head_ready       (field_head_ready),
        .grant            (field_grant),
        .beat_valid       (field_beat_valid),
        .beat_ready       (field_beat_ready),
        .beat_data        (field_beat_data),
        .beat_keep        (field_beat_keep),
        .beat_last        (field_beat_last),
        .layer_order_event(layer_order_event),
        .busy             (size_busy)
    );

    // Status for the register port
    assign busy = ~core_rst & ((lane_busy != '0) | arbiter_busy | size_busy);
    assign core_in_reset = core_rst | (lane_clearing != '0);

    // Scan chains are stitched in the flow
    assign scan_out = 16'd0;

endmodule
