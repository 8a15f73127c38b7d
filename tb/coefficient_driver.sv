// Coefficient stream driver

module coefficient_driver #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic [63:0] cycle,
    input  logic        enable,
    input  logic [7:0]  gates_open,
    input  logic [11:0] sequence_offset,
    input  logic [6:0]  gap_percent,
    input  logic        offer_held,
    output logic [15:0] tdata,
    output logic        tvalid,
    output logic        tlast,
    output logic [31:0] tuser,
    input  logic        tready
);

    localparam int MOST_CHUNKS = 1024;
    localparam int MOST_LINES = 65536;

    logic [95:0] chunk_table [MOST_CHUNKS];
    logic [31:0] lines [MOST_LINES];
    int          own_chunks [MOST_CHUNKS];
    int          own_count;

    // progress seen by the test sequence
    int          position;
    int          beat;
    int          line;
    int          repeats_left;
    int          next_index;
    int          chunks_started;
    longint      accepted;
    longint      saturated;
    longint      stall_cycles;
    longint      first_accept_cycle;
    longint      last_accept_cycle;
    bit          finished;

    // cycles of each chunk, by its index in the case
    longint      chunk_last_cycle [MOST_CHUNKS];
    longint      chunk_first_stalls [MOST_CHUNKS];
    longint      chunk_last_stalls [MOST_CHUNKS];

    real         drive_delay;
    bit          fire;
    bit          waiting;

    initial begin
        real period;
        period = 1.0;
        void'($value$plusargs("period_ns=%f", period));
        drive_delay = period / 4.0;
        own_count = 0;
        clear_progress();
        tvalid = 1'b0;
        tlast = 1'b0;
        tdata = '0;
        tuser = '0;
    end

    function automatic void clear_progress();
        position = 0;
        beat = 0;
        line = 0;
        repeats_left = 0;
        next_index = 1 << 30;
        chunks_started = 0;
        accepted = 0;
        saturated = 0;
        stall_cycles = 0;
        first_accept_cycle = -1;
        last_accept_cycle = -1;
        finished = 1'b1;
        fire = 1'b0;
        waiting = 1'b0;
    endfunction

    // Read the chunk list and this lane's coefficients
    task automatic load(input string folder, input int chunk_count);
        string name;
        clear_progress();
        $readmemh({folder, "/chunks.hex"}, chunk_table, 0, chunk_count - 1);
        name = $sformatf("%s/lane%0d.hex", folder, LANE);
        $readmemh(name, lines);
        own_count = 0;
        for (int index = 0; index < chunk_count; index++) begin
            if (chunk_table[index][35:32] == LANE) begin
                own_chunks[own_count] = index;
                own_count++;
            end
        end
        finished = own_count == 0;
        next_index = own_count ? own_chunks[0] : 1 << 30;
    endtask

    // Forget the chunk in flight, as the source does on a core reset
    function automatic void drop();
        own_count = 0;
        position = 0;
        finished = 1'b1;
        next_index = 1 << 30;
    endfunction

    function automatic logic [15:0] coefficient();
        return lines[line][15:0];
    endfunction

    function automatic bit out_of_range(logic [15:0] value);
        return $signed(value) > 16'sd8192 || $signed(value) < -16'sd8192;
    endfunction

    // Advance past an accepted beat
    function automatic void take_beat();
        logic [95:0] chunk;
        chunk = chunk_table[own_chunks[position]];
        accepted++;
        if (out_of_range(tdata))
            saturated++;
        if (first_accept_cycle < 0)
            first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        if (beat == 0) begin
            chunk_first_stalls[own_chunks[position]] = stall_cycles;
            chunks_started++;
            next_index = position + 1 < own_count ? own_chunks[position + 1] : 1 << 30;
        end
        if (repeats_left == 0) begin
            line++;
            repeats_left = -1;
        end else begin
            repeats_left--;
        end
        beat++;
        if (beat == int'(chunk[87:72])) begin
            chunk_last_cycle[own_chunks[position]] = cycle;
            chunk_last_stalls[own_chunks[position]] = stall_cycles;
            beat = 0;
            position++;
            finished = position >= own_count;
        end
    endfunction

    // Present the next beat, or nothing
    function automatic void present();
        logic [95:0] chunk;
        logic [31:0] tag;
        if (!enable || position >= own_count) begin
            tvalid = 1'b0;
            tlast = 1'b0;
            return;
        end

        // hold a beat that was not taken
        if (tvalid)
            return;
        chunk = chunk_table[own_chunks[position]];
        if (beat == 0) begin
            if (chunk[47:40] > gates_open && !offer_held) begin
                tvalid = 1'b0;
                return;
            end
            line = int'(chunk[71:48]);
            repeats_left = -1;
        end
        if (repeats_left < 0)
            repeats_left = int'(lines[line][31:16]);
        if (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
            tvalid = 1'b0;
            return;
        end
        tag = chunk[31:0];
        tag[11:0] = tag[11:0] + sequence_offset;
        tdata = coefficient();
        tvalid = 1'b1;
        tlast = beat == int'(chunk[87:72]) - 1;
        tuser = beat == 0 ? tag : $urandom;
    endfunction

    // Sample the handshake mid-cycle, drive a quarter cycle after the edge
    initial begin
        forever begin
            @(negedge clk);
            fire = tvalid && tready;
            if (tvalid && !tready)
                stall_cycles++;
            @(posedge clk);
            #(drive_delay);
            if (fire && enable && position < own_count)
                take_beat();
            if (fire)
                tvalid = 1'b0;
            present();
        end
    end

endmodule
