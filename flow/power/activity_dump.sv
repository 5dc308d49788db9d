// Activity dump of the workload run

module activity_dump;

  string path;

  // Record the block's nets for the whole run
  initial begin
    if (!$value$plusargs("activity=%s", path))
      path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, lualaba_vrs_tb.dut);
  end

endmodule

bind lualaba_vrs_tb activity_dump u_activity_dump ();
