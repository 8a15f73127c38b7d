// Payload and size report scoreboard

module payload_scoreboard (
    input  logic         clk,
    input  logic [63:0]  cycle,
    input  logic         checking,
    input  logic [127:0] tdata,
    input  logic [15:0]  tkeep,
    input  logic         tvalid,
    input  logic         tlast,
    output logic         tready,
    input  logic         report_valid,
    input  logic [15:0]  report_bytes,
    input  logic [31:0]  report_tag
);

    localparam int MOST_CHUNKS = 1024;
    localparam int MOST_BEATS = 32768;
    localparam int MOST_FIELDS = 64;
    localparam int MOST_FIELD_BEATS = 4096;
    localparam int SHOWN_ERRORS = 12;

    logic [127:0] lane_chunks [MOST_CHUNKS];
    logic [147:0] lane_beats [MOST_BEATS];
    logic [127:0] field_chunks [MOST_FIELDS];
    logic [147:0] field_beats [MOST_FIELD_BEATS];
    int           lane_expected;
    int           field_expected;
    logic [11:0]  sequence_offset;

    // progress seen by the test sequence
    int           lane_received;
    int           field_received;
    int           errors;
    longint       beats_taken;
    longint       header_valid_cycle;
    longint       last_beat_cycle;
    longint       first_header_cycle;

    // cycles of the lane chunks' headers and beats, by their place in the expected tables
    longint       header_cycles [MOST_CHUNKS];
    longint       beat_cycles [MOST_BEATS];

    // payload ready pattern
    int           ready_percent;
    int           stall_permille;
    int           stall_longest;
    int           stall_left;

    bit           in_chunk;
    bit           in_field;
    bit           lost;
    int           chunk_index;
    int           beat;
    bit           header_seen;
    bit           report_due;
    logic [15:0]  report_bytes_expected;
    logic [31:0]  report_tag_expected;
    bit           held;
    logic [144:0] held_beat;
    bit           corrupt;
    real          drive_delay;

    initial begin
        real period;
        period = 1.0;
        void'($value$plusargs("period_ns=%f", period));
        drive_delay = period / 4.0;
        corrupt = $test$plusargs("corrupt");
        errors = 0;
        ready_percent = 100;
        stall_permille = 0;
        stall_longest = 0;
        stall_left = 0;
        tready = 1'b1;
        lane_expected = 0;
        field_expected = 0;
        sequence_offset = '0;
        restart();
    end

    function automatic void restart();
        lane_received = 0;
        field_received = 0;
        beats_taken = 0;
        header_valid_cycle = -1;
        last_beat_cycle = -1;
        first_header_cycle = -1;
        in_chunk = 1'b0;
        in_field = 1'b0;
        lost = 1'b0;
        beat = 0;
        header_seen = 1'b0;
        report_due = 1'b0;
        held = 1'b0;
    endfunction

    function automatic void fail(input string message);
        errors++;
        if (errors <= SHOWN_ERRORS)
            $display("ERROR: payload at cycle %0d: %s", cycle, message);
    endfunction

    // Read the expected chunks of a case
    task automatic load(input string folder, input int lanes, input int lane_beat_count,
                        input int fields, input int field_beat_count, input logic [11:0] offset);
        restart();
        lane_expected = lanes;
        field_expected = fields;
        sequence_offset = offset;
        if (lanes > 0) begin
            $readmemh({folder, "/lane_chunks.hex"}, lane_chunks, 0, lanes - 1);
            $readmemh({folder, "/lane_beats.hex"}, lane_beats, 0, lane_beat_count - 1);
        end
        if (fields > 0) begin
            $readmemh({folder, "/field_chunks.hex"}, field_chunks, 0, fields - 1);
            $readmemh({folder, "/field_beats.hex"}, field_beats, 0, field_beat_count - 1);
        end

        // flip one expected bit to prove that the bench can fail
        if (corrupt && lanes > 0) begin
            lane_beats[int'(lane_chunks[0][87:64]) + 1][0] ^= 1'b1;
            $display("corrupt: one bit of the reference payload flipped");
        end
    endtask

    // Drop the partial chunk and all expectations, as a core reset does
    function automatic void abandon();
        lane_expected = lane_received;
        field_expected = field_received;
        in_chunk = 1'b0;
        lost = 1'b0;
        header_seen = 1'b0;
        report_due = 1'b0;
        held = 1'b0;
    endfunction

    function automatic bit done();
        return lane_received == lane_expected && field_received == field_expected && !in_chunk;
    endfunction

    function automatic logic [31:0] shifted(input logic [31:0] tag);
        logic [31:0] result;
        result = tag;
        result[11:0] = tag[11:0] + sequence_offset;
        return result;
    endfunction

    // Expected beat of the chunk in progress
    function automatic logic [147:0] expected_beat();
        logic [147:0] value;
        if (in_field)
            value = field_beats[int'(field_chunks[chunk_index][87:64]) + beat];
        else
            value = lane_beats[int'(lane_chunks[chunk_index][87:64]) + beat];
        if (beat == 0)
            value[31:0] = shifted(value[31:0]);
        return value;
    endfunction

    function automatic int expected_length();
        return in_field ? int'(field_chunks[chunk_index][63:48]) : int'(lane_chunks[chunk_index][63:48]);
    endfunction

    // Number of occupied bins of one context in an expected lane chunk
    function automatic int occupied_bins(input int index, input int context_number);
        int count;
        logic [127:0] table_beat;
        count = 0;
        for (int entry = 256 * context_number; entry < 256 * context_number + 256; entry++) begin
            table_beat = lane_beats[int'(lane_chunks[index][87:64]) + 1 + entry / 32][127:0];
            if (table_beat[4 * (entry % 32) +: 4] != 0)
                count++;
        end
        return count;
    endfunction

    // Start a chunk at its header beat
    function automatic void open_chunk();
        logic [1:0] kind;
        kind = tdata[33:32];
        beat = 0;
        in_field = kind == 2'd2;
        if (in_field) begin
            if (field_received >= field_expected) begin
                fail($sformatf("unexpected size-field chunk, header %h", tdata));
                lost = 1'b1;
                return;
            end
            chunk_index = field_received;
            if (lane_received <= int'(field_chunks[chunk_index][111:96]))
                fail($sformatf("size field %0d sent before the last chunk of its layer", chunk_index));

            // A field is built only after its layer has ended, so a lane chunk ready by then goes first
            if (lane_received < int'(field_chunks[chunk_index][127:112]))
                fail($sformatf("size field %0d sent ahead of lane chunk %0d, which was ready when the layer ended",
                               chunk_index, int'(field_chunks[chunk_index][127:112]) - 1));
        end else begin
            if (lane_received >= lane_expected) begin
                fail($sformatf("unexpected lane chunk, header %h", tdata));
                lost = 1'b1;
                return;
            end
            chunk_index = lane_received;
            header_cycles[chunk_index] = header_valid_cycle;
        end
        in_chunk = 1'b1;
        if (first_header_cycle < 0)
            first_header_cycle = header_valid_cycle;
    endfunction

    function automatic string header_text(input logic [127:0] header);
        return $sformatf("kind %0d run start %b length error %b sequence error %b symbols %0d bits %0d limit %0d",
                         header[33:32], header[34], header[35], header[36], header[55:40], header[79:56], header[83:80]);
    endfunction

    // Compare one accepted beat
    function automatic void take_beat();
        logic [147:0] expected;
        string what;
        beats_taken++;
        last_beat_cycle = cycle + 1;
        if (lost) begin
            lost = !tlast;
            return;
        end
        if (!in_chunk)
            open_chunk();
        if (!in_chunk)
            return;
        expected = expected_beat();
        if (!in_field)
            beat_cycles[int'(lane_chunks[chunk_index][87:64]) + beat] = cycle;
        what = in_field ? $sformatf("size field %0d (tag %h)", chunk_index, shifted(field_chunks[chunk_index][31:0]))
                        : $sformatf("lane chunk %0d (tag %h)", chunk_index, shifted(lane_chunks[chunk_index][31:0]));
        if (tdata != expected[127:0] || tkeep != expected[143:128] || tlast != expected[144]) begin
            fail($sformatf("%s beat %0d of %0d: got data %h keep %h last %b, expected data %h keep %h last %b",
                           what, beat, expected_length(), tdata, tkeep, tlast, expected[127:0], expected[143:128], expected[144]));
            if (beat == 0)
                $display("  header got      %s\n  header expected %s", header_text(tdata), header_text(expected[127:0]));
            if (tlast != expected[144]) begin
                lost = !tlast;
                close_chunk();
                return;
            end
        end
        beat++;
        if (tlast)
            close_chunk();
    endfunction

    function automatic void close_chunk();
        if (in_field) begin
            field_received++;
        end else begin
            report_due = 1'b1;
            report_bytes_expected = lane_chunks[chunk_index][47:32];
            report_tag_expected = shifted(lane_chunks[chunk_index][31:0]);
            lane_received++;
        end
        in_chunk = 1'b0;
        header_seen = 1'b0;
    endfunction

    // Check the size report that is due in this cycle
    function automatic void check_report();
        if (report_due) begin
            if (!report_valid)
                fail($sformatf("no size report for tag %h", report_tag_expected));
            else if (report_bytes != report_bytes_expected || report_tag != report_tag_expected)
                fail($sformatf("size report %0d bytes tag %h, expected %0d bytes tag %h",
                               report_bytes, report_tag, report_bytes_expected, report_tag_expected));
        end else if (report_valid) begin
            fail($sformatf("size report without a chunk: %0d bytes tag %h", report_bytes, report_tag));
        end
        report_due = 1'b0;
    endfunction

    // Sample mid-cycle: a beat valid now is taken at the next edge if ready
    initial begin
        forever begin
            @(negedge clk);
            if (checking) begin
                if (held && !tvalid)
                    fail("tvalid fell before the beat was taken");
                else if (held && {tlast, tkeep, tdata} != held_beat)
                    fail("beat changed while waiting for tready");
                check_report();
                if (tvalid && !in_chunk && !header_seen) begin
                    header_seen = 1'b1;
                    header_valid_cycle = cycle;
                end
                if (tvalid && tready)
                    take_beat();
                held = tvalid && !tready;
                held_beat = {tlast, tkeep, tdata};
            end else begin
                held = 1'b0;
                report_due = 1'b0;
            end
            @(posedge clk);
            #(drive_delay);
            tready = next_ready();
        end
    end

    function automatic logic next_ready();
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
            stall_left = $urandom_range(stall_longest);
            return 1'b0;
        end
        return ready_percent >= 100 || $urandom_range(99) < ready_percent;
    endfunction

endmodule
