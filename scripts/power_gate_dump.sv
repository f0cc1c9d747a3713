// Toggle counts of the netlist under the bench, over the whole run
module power_gate_dump;

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) saif_file = "workload.saif";
    $dumpfile(saif_file);
    $dumpvars(0, mooring_qp_tb.dut);
  end

endmodule

bind mooring_qp_tb power_gate_dump activity_dump ();
