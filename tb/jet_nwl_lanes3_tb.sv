module jet_nwl_lanes3_tb;

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        in_valid;
  logic        in_capture_en;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        bin_valid;
  logic [3:0]  bin_index;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        bist_half;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [31:0] bist_rdata;

  jet_nwl #(.NUM_LANES(3)) dut (.*);

  jet_nwl_harness harness (.*);

endmodule
