// Size unit testbench

`timescale 1ps / 1ps

module size_unit_tb;

    localparam int HALF = 555;
    localparam int MAX_CHUNKS = 4096;
    localparam int MAX_BEATS = 4096;
    localparam int MAX_FIELDS = 256;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [3:0]   code_limit = 4'd12;
    logic         chunk_done = 1'b0;
    logic [15:0]  chunk_bytes = '0;
    logic [31:0]  chunk_tag = '0;
    logic         size_ready;
    logic         size_report_valid;
    logic [15:0]  size_report_bytes;
    logic [31:0]  size_report_tag;
    logic         head_valid;
    logic         head_ready;
    logic         grant = 1'b0;
    logic         beat_valid;
    logic         beat_ready = 1'b0;
    logic [127:0] beat_data;
    logic [15:0]  beat_keep;
    logic         beat_last;
    logic         layer_order_event;
    logic         busy;

    int    errors = 0;
    string break_name = "";
    int    cycle = 0;

    always #HALF clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    size_unit dut (
        .clk              (clk),
        .rst              (rst),
        .code_limit       (code_limit),
        .chunk_done       (chunk_done),
        .chunk_bytes      (chunk_bytes),
        .chunk_tag        (chunk_tag),
        .size_ready       (size_ready),
        .size_report_valid(size_report_valid),
        .size_report_bytes(size_report_bytes),
        .size_report_tag  (size_report_tag),
        .head_valid       (head_valid),
        .head_ready       (head_ready),
        .grant            (grant),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_keep        (beat_keep),
        .beat_last        (beat_last),
        .layer_order_event(layer_order_event),
        .busy             (busy)
    );

    // Record a check result
    bit checks_seen [string];

    task automatic report(input string name, input bit ok, input string text);
        checks_seen[name] = 1'b1;
        if (!ok) begin
            errors++;
            if (errors <= 20) begin
                $display("  FAIL %s: %s at cycle %0d", name, text, cycle);
            end
        end
    endtask

    // Check a condition, inverted when +break names it
    task automatic check(input string name, input bit ok, input string text);
        if (name == break_name) begin
            ok = !ok;
        end
        report(name, ok, text);
    endtask

    // Cases from the reference model
    logic [47:0]  chunks [MAX_CHUNKS];
    logic [144:0] beats [MAX_BEATS];
    logic [19:0]  fields [MAX_FIELDS];
    logic [31:0]  summary [4];
    int chunk_total;
    int field_total;
    int order_total;

    // Deliver chunk sizes as the arbiter would
    // The arbiter starts a chunk at least three cycles after the last one ended.
    int chunks_sent = 0;
    int stall_cycles = 0;
    bit fast_chunks = 1'b0;

    task automatic send_chunks();
        for (int n = 0; n < chunk_total; n++) begin
            int length;
            while (!size_ready) begin
                @(posedge clk);
                stall_cycles++;
            end
            length = fast_chunks ? $urandom_range(2, 4) : $urandom_range(2, 30);
            for (int step = 0; step < length; step++) begin
                @(posedge clk);
                check("size_ready_held", size_ready, "size_ready fell while a chunk was in flight");
            end
            #1;
            chunk_done = 1'b1;
            chunk_bytes = chunks[n][47:32];
            chunk_tag = chunks[n][31:0];
            @(posedge clk);
            #1;
            chunk_done = 1'b0;
            chunk_bytes = {$urandom}[15:0];
            chunk_tag = $urandom;
            chunks_sent++;
            repeat (3) @(posedge clk);
            if (n % 200 == 199) begin
                $display("  %0d chunk sizes recorded", n + 1);
            end
        end
    endtask

    // Check the size report
    logic        report_due = 1'b0;
    logic [47:0] report_expected;
    int          reports = 0;

    always @(posedge clk) begin
        if (!rst) begin
            check("report_valid", size_report_valid == report_due, "size report valid in the wrong cycle");
            if (report_due) begin
                check("report_value", {size_report_bytes, size_report_tag} == report_expected,
                      $sformatf("report %04x %08x, expected %012x", size_report_bytes, size_report_tag,
                                report_expected));
                reports++;
            end
            report_due = chunk_done;
            report_expected = {chunk_bytes, chunk_tag};
        end
    end

    // Count layer order errors
    int order_events = 0;

    always @(posedge clk) begin
        if (!rst && layer_order_event) begin
            order_events++;
        end
    end

    // Take the size fields as the arbiter would
    int fields_done = 0;
    int beat_index = 0;
    int slow_grant = 0;

    task automatic take_fields();
        for (int f = 0; f < field_total; f++) begin
            int field_beats;
            int taken;
            field_beats = fields[f][19:4];
            code_limit = fields[f][3:0];
            while (!(head_valid && head_ready)) begin
                @(posedge clk);
            end
            repeat ((f % 5 == 2) ? $urandom_range(300, 3000) : $urandom_range(3)) @(posedge clk);
            check("offer_held", head_valid && head_ready, "size field offer withdrawn before the grant");
            #1;
            grant = 1'b1;
            taken = 0;
            while (taken < field_beats) begin
                beat_ready = $urandom_range(99) < 75;
                @(posedge clk);
                if (beat_valid && beat_ready) begin
                    check("beat", {beat_last, beat_keep, beat_data} == beats[beat_index],
                          $sformatf("field %0d beat %0d is %01x %04x %032x, expected %037x", f, taken,
                                    beat_last, beat_keep, beat_data, beats[beat_index]));
                    taken++;
                    beat_index++;
                end
                #1;
            end
            grant = 1'b0;
            beat_ready = 1'b0;
            fields_done++;
            repeat (4) @(posedge clk);
            check("no_extra_beat", !beat_valid, "beat after the last beat of a field");
            #1;
        end
    endtask

    initial begin
        int seed;
        string cases;
        if ($value$plusargs("break=%s", break_name)) begin
            $display("Breaking check %s on purpose", break_name);
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "build/unit_shared/size_cases";
        end
        $readmemh({cases, "/chunks.hex"}, chunks);
        $readmemh({cases, "/beats.hex"}, beats);
        $readmemh({cases, "/fields.hex"}, fields);
        $readmemh({cases, "/summary.hex"}, summary);
        chunk_total = summary[0];
        field_total = summary[1];
        order_total = summary[2];
        fast_chunks = $test$plusargs("fast");
        $display("Size unit: %0d chunks, %0d fields, %0d layer order errors", chunk_total, field_total,
                 order_total);
        if (fast_chunks) begin
            $display("Short chunks");
        end

        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;
        fork
            send_chunks();
            take_fields();
        join
        repeat (20) @(posedge clk);

        check("reports", reports == chunk_total, $sformatf("%0d reports", reports));
        check("fields", fields_done == field_total, $sformatf("%0d fields", fields_done));
        check("order_errors", order_events == order_total, $sformatf("%0d layer order errors", order_events));
        check("idle", !busy && !head_valid && !beat_valid, "size unit busy at the end");
        $display("  %0d reports, %0d fields, %0d layer order errors, %0d cycles waiting for size_ready", reports,
                 fields_done, order_events, stall_cycles);

        if ($test$plusargs("list_checks")) begin
            foreach (checks_seen[check_name]) begin
                $display("CHECK %s", check_name);
            end
        end
        if (errors == 0) begin
            $display("PASS size_unit");
        end else begin
            $display("FAIL size_unit (%0d errors)", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(1_000_000_000);
        $display("FAIL size_unit (watchdog) after %0d chunks and %0d fields", chunks_sent, fields_done);
        $finish;
    end

endmodule
