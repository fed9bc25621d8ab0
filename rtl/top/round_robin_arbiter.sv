// Round-robin arbiter
module round_robin_arbiter #(
  parameter int PORTS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  localparam int INDEX_WIDTH = $clog2(PORTS);
  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(PORTS - 1);

  logic [INDEX_WIDTH-1:0] pointer;
  logic [INDEX_WIDTH-1:0] winner;
  logic                   found;

  // Grant the first request at or after the pointer
  always_comb begin
    grant = '0;
    winner = '0;
    found = 1'b0;
    for (int offset = 0; offset < PORTS; offset++) begin
      int candidate;
      candidate = int'(pointer) + offset;
      if (candidate >= PORTS) begin
        candidate = candidate - PORTS;
      end
      if (!found && request[candidate]) begin
        found = 1'b1;
        winner = INDEX_WIDTH'(candidate);
        grant[candidate] = 1'b1;
      end
    end
  end

  // Move the pointer past the winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (found) begin
      pointer <= (winner == LAST) ? '0 : winner + 1'b1;
    end
  end

endmodule
