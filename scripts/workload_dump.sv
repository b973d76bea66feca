// Switching activity of the bench's design under test, written for the cell-roles check.
module workload_dump;

  initial begin
    $dumpfile("workload.saif");
    $dumpvars(0, penichel_utc_tb.dut);
  end

endmodule
