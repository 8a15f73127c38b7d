// Prefix code table builder

module table_builder #(
    parameter int CONTEXTS = 3
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [3:0]  limit,
    output logic        busy,
    output logic        done,
    output logic [23:0] payload_bits,
    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [63:0] read_data,
    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic [63:0] write_data,
    output logic [63:0] write_mask
);

    typedef enum logic [3:0] {
        IDLE,
        COUNT,
        SETUP,
        MERGE,
        FLUSH,
        WALK,
        LIMIT,
        TABLE,
        SETTLE,
        ASSIGN,
        NEXT
    } state_t;

    state_t state;
    state_t state_next;

    // Registered decodes of the state, so that wide fan-outs start at a flop
    logic in_idle;
    logic in_count;
    logic in_setup;
    logic in_merge;
    logic in_flush;
    logic in_limit;
    logic in_table;
    logic in_assign;
    logic in_next;

    // Context in progress
    logic [1:0] context_index;
    logic       half_context;
    logic [5:0] last_word;
    logic       last_context;
    logic       context_begin;

    // The second context of a two-context build has 128 bins
    assign half_context = (CONTEXTS == 2) && (context_index == 2'd1);
    assign last_word = half_context ? 6'd31 : 6'd63;
    assign last_context = (context_index == 2'(CONTEXTS - 1));
    assign context_begin = (in_idle && start) || (in_next && !last_context);

    // Word front end of both bin passes
    logic        front_run;
    logic [6:0]  fetch_word;
    logic        fetch_pending;
    logic        hold_valid;
    logic [5:0]  hold_word;
    logic [11:0] hold_field [4];
    logic [3:0]  hold_mask;
    logic [3:0]  hold_empty;
    logic        hold_first;
    logic        hold_two;
    logic [3:0]  hold_mask_next;
    logic [3:0]  item_hot;
    logic [1:0]  item_position;
    logic [11:0] item_field;
    logic [6:0]  item_tag;
    logic        item_valid;
    logic        item_wait;
    logic        item_bin;
    logic        item_last;
    logic        item_small;
    logic        hold_finish;
    logic        front_last;
    logic        accept;
    logic [6:0]  fetch_target;
    logic        fetch_issue;

    assign front_run = in_count || in_assign;
    assign item_field = ({12{item_hot[0]}} & hold_field[0]) | ({12{item_hot[1]}} & hold_field[1]) |
                        ({12{item_hot[2]}} & hold_field[2]) | ({12{item_hot[3]}} & hold_field[3]);
    assign item_tag = item_field[6:0];
    assign item_valid = front_run && hold_valid && !item_wait;
    assign item_bin = |hold_mask;
    assign item_small = (item_field[11:6] == 6'd0);
    assign hold_finish = item_valid && item_last;
    assign front_last = hold_finish && (fetch_word > {1'b0, last_word});

    // Read the next word early enough that it arrives as the held one finishes
    assign accept = fetch_pending && (!hold_valid || hold_finish);
    assign fetch_target = accept ? fetch_word + 7'd1 : fetch_word;
    assign fetch_issue = front_run && (fetch_target <= {1'b0, last_word}) &&
                         (accept || (hold_valid && hold_two) || (!hold_valid && !fetch_pending));

    // Keep the next bin of the held word decoded one cycle ahead
    always_comb begin
        hold_mask_next = hold_mask;
        if (accept) begin
            for (int b = 0; b < 4; b++) begin
                hold_mask_next[b] = in_assign ? (read_data[16*b +: 7] != 7'd0) : (read_data[16*b +: 12] != 12'd0);
            end
        end else if (item_valid) begin
            hold_mask_next = hold_mask & ~item_hot;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || !front_run) begin
            fetch_word <= '0;
            fetch_pending <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            fetch_pending <= fetch_issue;
            if (accept) begin
                fetch_word <= fetch_word + 7'd1;
                hold_valid <= 1'b1;
            end else if (hold_finish) begin
                hold_valid <= 1'b0;
            end
        end
        hold_mask <= hold_mask_next;
        item_hot <= hold_mask_next & (~hold_mask_next + 4'd1);
        item_position <= hold_mask_next[0] ? 2'd0 : hold_mask_next[1] ? 2'd1 : hold_mask_next[2] ? 2'd2 : 2'd3;
        item_last <= (hold_mask_next & (hold_mask_next - 4'd1)) == 4'd0;
        hold_two <= ((3'(hold_mask_next[0]) + 3'(hold_mask_next[1]) + 3'(hold_mask_next[2]) + 3'(hold_mask_next[3])) == 3'd2);
        if (accept) begin
            hold_word <= fetch_word[5:0];
            hold_first <= 1'b1;
            for (int b = 0; b < 4; b++) begin
                hold_field[b] <= in_assign ? {5'd0, read_data[16*b +: 7]} : read_data[16*b +: 12];
                hold_empty[b] <= !hold_mask_next[b];
            end
        end else if (item_valid) begin
            hold_first <= 1'b0;
        end
    end

    // Occupied bins of the context
    logic [8:0] occupied;
    logic [8:0] merges_needed;
    logic [8:0] small_total;
    logic       count_item;
    logic       assign_item;
    logic       single;

    assign count_item = in_count && item_valid && item_bin;
    assign assign_item = in_assign && item_valid;
    assign single = in_setup && (occupied == 9'd1);

    // Small counts in buckets, later the first rank of each bucket
    logic [63:0] bucket_decode;
    logic [63:1] bucket_select;
    logic [8:0]  bucket_value;
    logic        bucket_write;
    logic [8:0]  bucket_write_value;
    logic [5:0]  bucket_index;
    logic [63:0] run_mask;
    logic [63:0] first_hot;
    logic        sweep_active;
    logic [5:0]  sweep_index;
    logic [8:0]  sweep_running;
    logic [8:0]  sweep_count;
    logic [8:0]  sweep_total;

    assign bucket_index = sweep_active ? sweep_index : item_field[5:0];
    assign bucket_write = sweep_active || (count_item && item_small) ||
                          (assign_item && item_bin && !item_tag[6]);
    assign bucket_write_value = sweep_active ? sweep_running : bucket_value + 9'd1;

    always_comb begin
        bucket_decode = '0;
        bucket_decode[bucket_index] = 1'b1;
    end

    assign bucket_select = (in_setup || in_merge) ? first_hot[63:1] : bucket_decode[63:1];

    table_builder_buckets u_buckets (
        .clk         (clk),
        .clear       (context_begin),
        .select      (bucket_select),
        .value       (bucket_value),
        .write_enable(bucket_write),
        .write_value (bucket_write_value)
    );

    // Large counts in count order
    logic [5:0]  big_pointer;
    logic [5:0]  big_total;
    logic [4:0]  big_rank;
    logic [11:0] big_count;
    logic        big_ready;

    // A large count waits while the one before it is still being placed
    assign item_wait = in_count && item_bin && !item_small && !big_ready;

    table_builder_large u_large (
        .clk         (clk),
        .rst         (rst),
        .clear       (context_begin),
        .insert      (count_item && !item_small),
        .insert_count(item_field),
        .ready       (big_ready),
        .total       (big_total),
        .find        (in_assign),
        .arrival     (item_tag[4:0]),
        .found_rank  (big_rank),
        .rank        (big_pointer[4:0]),
        .count_out   (big_count)
    );

    // Next leaf run: a bucket in count order, then the large counts
    logic        gen_valid;
    logic        gen_bucket;
    logic [11:0] gen_weight;
    logic [8:0]  gen_count;
    logic        gen_take;
    logic [5:0]  first_index;

    // Find the lowest bucket left in log depth
    always_comb begin
        logic [63:0] below;
        below = {run_mask[62:0], 1'b0};
        for (int shift = 1; shift < 64; shift = shift * 2) begin
            below = below | (below << shift);
        end
        first_hot = run_mask & ~below;
    end

    assign gen_bucket = |run_mask;
    assign gen_valid = gen_bucket || (big_pointer < big_total);

    always_comb begin
        first_index = '0;
        for (int c = 1; c < 64; c++) begin
            if (first_hot[c]) begin
                first_index = first_index | 6'(c);
            end
        end
    end

    assign gen_weight = gen_bucket ? {6'd0, first_index} : big_count;
    assign gen_count = gen_bucket ? bucket_value : 9'd1;

    // Two leaf runs ahead of the merge and a third one staged
    logic        run0_valid;
    logic [11:0] run0_weight;
    logic [8:0]  run0_count;
    logic        run1_valid;
    logic [11:0] run1_weight;
    logic [8:0]  run1_count;
    logic        run2_valid;
    logic [11:0] run2_weight;
    logic [8:0]  run2_count;
    logic        shift_valid;
    logic [11:0] shift_weight;
    logic [8:0]  shift_count;
    logic        rest_valid;
    logic        run2_take;
    logic        runs_left;
    logic        window_stall;

    // Node queue and merge decision
    logic [11:0] head0;
    logic [11:0] head1;
    logic        head0_exists;
    logic        head1_exists;
    logic        queue_stall;
    logic        queue_read;
    logic [5:0]  queue_pair;
    logic [8:0]  merge_count;
    logic        merge_fire;
    logic        leaf1_valid;
    logic [11:0] leaf1;
    logic        first_leaf;
    logic        second_leaf;
    logic [1:0]  taken;
    logic [11:0] sum_leaves;
    logic [11:0] sum_mixed;
    logic [11:0] sum_nodes;
    logic [11:0] node_sum;
    logic [11:0] node_last;
    logic [1:0]  node_taken;
    logic [1:0]  leaf_pops;
    logic [1:0]  node_pops;

    // Wait while a leaf the decision needs is still on its way
    assign runs_left = run2_valid || gen_valid;
    assign window_stall = runs_left && (!run0_valid || ((run0_count == 9'd1) && !run1_valid));
    assign merge_fire = in_merge && !queue_stall && !window_stall;

    assign leaf1_valid = run0_valid && ((run0_count > 9'd1) || run1_valid);
    assign leaf1 = (run0_count > 9'd1) ? run0_weight : run1_weight;
    assign first_leaf = run0_valid && (!head0_exists || (run0_weight <= head0));
    assign second_leaf = first_leaf ? (leaf1_valid && (!head0_exists || (leaf1 <= head0)))
                                    : (run0_valid && (!head1_exists || (run0_weight <= head1)));
    assign taken = (first_leaf && second_leaf) ? 2'd0 : (first_leaf || second_leaf) ? 2'd1 : 2'd2;
    assign sum_leaves = run0_weight + leaf1;
    assign sum_mixed = run0_weight + head0;
    assign sum_nodes = head0 + head1;
    assign node_sum = (taken == 2'd0) ? sum_leaves : (taken == 2'd1) ? sum_mixed : sum_nodes;
    assign leaf_pops = merge_fire ? 2'd2 - taken : 2'd0;
    assign node_pops = merge_fire ? taken : 2'd0;

    table_builder_queue u_queue (
        .clk         (clk),
        .run         (in_merge),
        .fire        (merge_fire),
        .pops        (node_pops),
        .sum         (node_sum),
        .sum_slot    (merge_count[2:0]),
        .last_sum    (node_last),
        .head0       (head0),
        .head1       (head1),
        .head0_exists(head0_exists),
        .head1_exists(head1_exists),
        .stall       (queue_stall),
        .read_enable (queue_read),
        .read_pair   (queue_pair),
        .read_data   (read_data)
    );

    // Remove the popped leaves, then refill one run from the staged one
    always_comb begin
        shift_valid = run0_valid;
        shift_weight = run0_weight;
        shift_count = run0_count;
        rest_valid = run1_valid;
        if (leaf_pops != 2'd0) begin
            if (run0_count > 9'(leaf_pops)) begin
                shift_count = run0_count - 9'(leaf_pops);
            end else if (run0_count == 9'(leaf_pops)) begin
                shift_valid = run1_valid;
                shift_weight = run1_weight;
                shift_count = run1_count;
                rest_valid = 1'b0;
            end else begin
                shift_valid = (run1_count > 9'd1);
                shift_weight = run1_weight;
                shift_count = run1_count - 9'd1;
                rest_valid = 1'b0;
            end
        end
    end

    assign run2_take = run2_valid && !(shift_valid && rest_valid);
    assign gen_take = (in_setup || in_merge) && gen_valid && (run2_take || !run2_valid);

    always_ff @(posedge clk) begin
        if (rst || context_begin) begin
            run0_valid <= 1'b0;
            run1_valid <= 1'b0;
            run2_valid <= 1'b0;
        end else begin
            run0_valid <= shift_valid || run2_take;
            run1_valid <= shift_valid && (rest_valid || run2_take);
            if (gen_take) begin
                run2_valid <= 1'b1;
            end else if (run2_take) begin
                run2_valid <= 1'b0;
            end
        end
        if (!shift_valid) begin
            run0_weight <= run2_weight;
            run0_count <= run2_count;
        end else begin
            run0_weight <= shift_weight;
            run0_count <= shift_count;
        end
        if (!rest_valid) begin
            run1_weight <= run2_weight;
            run1_count <= run2_count;
        end
        if (gen_take) begin
            run2_weight <= gen_weight;
            run2_count <= gen_count;
        end
    end

    // Buckets and large counts still to be issued
    always_ff @(posedge clk) begin
        if (rst || context_begin) begin
            run_mask <= '0;
            big_pointer <= '0;
        end else if (count_item && item_small) begin
            run_mask <= run_mask | bucket_decode;
        end else if (gen_take) begin
            if (gen_bucket) begin
                run_mask <= run_mask & ~first_hot;
            end else begin
                big_pointer <= big_pointer + 6'd1;
            end
        end
        if (rst || context_begin) begin
            merge_count <= '0;
        end else if (merge_fire) begin
            merge_count <= merge_count + 9'd1;
        end
    end

    // Read the merge records back from the last merge
    logic [6:0]  walk_pair;
    logic        walk_issue;
    logic        arrive_valid;
    logic        arrive_lap;
    logic        arrive_odd;
    logic        record_valid;
    logic        record_odd_valid;
    logic [1:0]  record_odd;
    logic [1:0]  record_even;
    logic [7:0]  records;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            records[2*b +: 2] = read_data[16*3+8+2*b +: 2];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || context_begin) begin
            walk_issue <= 1'b0;
            arrive_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            if (in_flush) begin
                walk_issue <= 1'b1;
                walk_pair <= 7'((merges_needed - 9'd1) >> 1);
            end else if (walk_issue) begin
                walk_pair <= walk_pair - 7'd1;
                if (walk_pair == 7'd0) begin
                    walk_issue <= 1'b0;
                end
            end
            arrive_valid <= walk_issue;
            record_valid <= arrive_valid;
        end
        arrive_lap <= half_context ? walk_pair[5] : walk_pair[6];
        arrive_odd <= ({walk_pair, 1'b1} <= 8'(merges_needed - 9'd1));
        record_odd_valid <= arrive_odd;
        record_odd <= arrive_lap ? records[7:6] : records[3:2];
        record_even <= arrive_lap ? records[5:4] : records[1:0];
    end

    // Leaves per length, length limit, thresholds and first codes
    logic        limit_done;
    logic        table_done;
    logic [7:0]  stage_a_rank;
    logic [3:0]  rank_length;
    logic        stage_b_valid;
    logic        stage_b_bin;
    logic [3:0]  stage_b_length;
    logic [11:0] code;

    table_builder_lengths u_lengths (
        .clk             (clk),
        .rst             (rst),
        .clear           (context_begin),
        .limit           (limit),
        .single          (single),
        .walk_begin      (in_flush),
        .record_valid    (record_valid),
        .record_odd_valid(record_odd_valid),
        .record_odd      (record_odd),
        .record_even     (record_even),
        .limit_run       (in_limit),
        .limit_done      (limit_done),
        .table_run       (in_table),
        .table_done      (table_done),
        .rank            (stage_a_rank),
        .length          (rank_length),
        .code_take       (stage_b_valid && stage_b_bin),
        .code_length     (stage_b_length),
        .code            (code)
    );

    // Turn bucket counts into first ranks, the sum running one bucket behind
    assign sweep_running = sweep_total + sweep_count;

    always_ff @(posedge clk) begin
        if (rst || context_begin) begin
            sweep_active <= 1'b0;
        end else if (in_flush || single) begin
            sweep_active <= 1'b1;
            sweep_index <= 6'd1;
            sweep_total <= '0;
            sweep_count <= '0;
        end else if (sweep_active) begin
            sweep_total <= sweep_running;
            sweep_count <= bucket_value;
            sweep_index <= sweep_index + 6'd1;
            if (sweep_index == 6'd63) begin
                sweep_active <= 1'b0;
            end
        end
    end

    // Rank, length and code of each bin
    logic        stage_a_valid;
    logic        stage_a_bin;
    logic        stage_a_first;
    logic [3:0]  stage_a_empty;
    logic [1:0]  stage_a_position;
    logic [5:0]  stage_a_word;
    logic [11:0] stage_a_count;
    logic        stage_b_first;
    logic [3:0]  stage_b_empty;
    logic [1:0]  stage_b_position;
    logic [5:0]  stage_b_word;
    logic [11:0] stage_b_count;
    logic [15:0] product;
    logic [23:0] payload_total;
    logic        assign_front_done;
    logic        count_done;

    always_ff @(posedge clk) begin
        if (rst || !in_assign) begin
            stage_a_valid <= 1'b0;
            stage_b_valid <= 1'b0;
        end else begin
            stage_a_valid <= assign_item;
            stage_b_valid <= stage_a_valid;
        end
        stage_a_bin <= item_bin;
        stage_a_first <= hold_first;
        stage_a_empty <= hold_empty;
        stage_a_position <= item_position;
        stage_a_word <= hold_word;
        stage_a_rank <= item_tag[6] ? 8'(small_total + 9'(big_rank)) : bucket_value[7:0];
        stage_a_count <= item_tag[6] ? big_count : {6'd0, item_tag[5:0]};

        stage_b_bin <= stage_a_bin;
        stage_b_first <= stage_a_first;
        stage_b_empty <= stage_a_empty;
        stage_b_position <= stage_a_position;
        stage_b_word <= stage_a_word;
        stage_b_length <= rank_length;
        stage_b_count <= stage_a_count;

        product <= (stage_b_valid && stage_b_bin) ? 16'(stage_b_count) * 16'(stage_b_length) : 16'd0;
        if (in_idle && start) begin
            payload_total <= '0;
        end else begin
            payload_total <= payload_total + 24'(product);
        end
    end

    // Write port: one bin field or one merge entry a cycle
    logic        write_valid;
    logic        write_node;
    logic [7:0]  write_address_reg;
    logic [15:0] write_value;
    logic [3:0]  write_bins;
    logic [1:0]  write_position;
    logic        write_parity;
    logic        write_lap;
    logic [31:0] node_spare;
    logic [31:0] node_spare_mask;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            write_node <= 1'b0;
        end else begin
            write_valid <= (count_item && !item_small) || merge_fire || (in_assign && stage_b_valid);
            write_node <= merge_fire;
        end
        if (in_count) begin
            write_address_reg <= {context_index, hold_word};
            write_value <= {9'd0, 2'b10, big_total[4:0]};
            write_position <= item_position;
            write_bins <= 4'd1 << item_position;
        end else if (in_merge) begin
            write_address_reg <= {context_index, (half_context ? {1'b0, merge_count[5:1]} : merge_count[6:1])};
            node_taken <= taken;
            write_parity <= merge_count[0];
            write_lap <= half_context ? merge_count[6] : merge_count[7];
        end else begin
            write_address_reg <= {context_index, stage_b_word};
            write_value <= stage_b_bin ? {stage_b_length, code} : 16'd0;
            write_position <= stage_b_position;
            write_bins <= (stage_b_bin ? 4'd1 << stage_b_position : 4'd0) | (stage_b_first ? stage_b_empty : 4'd0);
        end
    end

    // Place a merge entry: two sums a word, records in the last bin
    // Fields go to fixed slices chosen by compare. A part-select written at a variable offset becomes a shift
    // by a negative amount in the Yosys netlist, which Verilator evaluates wrongly in the mutant runs.
    always_comb begin
        node_spare = '0;
        node_spare_mask = '0;
        for (int half = 0; half < 2; half++) begin
            if (write_parity == 1'(half)) begin
                node_spare[12*half +: 12] = node_last;
                node_spare_mask[12*half +: 12] = 12'hfff;
            end
        end
        for (int slot = 0; slot < 4; slot++) begin
            if ({write_lap, write_parity} == 2'(slot)) begin
                node_spare[24 + 2*slot +: 2] = node_taken;
                node_spare_mask[24 + 2*slot +: 2] = 2'b11;
            end
        end
        for (int b = 0; b < 4; b++) begin
            write_data[16*b +: 16] = write_node ? {node_spare[8*b +: 8], 8'd0} :
                                     (2'(b) == write_position) ? write_value : 16'd0;
            write_mask[16*b +: 16] = write_node ? {node_spare_mask[8*b +: 8], 8'd0} : {16{write_bins[b]}};
        end
    end

    assign write_enable = write_valid;
    assign write_address = write_address_reg;

    // Read port
    always_comb begin
        read_enable = 1'b0;
        read_address = {context_index, fetch_target[5:0]};
        if (fetch_issue) begin
            read_enable = 1'b1;
        end else if (queue_read) begin
            read_enable = 1'b1;
            read_address = {context_index, (half_context ? {1'b0, queue_pair[4:0]} : queue_pair[5:0])};
        end else if (walk_issue) begin
            read_enable = 1'b1;
            read_address = {context_index, (half_context ? {1'b0, walk_pair[4:0]} : walk_pair[5:0])};
        end
    end

    // Context counters
    always_ff @(posedge clk) begin
        if (rst || context_begin) begin
            occupied <= '0;
        end else if (count_item) begin
            occupied <= occupied + 9'd1;
        end
        if (in_setup) begin
            merges_needed <= occupied - 9'd1;
            small_total <= occupied - 9'(big_total);
        end
    end

    // Sequence the build
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = COUNT;
                end
            end
            COUNT: begin
                if ((front_last || count_done) && big_ready) begin
                    state_next = SETUP;
                end
            end
            SETUP: begin
                if (occupied == 9'd0) begin
                    state_next = NEXT;
                end else if (occupied == 9'd1) begin
                    state_next = LIMIT;
                end else begin
                    state_next = MERGE;
                end
            end
            MERGE: begin
                if (merge_fire && (merge_count + 9'd1 == merges_needed)) begin
                    state_next = FLUSH;
                end
            end
            FLUSH: begin
                state_next = WALK;
            end
            WALK: begin
                if (!walk_issue && !arrive_valid && !record_valid) begin
                    state_next = LIMIT;
                end
            end
            LIMIT: begin
                if (limit_done) begin
                    state_next = TABLE;
                end
            end
            TABLE: begin
                if (table_done) begin
                    state_next = SETTLE;
                end
            end
            SETTLE: begin
                if (!sweep_active) begin
                    state_next = ASSIGN;
                end
            end
            ASSIGN: begin
                if (assign_front_done && !stage_a_valid && !stage_b_valid && !write_valid) begin
                    state_next = NEXT;
                end
            end
            NEXT: begin
                if (last_context) begin
                    state_next = IDLE;
                end else begin
                    state_next = COUNT;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            {in_idle, in_count, in_setup, in_merge, in_flush, in_limit, in_table, in_assign, in_next} <= 9'b1_0000_0000;
            context_index <= '0;
            done <= 1'b0;
            assign_front_done <= 1'b0;
            count_done <= 1'b0;
        end else begin
            state <= state_next;
            in_idle <= (state_next == IDLE);
            in_count <= (state_next == COUNT);
            in_setup <= (state_next == SETUP);
            in_merge <= (state_next == MERGE);
            in_flush <= (state_next == FLUSH);
            in_limit <= (state_next == LIMIT);
            in_table <= (state_next == TABLE);
            in_assign <= (state_next == ASSIGN);
            in_next <= (state_next == NEXT);
            done <= in_next && last_context;
            if (in_idle) begin
                context_index <= '0;
            end else if (in_next) begin
                context_index <= context_index + 2'd1;
            end
            count_done <= in_count && (count_done || front_last) && !big_ready;
            assign_front_done <= in_assign && (assign_front_done || front_last);
        end
    end

    assign busy = !in_idle;
    assign payload_bits = payload_total;

endmodule
