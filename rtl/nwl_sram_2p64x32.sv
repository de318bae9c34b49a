module nwl_sram_2p64x32 (
  input  logic        clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [5:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [5:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  // BIST request onto the functional pins, bits 7 and 6 of its address dropped
  logic        port_a_men;
  logic        port_a_wen;
  logic        port_a_ren;
  logic [5:0]  port_a_addr;
  logic [31:0] port_a_din;
  logic        port_b_men;
  logic        port_b_wen;
  logic        port_b_ren;
  logic [5:0]  port_b_addr;
  logic [31:0] port_b_din;

  assign port_a_men  = bist_en ? bist_a_men : a_men;
  assign port_a_wen  = bist_en ? bist_wen : a_wen;
  assign port_a_ren  = bist_en ? bist_ren : a_ren;
  assign port_a_addr = bist_en ? bist_addr[5:0] : a_addr;
  assign port_a_din  = bist_en ? bist_din : a_din;
  assign port_b_men  = bist_en ? bist_b_men : b_men;
  assign port_b_wen  = bist_en ? bist_wen : b_wen;
  assign port_b_ren  = bist_en ? bist_ren : b_ren;
  assign port_b_addr = bist_en ? bist_addr[5:0] : b_addr;
  assign port_b_din  = bist_en ? bist_din : b_din;

  RM_IHPSG13_2P_64x32_c2 u_macro (
    .A_CLK  (clk),
    .A_MEN  (port_a_men),
    .A_WEN  (port_a_wen),
    .A_REN  (port_a_ren),
    .A_ADDR (port_a_addr),
    .A_DIN  (port_a_din),
    .A_DLY  (1'b1),
    .A_DOUT (a_dout),
    .B_CLK  (clk),
    .B_MEN  (port_b_men),
    .B_WEN  (port_b_wen),
    .B_REN  (port_b_ren),
    .B_ADDR (port_b_addr),
    .B_DIN  (port_b_din),
    .B_DLY  (1'b1),
    .B_DOUT (b_dout)
  );

  // no access on the edges around a change of the BIST enable
  logic bist_en_q;
  logic access_q;

  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    access_q  <= a_men | b_men | bist_a_men | bist_b_men;
  end

  always_ff @(posedge clk) begin
    if (bist_en != bist_en_q)
      assert (!(a_men | b_men | bist_a_men | bist_b_men | access_q));
  end

  // The macro gives no result for a read of the word that the other port
  // writes in the same cycle, so no user may issue one.
  logic a_writes;
  logic b_writes;
  logic a_reads;
  logic b_reads;

  assign a_writes = port_a_men & port_a_wen;
  assign b_writes = port_b_men & port_b_wen;
  assign a_reads  = port_a_men & port_a_ren;
  assign b_reads  = port_b_men & port_b_ren;

  always_ff @(posedge clk) begin
    if (port_a_addr == port_b_addr)
      assert (!(a_writes & b_reads) && !(b_writes & a_reads))
        else $error("nwl_sram_2p64x32: one port reads the word that the other writes");
  end

endmodule
