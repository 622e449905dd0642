// Sequential cells of the netlists, as the libraries define them.
// SDFHx1/x2: ff (IQN,IQNN) next_state = !(SE ? SI : D), QN = IQN. The model keeps the
// complement IQNN (the sampled D) as its state, so that a power-up of 0 is a
// register of 0 where synthesis drives D with the register's next value.
module SDFHx1_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  reg iq;
  always @(posedge CLK) iq <= SE ? SI : D;
  assign QN = ~iq;
endmodule
module SDFHx2_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  reg iq;
  always @(posedge CLK) iq <= SE ? SI : D;
  assign QN = ~iq;
endmodule
// ICGx1 (latch_posedge_precontrol, GCLK = CLK & latched (ENA | SE)) stays a
// box here; open_equiv_clocks.py turns each gated clock into an enable.
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
