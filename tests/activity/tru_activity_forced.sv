// Lane 3's retire output register loads in every cycle, a bad input for the check of the counts
module tru_activity_forced;

  initial begin
    force tru_tb.dut.u_lane3.u_slice.output_valid = 1'b1;
  end

endmodule

bind tru_tb tru_activity_forced u_activity_forced ();
