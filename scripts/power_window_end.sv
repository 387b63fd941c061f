`timescale 1ns/1ps

module power_window_end;
  real end_ns;

  initial begin
    if (!$value$plusargs("window_end_ns=%f", end_ns)) begin
      $display("POWER no window end given");
      $fatal(1);
    end
    #(end_ns);
    $display("POWER window end %0.1f ns", $realtime);
    $finish;
  end
endmodule
