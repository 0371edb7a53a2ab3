// ----------------------------------------------------------------------------
// xfp_clamp.sv: AND-gate isolation of switched-domain outputs
// ----------------------------------------------------------------------------
module xfp_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             clamp,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic release_n;

  // Library cells, so that synthesis keeps one AND gate per output bit
  INVx1_ASAP7_75t_R clamp_inverter (
    .A (clamp),
    .Y (release_n)
  );

  AND2x2_ASAP7_75t_R clamp_and [WIDTH-1:0] (
    .A (d),
    .B ({WIDTH{release_n}}),
    .Y (q)
  );

endmodule
