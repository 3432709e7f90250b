// VCD of the whole engine during the workload's load and idle windows, for the power check
`timescale 1ns/1ps
module musca_engine_dump;
  string file;
  realtime load_start;
  realtime load_end;
  realtime idle_start;
  realtime idle_end;

  // The dump is switched on one clock period before each window so that the values written at
  // $dumpon count as the starting state, not as toggles inside the window.
  initial begin
    if (!$value$plusargs("engine_vcd=%s", file))
      file = "engine.vcd";
    if (!$value$plusargs("load_start_ns=%f", load_start) || !$value$plusargs("load_end_ns=%f", load_end)
        || !$value$plusargs("idle_start_ns=%f", idle_start) || !$value$plusargs("idle_end_ns=%f", idle_end))
      $fatal(1, "engine dump needs the four window times");
    $dumpfile(file);
    $dumpvars(0, musca_tb.dut);
    $dumpoff;
    #(load_start - 1.0 - $realtime);
    $dumpon;
    #(load_end + 1.0 - $realtime);
    $dumpoff;
    #(idle_start - 1.0 - $realtime);
    $dumpon;
    #(idle_end + 1.0 - $realtime);
    $dumpoff;
  end
endmodule
