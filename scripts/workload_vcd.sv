module workload_vcd;

  jet_nwl_tb bench ();

  // the block's ports and top-level nets, from +vcd_from_ns on
  initial begin
    string file;
    real from_ns;
    if (!$value$plusargs("vcd=%s", file)) begin
      file = "workload.vcd";
    end
    if (!$value$plusargs("vcd_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    $dumpfile(file);
    #(from_ns * 1ns);
    $dumpvars(1, bench.dut);
  end

endmodule
