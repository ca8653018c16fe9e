// Logic of the kit cells that the RTL instantiates

module sg13g2_mux2_2 (input logic A0, input logic A1, input logic S, output logic X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_2 (input logic A, output logic X);
  assign X = A;
endmodule

module sg13g2_buf_8 (input logic A, output logic X);
  assign X = A;
endmodule
