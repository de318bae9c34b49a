module jet_nwl_axi_master (
  input  logic        clk,
  input  logic        aclk,
  output logic        aresetn,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  localparam int TIMEOUT = 200;

  int errors = 0;

  logic aw_taken;
  logic w_taken;
  logic b_taken;
  logic ar_taken;
  logic r_taken;
  logic [1:0] bresp_seen;
  logic [1:0] rresp_seen;
  logic [31:0] rdata_seen;

  initial begin
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
  end

  // handshakes seen at the aclk edge, read at the next drive point
  always @(posedge aclk) begin
    aw_taken <= s_axi_awvalid && s_axi_awready;
    w_taken <= s_axi_wvalid && s_axi_wready;
    b_taken <= s_axi_bvalid && s_axi_bready;
    ar_taken <= s_axi_arvalid && s_axi_arready;
    r_taken <= s_axi_rvalid && s_axi_rready;
    bresp_seen <= s_axi_bresp;
    rresp_seen <= s_axi_rresp;
    rdata_seen <= s_axi_rdata;
  end

  // inputs change on the clk falling edge inside the low half of aclk
  task automatic drive_point();
    do @(negedge clk); while (aclk);
  endtask

  task automatic set_reset(input logic value);
    drive_point();
    aresetn = value;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int wait_cycles;
    logic aw_open;
    logic w_open;

    drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    aw_open = 1'b1;
    w_open = 1'b1;
    wait_cycles = 0;
    while (aw_open || w_open) begin
      drive_point();
      if (aw_taken) begin
        aw_open = 1'b0;
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_open = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        $display("ERROR: AXI write 0x%03h not accepted (aw %0d, w %0d)", address, !aw_open, !w_open);
        errors++;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    while (!b_taken) begin
      drive_point();
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        $display("ERROR: AXI write 0x%03h got no response", address);
        errors++;
        return;
      end
    end
    if (bresp_seen != 2'b00) begin
      $display("ERROR: AXI write 0x%03h response %0d", address, bresp_seen);
      errors++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int wait_cycles;

    drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    wait_cycles = 0;
    data = 'x;
    do begin
      drive_point();
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        $display("ERROR: AXI read 0x%03h not accepted", address);
        errors++;
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (!ar_taken);
    s_axi_arvalid = 1'b0;
    while (!r_taken) begin
      drive_point();
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        $display("ERROR: AXI read 0x%03h got no data", address);
        errors++;
        return;
      end
    end
    data = rdata_seen;
    if (rresp_seen != 2'b00) begin
      $display("ERROR: AXI read 0x%03h response %0d", address, rresp_seen);
      errors++;
    end
  endtask

endmodule
