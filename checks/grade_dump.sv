// peak window dump
module grade_dump;
  string path;

  initial begin
    if (!$value$plusargs("grade_vcd=%s", path))
      path = "grade.vcd";
    @(posedge ssc_tb.window_active);
    $dumpfile(path);
    $dumpvars(0, ssc_tb.dut);
    @(negedge ssc_tb.window_active);
    $dumpflush;
    $dumpoff;
  end
endmodule

bind ssc_tb grade_dump u_grade_dump ();
