// Power window stop

module power_ratio;

  rre_tb bench ();

  // end the run with the activity window
  initial begin : window
    real stop_ns;
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power window: stopped at %.1f ns", $realtime);
      $finish;
    end
  end

endmodule
