module pta_mux4 (
  input  logic [3:0] data,
  input  logic [1:0] select,
  output logic       value
);

  sg13g2_mux4_1 mux (
    .A0(data[0]),
    .A1(data[1]),
    .A2(data[2]),
    .A3(data[3]),
    .S0(select[0]),
    .S1(select[1]),
    .X(value)
  );

endmodule
