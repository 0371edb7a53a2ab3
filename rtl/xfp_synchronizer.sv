// ----------------------------------------------------------------------------
// xfp_synchronizer.sv: two-stage synchronizer for asynchronous levels
// ----------------------------------------------------------------------------
module xfp_synchronizer #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_one <= RESET_VALUE;
      stage_two <= RESET_VALUE;
    end else begin
      stage_one <= d;
      stage_two <= stage_one;
    end
  end

  assign q = stage_two;

endmodule
