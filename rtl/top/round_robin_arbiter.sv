// Round-robin arbiter
module round_robin_arbiter #(
  parameter int PORTS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  // The pointer is kept as a mask of the ports at or after it, so that all
  // ones stands for pointer 0 and a winner at the last port clears the mask.
  logic [PORTS-1:0] pointer_mask;
  logic [PORTS-1:0] upper;
  logic [PORTS-1:0] search;

  // Grant the first request at or after the pointer, else the first one
  assign upper = request & pointer_mask;
  assign search = (upper != '0) ? upper : request;
  assign grant = search & ~(search - 1'b1);

  // Move the pointer past the winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_mask <= '1;
    end else if (request != '0) begin
      pointer_mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
