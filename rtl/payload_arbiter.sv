// Payload arbiter

module payload_arbiter #(
    parameter int LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic [LANES-1:0]        lane_enable,
    input  logic                    size_ready,

    input  logic [LANES-1:0]        lane_head_valid,
    input  logic [LANES-1:0][31:0]  lane_head_tag,
    input  logic [LANES-1:0]        lane_head_ready,
    output logic [LANES-1:0]        lane_grant,
    input  logic [LANES-1:0]        lane_beat_valid,
    output logic [LANES-1:0]        lane_beat_ready,
    input  logic [LANES-1:0][127:0] lane_beat_data,
    input  logic [LANES-1:0][15:0]  lane_beat_keep,
    input  logic [LANES-1:0]        lane_beat_last,

    input  logic                    field_head_valid,
    input  logic                    field_head_ready,
    output logic                    field_grant,
    input  logic                    field_beat_valid,
    output logic                    field_beat_ready,
    input  logic [127:0]            field_beat_data,
    input  logic [15:0]             field_beat_keep,
    input  logic                    field_beat_last,

    output logic [127:0]            payload_tdata,
    output logic [15:0]             payload_tkeep,
    output logic                    payload_tvalid,
    output logic                    payload_tlast,
    input  logic                    payload_tready,

    output logic                    chunk_done,
    output logic [15:0]             chunk_bytes,
    output logic [31:0]             chunk_tag,

    output logic                    chunk_out_event,
    output logic                    sequence_error_event,
    output logic                    size_field_event,
    output logic                    busy
);

    localparam int SOURCES = LANES + 1;
    localparam int FIELD = LANES;
    localparam int BEAT_WIDTH = 145;
    localparam int SLICE_WIDTH = BEAT_WIDTH + 5;
    localparam logic [1:0] KIND_SIZE_FIELD = 2'd2;
    localparam logic [1:0] SETTLE_CYCLES = 2'd3;

    // Rotation and sequence state
    logic [LANES-1:0]   rotation;
    logic [11:0]        expected;
    logic [LANES-1:0]   enable_seen;
    logic [1:0]         settle;

    // Head pipeline
    logic [LANES-1:0]              valid_a;
    logic [LANES-1:0][11:0]        distance_a;
    logic [LANES-1:0][11:0]        next_a;
    logic [LANES-1:0]              valid_b;
    logic [LANES-1:0]              match_b;
    logic [LANES-1:0][LANES-1:0]   closer_b;
    logic [LANES-1:0][11:0]        next_b;

    // Candidate
    logic [LANES-1:0]   following [LANES];
    logic [LANES-1:0]   candidate_now;
    logic               candidate_error_now;
    logic [LANES-1:0]   closest_now;
    logic [LANES-1:0]   candidate;
    logic               candidate_error;
    logic [11:0]        candidate_next;
    logic [LANES-1:0]   candidate_following;

    // Chunk control
    logic [SOURCES-1:0] selected;
    logic [SOURCES-1:0] granted;
    logic               first_beat;
    logic               out_of_rotation;
    logic               can_decide;
    logic               take_field;
    logic               take_lane;

    // Beat path
    logic [LANES-1:0]                  skid_valid;
    logic [LANES-1:0]                  skid_ready;
    logic [LANES-1:0][BEAT_WIDTH-1:0]  skid_data;
    logic [LANES-1:0]                  pull_last;
    logic                              forward_valid;
    logic                              forward_ready;
    logic [BEAT_WIDTH-1:0]             forward_beat;
    logic [127:0]                      forward_data;
    logic [4:0]                        forward_bytes;
    logic                              forward_last;
    logic [SLICE_WIDTH-1:0]            slice_data;
    logic                              slice_valid;
    logic [4:0]                        slice_bytes;

    // Output side
    logic               accepted;
    logic               out_first;
    logic [31:0]        out_tag;
    logic [1:0]         out_kind;
    logic [15:0]        byte_count;
    logic [31:0]        tag_now;
    logic [1:0]         kind_now;

    // Add keep bits as a tree
    function automatic logic [4:0] count_bytes(input logic [15:0] keep);
        logic [7:0][1:0] pairs;
        logic [3:0][2:0] quads;
        logic [1:0][3:0] octets;
        for (int i = 0; i < 8; i++) begin
            pairs[i] = {1'b0, keep[2*i]} + {1'b0, keep[2*i+1]};
        end
        for (int i = 0; i < 4; i++) begin
            quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
        end
        return {1'b0, octets[0]} + {1'b0, octets[1]};
    endfunction

    // Register each lane's beats
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        skid_buffer #(
            .WIDTH(BEAT_WIDTH)
        ) u_lane_register (
            .clk      (clk),
            .rst      (rst),
            .in_valid (lane_beat_valid[i] & granted[i]),
            .in_ready (skid_ready[i]),
            .in_data  ({lane_beat_last[i], lane_beat_keep[i], lane_beat_data[i]}),
            .out_valid(skid_valid[i]),
            .out_ready(selected[i] & forward_ready),
            .out_data (skid_data[i])
        );

        assign lane_beat_ready[i] = skid_ready[i] & granted[i];
        assign pull_last[i] = lane_beat_valid[i] & lane_beat_ready[i] & lane_beat_last[i];
    end

    assign lane_grant = granted[LANES-1:0];
    assign field_grant = granted[FIELD];

    // Stage A: head distance from the expected number
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_a <= '0;
        end else begin
            valid_a <= lane_head_valid & lane_enable;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            distance_a[i] <= lane_head_tag[i][11:0] - expected;
            next_a[i] <= lane_head_tag[i][11:0] + 12'd1;
        end
    end

    // Stage B: match and pairwise order
    // closer_b[i][j] means lane i's head follows the expected number more closely
    // than lane j's, with the lower lane first on a tie.
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_b <= '0;
        end else begin
            valid_b <= valid_a;
        end
    end

    always_ff @(posedge clk) begin
        next_b <= next_a;
        for (int i = 0; i < LANES; i++) begin
            match_b[i] <= distance_a[i] == 12'd0;
            for (int j = 0; j < LANES; j++) begin
                if (i < j) begin
                    closer_b[i][j] <= distance_a[i] <= distance_a[j];
                end else begin
                    closer_b[i][j] <= distance_a[i] < distance_a[j];
                end
            end
        end
    end

    // Find the next enabled lane after each lane
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            following[k] = '0;
            for (int offset = LANES - 1; offset >= 1; offset--) begin
                if (lane_enable[(k + offset) % LANES]) begin
                    following[k] = '0;
                    following[k][(k + offset) % LANES] = 1'b1;
                end
            end
            if (following[k] == '0) begin
                following[k] = lane_enable & (LANES'(1) << k);
            end
        end
    end

    // Stage C: choose the candidate head
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            closest_now[i] = valid_b[i];
            for (int j = 0; j < LANES; j++) begin
                if (j != i && valid_b[j] && !closer_b[i][j]) begin
                    closest_now[i] = 1'b0;
                end
            end
        end

        candidate_now = '0;
        candidate_error_now = 1'b0;
        if ((rotation & valid_b & match_b) != '0) begin
            candidate_now = rotation;
        end else if ((rotation & valid_b) != '0) begin
            candidate_error_now = 1'b1;
            if ((valid_b & match_b) != '0) begin
                candidate_now = valid_b & match_b & (~(valid_b & match_b) + LANES'(1));
            end else if (valid_b == lane_enable) begin
                candidate_now = closest_now;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate <= '0;
        end else begin
            candidate <= candidate_now;
        end
    end

    always_ff @(posedge clk) begin
        candidate_error <= candidate_error_now;
        candidate_next <= 12'd0;
        candidate_following <= '0;
        for (int i = 0; i < LANES; i++) begin
            if (candidate_now[i]) begin
                candidate_next <= next_b[i];
                candidate_following <= following[i];
            end
        end
    end

    // Decide at a chunk boundary
    // A decision waits until the last chunk has left the payload port and the heads
    // and the size unit have settled, because the head pipeline is three stages deep.
    assign can_decide = (selected == '0) & ~slice_valid & (settle == 2'd0);
    assign take_field = can_decide & field_head_valid & field_head_ready;
    assign take_lane = can_decide & ~take_field & size_ready & ((candidate & lane_head_ready) != '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            settle <= SETTLE_CYCLES;
        end else if ((accepted & payload_tlast) | (enable_seen != lane_enable)) begin
            settle <= SETTLE_CYCLES;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rotation <= lane_enable & (~lane_enable + LANES'(1));
            expected <= 12'd0;
            enable_seen <= lane_enable;
        end else begin
            enable_seen <= lane_enable;
            if (enable_seen != lane_enable) begin
                rotation <= lane_enable & (~lane_enable + LANES'(1));
            end else if (take_lane) begin
                rotation <= candidate_following;
                expected <= candidate_next;
            end
        end
    end

    // Grant and select the source
    always_ff @(posedge clk) begin
        if (rst) begin
            selected <= '0;
            granted <= '0;
            first_beat <= 1'b0;
            out_of_rotation <= 1'b0;
        end else begin
            if (take_field) begin
                selected[FIELD] <= 1'b1;
                granted[FIELD] <= 1'b1;
                first_beat <= 1'b1;
                out_of_rotation <= 1'b0;
            end else if (take_lane) begin
                selected <= {1'b0, candidate};
                granted <= {1'b0, candidate};
                first_beat <= 1'b1;
                out_of_rotation <= candidate_error;
            end else begin
                if (forward_valid & forward_ready) begin
                    first_beat <= 1'b0;
                    if (forward_last) begin
                        selected <= '0;
                    end
                end
                for (int i = 0; i < LANES; i++) begin
                    if (pull_last[i]) begin
                        granted[i] <= 1'b0;
                    end
                end
                if (field_beat_valid & field_beat_ready & field_beat_last) begin
                    granted[FIELD] <= 1'b0;
                end
            end
        end
    end

    assign sequence_error_event = take_lane & candidate_error;

    // Forward the selected source
    assign field_beat_ready = granted[FIELD] & forward_ready;

    always_comb begin
        forward_valid = field_beat_valid & granted[FIELD];
        forward_beat = granted[FIELD] ? {field_beat_last, field_beat_keep, field_beat_data} : '0;
        for (int i = 0; i < LANES; i++) begin
            if (selected[i]) begin
                forward_valid = forward_valid | skid_valid[i];
                forward_beat = forward_beat | skid_data[i];
            end
        end
    end

    // Mark a header taken out of rotation
    always_comb begin
        forward_data = forward_beat[127:0];
        forward_data[36] = forward_beat[36] | (first_beat & out_of_rotation);
        forward_last = forward_beat[144];
        forward_bytes = count_bytes(forward_beat[143:128]);
    end

    // Output register slice
    skid_buffer #(
        .WIDTH(SLICE_WIDTH)
    ) u_output_register (
        .clk      (clk),
        .rst      (rst),
        .in_valid (forward_valid),
        .in_ready (forward_ready),
        .in_data  ({forward_bytes, forward_last, forward_beat[143:128], forward_data}),
        .out_valid(slice_valid),
        .out_ready(payload_tready),
        .out_data (slice_data)
    );

    // Hold tvalid low from the edge where the reset is asserted
    // The slice is cleared only at the next edge, and a beat taken there would be
    // lost together with its size report.
    assign payload_tvalid = slice_valid & ~rst;

    assign payload_tdata = slice_data[127:0];
    assign payload_tkeep = slice_data[143:128];
    assign payload_tlast = slice_data[144];
    assign slice_bytes = slice_data[149:145];

    // Count bytes and note the tag of the chunk on the port
    assign accepted = payload_tvalid & payload_tready;
    assign tag_now = out_first ? payload_tdata[31:0] : out_tag;
    assign kind_now = out_first ? payload_tdata[33:32] : out_kind;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_first <= 1'b1;
            byte_count <= 16'd0;
        end else if (accepted) begin
            out_first <= payload_tlast;
            byte_count <= payload_tlast ? 16'd0 : byte_count + {11'd0, slice_bytes};
        end
    end

    always_ff @(posedge clk) begin
        if (accepted & out_first) begin
            out_tag <= payload_tdata[31:0];
            out_kind <= payload_tdata[33:32];
        end
    end

    assign chunk_done = accepted & payload_tlast & (kind_now != KIND_SIZE_FIELD);
    assign chunk_bytes = byte_count + {11'd0, slice_bytes};
    assign chunk_tag = tag_now;
    assign chunk_out_event = chunk_done;
    assign size_field_event = accepted & payload_tlast & (kind_now == KIND_SIZE_FIELD);

    assign busy = (selected != '0) | slice_valid;

endmodule
