// Read-return feedthrough, exactly two register stages without reset

module pme_feedthrough #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] ft_in,
  output logic [WIDTH-1:0] ft_out
);

  // stage 1 sits at the west edge, stage 2 at the east edge
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= ft_in;
    stage2_q <= stage1_q;
  end

  assign ft_out = stage2_q;

endmodule
