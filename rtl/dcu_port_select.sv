// ============================================================================
// dcu_port_select.sv : late port select on the kit's cells
// ============================================================================

module dcu_port_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] chosen
);

  // One AND-OR cell a bit, which synthesis and repair keep, so that the
  // port stays one gate from the register behind it. The third term, both
  // choices, keeps the result known where they agree and the port is
  // unknown, as a conditional operator would in a four-state simulation.
  logic select_low;

  INVx1_ASAP7_75t_L u_invert (
    .A (select),
    .Y (select_low)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AO222x2_ASAP7_75t_L u_select (
      .A1 (select),
      .A2 (when_high[bit_index]),
      .B1 (select_low),
      .B2 (when_low[bit_index]),
      .C1 (when_high[bit_index]),
      .C2 (when_low[bit_index]),
      .Y  (chosen[bit_index])
    );
  end

endmodule
