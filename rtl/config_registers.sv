// Configuration registers and counters

module config_registers #(
    parameter int LANES = 4
) (
    input  logic             cfg_clk,
    input  logic             cfg_rst,
    input  logic             cfg_port_reset,
    output logic             response_pending,
    input  logic             core_clk,
    input  logic             core_rst,
    input  logic             divider_phase,

    input  logic [7:0]       awaddr,
    input  logic             awvalid,
    output logic             awready,
    input  logic [31:0]      wdata,
    input  logic [3:0]       wstrb,
    input  logic             wvalid,
    output logic             wready,
    output logic [1:0]       bresp,
    output logic             bvalid,
    input  logic             bready,
    input  logic [7:0]       araddr,
    input  logic             arvalid,
    output logic             arready,
    output logic [31:0]      rdata,
    output logic [1:0]       rresp,
    output logic             rvalid,
    input  logic             rready,

    output logic [LANES-1:0] lane_enable,
    output logic [3:0]       code_limit,
    output logic [21:0]      geometry_loq0,
    output logic [21:0]      geometry_loq1,

    input  logic             busy,
    input  logic             core_in_reset,
    input  logic [LANES-1:0] chunk_started,
    input  logic [LANES-1:0] length_error_event,
    input  logic [LANES-1:0] rle_only_event,
    input  logic [LANES-1:0] saturated_event,
    input  logic             chunk_out_event,
    input  logic             sequence_error_event,
    input  logic             layer_order_event,
    input  logic             size_field_event
);

    localparam logic [5:0] VERSION = 6'h00;
    localparam logic [5:0] LANE_ENABLE = 6'h01;
    localparam logic [5:0] CODE_LIMIT = 6'h02;
    localparam logic [5:0] STATUS = 6'h03;
    localparam logic [5:0] COUNTER_CLEAR = 6'h04;
    localparam logic [5:0] LOQ0_GEOMETRY = 6'h05;
    localparam logic [5:0] LOQ1_GEOMETRY = 6'h06;
    localparam logic [5:0] FIRST_COUNTER = 6'h08;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int COUNTERS = 8;
    localparam int CHUNKS_IN = 0;
    localparam int CHUNKS_OUT = 1;
    localparam int SEQUENCE_ERRORS = 2;
    localparam int LENGTH_ERRORS = 3;
    localparam int RLE_ONLY_CHUNKS = 4;
    localparam int SATURATED_COEFFICIENTS = 5;
    localparam int LAYER_ORDER_ERRORS = 6;
    localparam int SIZE_FIELDS = 7;

    function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
        logic [2:0] total;
        total = 3'd0;
        for (int i = 0; i < LANES; i++) begin
            total = total + {2'b00, bits[i]};
        end
        return total;
    endfunction

    // Write channel state
    logic        aw_held;
    logic [5:0]  aw_address;
    logic        w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strobe;
    logic        write_now;

    // Read channel state
    logic        ar_held;
    logic [5:0]  ar_address;

    // Registers and strobes
    logic [LANES-1:0] lane_enable_register;
    logic [3:0]       code_limit_register;
    logic [21:0]      geometry0_register;
    logic [21:0]      geometry1_register;
    logic [3:0]       status_clear;
    logic             counter_clear;

    // Core domain state
    logic [COUNTERS-1:0][2:0]  increment;
    logic [COUNTERS-1:0][31:0] counter;
    logic [3:0]                sticky;

    // Merged write values
    logic [31:0] strobe_mask;
    logic [31:0] merged_lane_enable;
    logic [31:0] merged_code_limit;
    logic [31:0] merged_geometry0;
    logic [31:0] merged_geometry1;
    logic        code_limit_legal;

    // Read value
    logic [31:0] read_value;
    logic        read_error;

    assign awready = ~cfg_port_reset & ~aw_held & ~bvalid;
    assign wready = ~cfg_port_reset & ~w_held & ~bvalid;
    assign arready = ~cfg_port_reset & ~ar_held & ~rvalid;

    // Hold the write address and data
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            aw_held <= 1'b0;
        end else if (awvalid & awready) begin
            aw_held <= 1'b1;
        end else if (write_now) begin
            aw_held <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (awvalid & awready) begin
            aw_address <= awaddr[7:2];
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            w_held <= 1'b0;
        end else if (wvalid & wready) begin
            w_held <= 1'b1;
        end else if (write_now) begin
            w_held <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (wvalid & wready) begin
            w_data <= wdata;
            w_strobe <= wstrb;
        end
    end

    assign write_now = aw_held & w_held;

    // Merge strobed bytes with the old values
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            strobe_mask[8*i +: 8] = {8{w_strobe[i]}};
        end
    end

    assign merged_lane_enable = (w_data & strobe_mask) | ({{(32-LANES){1'b0}}, lane_enable_register} & ~strobe_mask);
    assign merged_code_limit = (w_data & strobe_mask) | ({28'd0, code_limit_register} & ~strobe_mask);
    assign merged_geometry0 = (w_data & strobe_mask) | ({10'd0, geometry0_register} & ~strobe_mask);
    assign merged_geometry1 = (w_data & strobe_mask) | ({10'd0, geometry1_register} & ~strobe_mask);
    assign code_limit_legal = (merged_code_limit[3:0] >= 4'd8) & (merged_code_limit[3:0] <= 4'd12);

    // Execute a write and respond
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            lane_enable_register <= '1;
            code_limit_register <= 4'd12;
            geometry0_register <= 22'h37FF0E;
            geometry1_register <= 22'h1B7E87;
            status_clear <= 4'd0;
            counter_clear <= 1'b0;
            bvalid <= 1'b0;
            bresp <= OKAY;
        end else begin
            status_clear <= 4'd0;
            counter_clear <= 1'b0;
            if (bvalid & bready) begin
                bvalid <= 1'b0;
            end
            if (write_now) begin
                bvalid <= 1'b1;
                bresp <= OKAY;
                case (aw_address)
                    LANE_ENABLE: begin
                        if (busy) begin
                            bresp <= SLVERR;
                        end else begin
                            lane_enable_register <= merged_lane_enable[LANES-1:0];
                        end
                    end
                    CODE_LIMIT: begin
                        if (code_limit_legal) begin
                            code_limit_register <= merged_code_limit[3:0];
                        end else begin
                            bresp <= SLVERR;
                        end
                    end
                    STATUS: begin
                        status_clear <= w_data[4:1] & {4{w_strobe[0]}};
                    end
                    COUNTER_CLEAR: begin
                        counter_clear <= w_data[0] & w_strobe[0];
                    end
                    LOQ0_GEOMETRY: begin
                        geometry0_register <= merged_geometry0[21:0];
                    end
                    LOQ1_GEOMETRY: begin
                        geometry1_register <= merged_geometry1[21:0];
                    end
                    default: begin
                        bresp <= SLVERR;
                    end
                endcase
            end
        end
    end

    // Hold the read address
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            ar_held <= 1'b0;
        end else if (arvalid & arready) begin
            ar_held <= 1'b1;
        end else begin
            ar_held <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (arvalid & arready) begin
            ar_address <= araddr[7:2];
        end
    end

    // Select the read value
    always_comb begin
        read_value = 32'd0;
        read_error = 1'b0;
        case (ar_address)
            VERSION: read_value = {16'h0001, 8'd0, 8'(LANES)};
            LANE_ENABLE: read_value[LANES-1:0] = lane_enable_register;
            CODE_LIMIT: read_value[3:0] = code_limit_register;
            STATUS: read_value = {23'd0, core_in_reset, 3'd0, sticky, busy};
            COUNTER_CLEAR: read_value = 32'd0;
            LOQ0_GEOMETRY: read_value[21:0] = geometry0_register;
            LOQ1_GEOMETRY: read_value[21:0] = geometry1_register;
            default: begin
                if (ar_address[5:3] == FIRST_COUNTER[5:3]) begin
                    read_value = counter[ar_address[2:0]];
                end else begin
                    read_error = 1'b1;
                end
            end
        endcase
    end

    // Return read data
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            rvalid <= 1'b0;
            rresp <= OKAY;
            rdata <= 32'd0;
        end else if (ar_held) begin
            rvalid <= 1'b1;
            rresp <= read_error ? SLVERR : OKAY;
            rdata <= read_value;
        end else if (rvalid & rready) begin
            rvalid <= 1'b0;
        end
    end

    assign response_pending = bvalid | rvalid;

    assign lane_enable = lane_enable_register;
    assign code_limit = code_limit_register;
    assign geometry_loq0 = geometry0_register;
    assign geometry_loq1 = geometry1_register;

    // Register the event counts
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            increment <= '0;
        end else begin
            increment[CHUNKS_IN] <= count_ones(chunk_started);
            increment[CHUNKS_OUT] <= {2'b00, chunk_out_event};
            increment[SEQUENCE_ERRORS] <= {2'b00, sequence_error_event};
            increment[LENGTH_ERRORS] <= count_ones(length_error_event);
            increment[RLE_ONLY_CHUNKS] <= count_ones(rle_only_event);
            increment[SATURATED_COEFFICIENTS] <= count_ones(saturated_event);
            increment[LAYER_ORDER_ERRORS] <= {2'b00, layer_order_event};
            increment[SIZE_FIELDS] <= {2'b00, size_field_event};
        end
    end

    // Count events
    // A cfg strobe lasts two core cycles and acts only in the divider phase.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            counter <= '0;
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                if (counter_clear & divider_phase) begin
                    counter[i] <= {29'd0, increment[i]};
                end else begin
                    counter[i] <= counter[i] + {29'd0, increment[i]};
                end
            end
        end
    end

    // Keep sticky status
    // An error in the cycle of its clear stays set, so no error is lost.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            sticky <= 4'd0;
        end else begin
            sticky[0] <= (sticky[0] & ~(status_clear[0] & divider_phase)) | (increment[SEQUENCE_ERRORS] != 3'd0);
            sticky[1] <= (sticky[1] & ~(status_clear[1] & divider_phase)) | (increment[LENGTH_ERRORS] != 3'd0);
            sticky[2] <= (sticky[2] & ~(status_clear[2] & divider_phase)) | (increment[LAYER_ORDER_ERRORS] != 3'd0);
            sticky[3] <= (sticky[3] & ~(status_clear[3] & divider_phase)) | (increment[SATURATED_COEFFICIENTS] != 3'd0);
        end
    end

endmodule
