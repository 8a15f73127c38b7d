// Table builder node queue head

module table_builder_queue (
    input  logic        clk,
    input  logic        run,
    input  logic        fire,
    input  logic [1:0]  pops,
    input  logic [11:0] sum,
    input  logic [2:0]  sum_slot,
    output logic [11:0] last_sum,
    output logic [11:0] head0,
    output logic [11:0] head1,
    output logic        head0_exists,
    output logic        head1_exists,
    output logic        stall,
    output logic        read_enable,
    output logic [5:0]  read_pair,
    input  logic [63:0] read_data
);

    localparam int SLOTS = 8;

    // Entry e waits in slot e mod 8
    logic [11:0]      slot [SLOTS];
    logic [SLOTS-1:0] slot_valid;
    logic [2:0]       head_slot;
    logic [2:0]       next_slot;
    logic [2:0]       last_slot;

    // Queue length, sums fetched ahead of the head, sums only in the memory
    logic [8:0]       length;
    logic [8:0]       unread;
    logic [2:0]       room_last;
    logic [2:0]       room_sum;
    logic [3:0]       ahead;
    logic [6:0]       fetch;
    logic [8:0]       backlog;
    logic [1:0]       read_count;
    logic             read_valid;
    logic [2:0]       read_slot;
    logic             read_two;
    logic             read_both;
    logic [23:0]      spare;
    logic             capture_last;
    logic             capture_sum;
    logic [SLOTS-1:0] slot_write;
    logic [SLOTS-1:0] slot_pop;

    // Heads of the queue
    assign head0_exists = (length != 9'd0);
    assign head1_exists = (length > 9'd1);
    assign next_slot = head_slot + 3'd1;
    assign head0 = slot[head_slot];
    assign head1 = slot[next_slot];
    assign stall = (head0_exists && !slot_valid[head_slot]) || (head1_exists && !slot_valid[next_slot]);

    // Read sums that are in the memory, a word of two at a time
    assign read_enable = run && (backlog >= 9'd2) && (ahead < 4'(SLOTS));
    assign read_both = !fetch[0] && (backlog >= 9'd3) && (ahead < 4'(SLOTS - 1));
    assign read_pair = fetch[6:1];
    assign read_count = read_enable ? (read_both ? 2'd2 : 2'd1) : 2'd0;

    // Take the last sum while the memory writes it, and this sum directly.
    // The room checks are decoded per pop count because the pops arrive late.
    assign unread = backlog - 9'(read_count);
    assign room_last[0] = (length <= 9'(SLOTS));
    assign room_last[1] = (length <= 9'(SLOTS + 1));
    assign room_last[2] = (length <= 9'(SLOTS + 2));
    assign room_sum[0] = (length < 9'(SLOTS));
    assign room_sum[1] = (length < 9'(SLOTS + 1));
    assign room_sum[2] = (length < 9'(SLOTS + 2));
    assign capture_last = (unread == 9'd1) && room_last[pops];
    assign capture_sum = fire && ((unread == 9'd0) || capture_last) && room_sum[pops];
    assign last_slot = sum_slot - 3'd1;

    // Spare bits [15:8] of the first three bins hold the two sums of a word
    always_comb begin
        for (int b = 0; b < 3; b++) begin
            spare[8*b +: 8] = read_data[16*b+8 +: 8];
        end
    end

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_write[s] = (capture_sum && (sum_slot == 3'(s))) ||
                            (capture_last && (last_slot == 3'(s))) ||
                            (read_valid && ((read_slot == 3'(s)) || (read_two && (read_slot + 3'd1 == 3'(s)))));
            slot_pop[s] = ((pops != 2'd0) && (head_slot == 3'(s))) || ((pops == 2'd2) && (next_slot == 3'(s)));
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (capture_sum && (sum_slot == 3'(s))) begin
                slot[s] <= sum;
            end else if (capture_last && (last_slot == 3'(s))) begin
                slot[s] <= last_sum;
            end else if (slot_write[s]) begin
                slot[s] <= s[0] ? spare[23:12] : spare[11:0];
            end
        end
        if (fire) begin
            last_sum <= sum;
        end
        read_slot <= fetch[2:0];
        read_two <= read_both;
    end

    always_ff @(posedge clk) begin
        if (!run) begin
            slot_valid <= '0;
            head_slot <= '0;
            length <= '0;
            ahead <= '0;
            backlog <= '0;
            fetch <= '0;
            read_valid <= 1'b0;
        end else begin
            slot_valid <= (slot_valid & ~slot_pop) | slot_write;
            head_slot <= head_slot + 3'(pops);
            length <= length - 9'(pops) + 9'(fire);
            ahead <= ahead - 4'(pops) + 4'(read_count) + 4'(capture_last) + 4'(capture_sum);
            backlog <= unread + 9'(fire) - 9'(capture_last) - 9'(capture_sum);
            fetch <= fetch + 7'(read_count) + 7'(capture_last) + 7'(capture_sum);
            read_valid <= read_enable;
        end
    end

endmodule
