// VCD of tile 0 alone during the workload, for the power check
module musca_tile_dump;
  string file;

  initial begin
    if (!$value$plusargs("tile_vcd=%s", file))
      file = "tile.vcd";
    $dumpfile(file);
    $dumpvars(0, musca_tb.dut.u_tile[0].u_tile);
  end
endmodule
