// a reset synchronizer flop whose model ignores both asynchronous inputs, for make reset-xsim RESET_MODELS=...
module DFFASRHQNx1_ASAP7_75t_L (QN, CLK, D, RESETN, SETN);
  output reg QN;
  input CLK;
  input D;
  input RESETN;
  input SETN;
  always @(posedge CLK)
    QN <= ~D;
endmodule
