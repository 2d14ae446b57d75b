module ssc_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // one kit AND gate a bit, so that the clamps keep their names through synthesis
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[bit_index]),
      .B (iso_n),
      .Y (data_out[bit_index])
    );
  end

endmodule
