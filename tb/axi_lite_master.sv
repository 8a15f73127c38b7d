// AXI4-Lite register master

module axi_lite_master (
    input  logic        core_clk,
    input  logic        cfg_clk,
    input  logic [63:0] cycle,
    input  logic        in_reset,
    input  logic        settled,
    output logic [7:0]  awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [7:0]  araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    localparam logic [1:0] OKAY = 2'd0;

    // slave outputs as they stand just before a cfg_clk edge
    logic        sampled_awready;
    logic        sampled_wready;
    logic        sampled_bvalid;
    logic [1:0]  sampled_bresp;
    logic        sampled_arready;
    logic        sampled_rvalid;
    logic [31:0] sampled_rdata;
    logic [1:0]  sampled_rresp;

    int          errors;
    int          response_delay;
    longint      write_accept_cycle;
    longint      write_response_cycle;
    longint      read_accept_cycle;
    int          writes_open;
    int          reads_open;
    real         drive_delay;

    initial begin
        real period;
        period = 1.0;
        void'($value$plusargs("period_ns=%f", period));
        drive_delay = period / 4.0;
        errors = 0;
        response_delay = 0;
        writes_open = 0;
        reads_open = 0;
        write_accept_cycle = -1;
        write_response_cycle = -1;
        read_accept_cycle = -1;
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b0;
    end

    always @(negedge core_clk) begin
        sampled_awready = awready;
        sampled_wready = wready;
        sampled_bvalid = bvalid;
        sampled_bresp = bresp;
        sampled_arready = arready;
        sampled_rvalid = rvalid;
        sampled_rdata = rdata;
        sampled_rresp = rresp;
    end

    function automatic void fail(input string message);
        errors++;
        $display("ERROR: register port at cycle %0d: %s", cycle, message);
    endfunction

    // Wait for the next cfg_clk edge and drive a quarter core cycle later; a reset ends the wait
    task automatic next_edge(output bit aborted);
        if (!in_reset)
            @(posedge cfg_clk or posedge in_reset);
        aborted = in_reset;
        if (!aborted)
            #(drive_delay);
    endtask

    // Give up on a transfer that the slave leaves hanging
    localparam int PATIENCE = 2000;

    function automatic bit overdue(inout int edges, input string what, input logic [7:0] address);
        edges++;
        if (edges == PATIENCE)
            fail($sformatf("%s of address %h not finished after %0d cfg_clk cycles", what, address, PATIENCE));
        return edges >= PATIENCE;
    endfunction

    // Drive the write address and data, each after its own number of cycles
    task automatic write_split(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int address_wait, input int data_wait,
                               output logic [1:0] response, output bit completed);
        bit address_done;
        bit data_done;
        bit aborted;
        int waited;
        int edges;
        completed = 1'b0;
        response = 2'bxx;
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        writes_open++;
        next_edge(aborted);
        edges = 0;
        while (!aborted && !(address_done && data_done) && !overdue(edges, "write", address)) begin
            if (!address_done && waited >= address_wait) begin
                awaddr = address;
                awvalid = 1'b1;
            end
            if (!data_done && waited >= data_wait) begin
                wdata = data;
                wstrb = strobe;
                wvalid = 1'b1;
            end
            next_edge(aborted);
            if (aborted)
                break;
            if (awvalid && sampled_awready) begin
                address_done = 1'b1;
                awvalid = 1'b0;
            end
            if (wvalid && sampled_wready) begin
                data_done = 1'b1;
                wvalid = 1'b0;
            end
            waited++;
        end
        if (!aborted && edges >= PATIENCE)
            aborted = 1'b1;
        if (!aborted) begin
            write_accept_cycle = cycle;
            wait_response(address, aborted);
        end
        if (aborted) begin
            awvalid = 1'b0;
            wvalid = 1'b0;
            bready = 1'b0;
        end else begin
            response = sampled_bresp;
            completed = 1'b1;
        end
        writes_open--;
    endtask

    task automatic wait_response(input logic [7:0] address, output bit aborted);
        int delay;
        int edges;
        edges = 0;
        delay = response_delay > 0 ? $urandom_range(response_delay) : 0;
        aborted = 1'b0;
        forever begin
            bready = delay == 0;
            next_edge(aborted);
            if (aborted)
                return;
            if (bready && sampled_bvalid)
                break;
            if (overdue(edges, "write response", address)) begin
                aborted = 1'b1;
                return;
            end
            if (delay > 0)
                delay--;
        end
        write_response_cycle = cycle;
        bready = 1'b0;
    endtask

    task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                         output bit completed);
        write_split(address, data, 4'hF, 0, 0, response, completed);
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                        output bit completed);
        bit aborted;
        int delay;
        int edges;
        edges = 0;
        completed = 1'b0;
        data = 'x;
        response = 2'bxx;
        reads_open++;
        next_edge(aborted);
        if (!aborted) begin
            araddr = address;
            arvalid = 1'b1;
            forever begin
                next_edge(aborted);
                if (aborted || sampled_arready)
                    break;
                if (overdue(edges, "read", address)) begin
                    aborted = 1'b1;
                    break;
                end
            end
        end
        arvalid = 1'b0;
        if (!aborted) begin
            read_accept_cycle = cycle;
            delay = response_delay > 0 ? $urandom_range(response_delay) : 0;
            forever begin
                rready = delay == 0;
                next_edge(aborted);
                if (aborted || rready && sampled_rvalid)
                    break;
                if (overdue(edges, "read data", address)) begin
                    aborted = 1'b1;
                    break;
                end
                if (delay > 0)
                    delay--;
            end
        end
        rready = 1'b0;
        if (!aborted) begin
            data = sampled_rdata;
            response = sampled_rresp;
            completed = 1'b1;
        end
        reads_open--;
    endtask

    // Check that responses are held until taken and come only when asked for
    logic        last_bvalid;
    logic        last_bready;
    logic [1:0]  last_bresp;
    logic        last_rvalid;
    logic        last_rready;
    logic [31:0] last_rdata;
    logic [1:0]  last_rresp;

    initial begin
        last_bvalid = 1'b0;
        last_rvalid = 1'b0;
        last_bready = 1'b0;
        last_rready = 1'b0;
        last_bresp = '0;
        last_rdata = '0;
        last_rresp = '0;
    end

    // Skip the checks until the slave's own reset has ended
    always @(posedge cfg_clk) begin
        if (in_reset || !settled) begin
            last_bvalid = 1'b0;
            last_rvalid = 1'b0;
        end else begin
            if (last_bvalid && !last_bready && (!sampled_bvalid || sampled_bresp != last_bresp))
                fail("write response changed before bready");
            if (last_rvalid && !last_rready && (!sampled_rvalid || sampled_rdata != last_rdata || sampled_rresp != last_rresp))
                fail("read data changed before rready");
            if (sampled_bvalid && writes_open == 0)
                fail("write response without a write");
            if (sampled_rvalid && reads_open == 0)
                fail("read data without a read");
            last_bvalid = sampled_bvalid;
            last_bready = bready;
            last_bresp = sampled_bresp;
            last_rvalid = sampled_rvalid;
            last_rready = rready;
            last_rdata = sampled_rdata;
            last_rresp = sampled_rresp;
        end
    end

endmodule
