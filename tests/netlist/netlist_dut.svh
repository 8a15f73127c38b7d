// Netlist under test and its port signals

logic         core_clk = 1'b0;
logic         core_rst_n = 1'b1;
logic         cfg_rst_n = 1'b1;
logic [15:0]  coef0_tdata = '0;
logic [15:0]  coef1_tdata = '0;
logic [15:0]  coef2_tdata = '0;
logic [15:0]  coef3_tdata = '0;
logic [3:0]   coef_tvalid = '0;
logic [3:0]   coef_tlast = '0;
logic [31:0]  coef0_tuser = '0;
logic [31:0]  coef1_tuser = '0;
logic [31:0]  coef2_tuser = '0;
logic [31:0]  coef3_tuser = '0;
wire  [3:0]   coef_tready;
wire  [127:0] payload_tdata;
wire  [15:0]  payload_tkeep;
wire          payload_tvalid;
wire          payload_tlast;
logic         payload_tready = 1'b1;
wire          size_report_valid;
wire  [15:0]  size_report_bytes;
wire  [31:0]  size_report_tag;
wire          cfg_clk_out;
logic [7:0]   cfg_awaddr = '0;
logic         cfg_awvalid = 1'b0;
wire          cfg_awready;
logic [31:0]  cfg_wdata = '0;
logic [3:0]   cfg_wstrb = '0;
logic         cfg_wvalid = 1'b0;
wire          cfg_wready;
wire  [1:0]   cfg_bresp;
wire          cfg_bvalid;
logic         cfg_bready = 1'b1;
logic [7:0]   cfg_araddr = '0;
logic         cfg_arvalid = 1'b0;
wire          cfg_arready;
wire  [31:0]  cfg_rdata;
wire  [1:0]   cfg_rresp;
wire          cfg_rvalid;
logic         cfg_rready = 1'b1;
logic         scan_en = TEST_CONTROLS;
logic         test_mode = TEST_CONTROLS;
logic [15:0]  scan_in = '0;
wire  [15:0]  scan_out;

entropy_encoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .coef0_tdata(coef0_tdata),
    .coef0_tvalid(coef_tvalid[0]),
    .coef0_tlast(coef_tlast[0]),
    .coef0_tready(coef_tready[0]),
    .coef0_tuser(coef0_tuser),
    .coef1_tdata(coef1_tdata),
    .coef1_tvalid(coef_tvalid[1]),
    .coef1_tlast(coef_tlast[1]),
    .coef1_tready(coef_tready[1]),
    .coef1_tuser(coef1_tuser),
    .coef2_tdata(coef2_tdata),
    .coef2_tvalid(coef_tvalid[2]),
    .coef2_tlast(coef_tlast[2]),
    .coef2_tready(coef_tready[2]),
    .coef2_tuser(coef2_tuser),
    .coef3_tdata(coef3_tdata),
    .coef3_tvalid(coef_tvalid[3]),
    .coef3_tlast(coef_tlast[3]),
    .coef3_tready(coef_tready[3]),
    .coef3_tuser(coef3_tuser),
    .payload_tdata(payload_tdata),
    .payload_tkeep(payload_tkeep),
    .payload_tvalid(payload_tvalid),
    .payload_tlast(payload_tlast),
    .payload_tready(payload_tready),
    .size_report_valid(size_report_valid),
    .size_report_bytes(size_report_bytes),
    .size_report_tag(size_report_tag),
    .cfg_clk_out(cfg_clk_out),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);
