// Functional models of the kit cells that the RTL instantiates, other than
// the SRAMs and the clock gate, for the Verilator run of
// scripts/power_window.sh. The kit's own pad models have inout pads and
// timing blocks that Verilator does not take; the mux model is written here
// because the kit's uses a user-defined primitive.
module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
module sg13g2_mux2_2 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule
