// behavioural models of the cells that the chip top instantiates by name

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK)
    QN <= !D;
endmodule

module BUFx2_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, A2, B1, B2);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule
