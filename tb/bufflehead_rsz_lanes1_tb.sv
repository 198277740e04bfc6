// ----------------------------------------------------------------------------
// bufflehead_rsz_lanes1_tb.sv    Top-level testbench at one lane
// ----------------------------------------------------------------------------

module bufflehead_rsz_lanes1_tb;

  bufflehead_rsz_tb bench ();

  defparam bench.dut.LANES = 1;

endmodule
