// Behavioural models of the wider clock gates ICGx3, ICGx4 and ICGx5 of the
// kit. Each has the function of ICGx2_ASAP7_75t_L (the same Liberty
// function, only a stronger output), and the post-route repair widens the
// payload clock gates to them.

module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  ICGx2_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  ICGx2_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  ICGx2_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
