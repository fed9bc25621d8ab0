// Five-port mesh router
module mesh_router
  import er_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          running,
  input  logic [NUM_MESH_PORTS-1:0]                     mesh_connect,

  // mesh links
  input  logic [NUM_MESH_PORTS-1:0][FLIT_WIDTH-1:0]     in_flit,
  input  logic [NUM_MESH_PORTS-1:0]                     in_valid,
  output logic [NUM_MESH_PORTS-1:0]                     in_credit,
  output logic [NUM_MESH_PORTS-1:0][FLIT_WIDTH-1:0]     out_flit,
  output logic [NUM_MESH_PORTS-1:0]                     out_valid,
  input  logic [NUM_MESH_PORTS-1:0]                     out_credit,

  // local input from event inject
  input  logic                                          local_push,
  input  logic [FLIT_WIDTH-1:0]                         local_flit,
  output logic [$clog2(MESH_BUFFER_DEPTH+1)-1:0]        local_count,

  // local output to the ingress FIFO
  input  logic [$clog2(INGRESS_FIFO_DEPTH+1)-1:0]       ingress_count,
  output logic                                          eject_valid,
  output logic [TAG_WIDTH-1:0]                          eject_tag,

  output logic [2:0]                                    drop_count,
  output logic                                          clock_enable
);

  localparam int PORTS = NUM_ROUTER_PORTS;
  localparam int COUNT_WIDTH = $clog2(MESH_BUFFER_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(MESH_BUFFER_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDIT = CREDIT_WIDTH'(MESH_BUFFER_DEPTH);

  logic [PORTS-1:0]                        push;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]        push_flit;
  logic [PORTS-1:0]                        pop;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]        head;
  logic [PORTS-1:0][COUNT_WIDTH-1:0]       count;
  logic [PORTS-1:0]                        has_head;
  logic [PORTS-1:0][2:0]                   direction;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]        forwarded;
  logic [PORTS-1:0]                        drop;
  logic [PORTS-1:0]                        request;
  logic [PORTS-1:0][PORTS-1:0]             output_request;
  logic [PORTS-1:0][PORTS-1:0]             output_grant;
  logic [PORTS-1:0]                        granted;
  logic [PORTS-1:0]                        sent;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]        selected;
  logic [NUM_MESH_PORTS-1:0]               output_ready;
  logic [NUM_MESH_PORTS-1:0]               credit_return;
  logic [NUM_MESH_PORTS-1:0][CREDIT_WIDTH-1:0] credit;

  // Output port in dimension order, x first
  function automatic logic [2:0] route(input logic [7:0] offsets);
    logic signed [3:0] dx;
    logic signed [3:0] dy;
    dx = offsets[7:4];
    dy = offsets[3:0];
    if (dx > 0) begin
      return 3'(PORT_EAST);
    end else if (dx < 0) begin
      return 3'(PORT_WEST);
    end else if (dy > 0) begin
      return 3'(PORT_NORTH);
    end else if (dy < 0) begin
      return 3'(PORT_SOUTH);
    end
    return 3'(PORT_LOCAL);
  endfunction

  // Move the routed offset one hop toward zero
  function automatic logic [FLIT_WIDTH-1:0] forward(input logic [FLIT_WIDTH-1:0] flit);
    logic signed [3:0] dx;
    logic signed [3:0] dy;
    dx = flit[31:28];
    dy = flit[27:24];
    if (dx > 0) begin
      dx = dx - 4'sd1;
    end else if (dx < 0) begin
      dx = dx + 4'sd1;
    end else if (dy > 0) begin
      dy = dy - 4'sd1;
    end else if (dy < 0) begin
      dy = dy + 4'sd1;
    end
    return {dx, dy, flit[23:0]};
  endfunction

  // Input buffers, written at the port
  assign push = {local_push, in_valid};
  assign push_flit = {local_flit, in_flit};

  for (genvar port = 0; port < PORTS; port++) begin : g_input
    register_fifo #(
      .WIDTH (FLIT_WIDTH),
      .DEPTH (MESH_BUFFER_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push[port]),
      .push_data (push_flit[port]),
      .pop       (pop[port]),
      .head      (head[port]),
      .count     (count[port])
    );
  end

  assign local_count = count[PORT_LOCAL];

  // Output readiness
  for (genvar side = 0; side < NUM_MESH_PORTS; side++) begin : g_ready
    assign output_ready[side] = mesh_connect[side] && (credit[side] != '0);
  end

  // Route heads, drop those for unconnected outputs
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      has_head[port] = running && (count[port] != '0);
      direction[port] = route(head[port][31:24]);
      forwarded[port] = forward(head[port]);
      if (direction[port] == 3'(PORT_LOCAL)) begin
        drop[port] = 1'b0;
        request[port] = has_head[port] && (ingress_count < ($clog2(INGRESS_FIFO_DEPTH+1))'(INGRESS_FIFO_DEPTH));
      end else begin
        drop[port] = has_head[port] && !mesh_connect[direction[port][1:0]];
        request[port] = has_head[port] && output_ready[direction[port][1:0]];
      end
    end
  end

  // Switch allocation, one round-robin pointer per output
  always_comb begin
    for (int side = 0; side < PORTS; side++) begin
      for (int port = 0; port < PORTS; port++) begin
        output_request[side][port] = request[port] && (direction[port] == 3'(side));
      end
    end
  end

  for (genvar side = 0; side < PORTS; side++) begin : g_output
    round_robin_arbiter #(
      .PORTS (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (output_request[side]),
      .grant   (output_grant[side])
    );
  end

  // Crossbar
  always_comb begin
    granted = '0;
    for (int side = 0; side < PORTS; side++) begin
      sent[side] = |output_grant[side];
      selected[side] = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (output_grant[side][port]) begin
          selected[side] = selected[side] | forwarded[port];
        end
        granted[port] = granted[port] | output_grant[side][port];
      end
    end
  end

  assign pop = granted | drop;

  // Mesh output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_flit <= '0;
    end else begin
      for (int side = 0; side < NUM_MESH_PORTS; side++) begin
        out_valid[side] <= sent[side];
        if (sent[side]) begin
          out_flit[side] <= selected[side];
        end
      end
    end
  end

  // Local output into the ingress FIFO
  assign eject_valid = sent[PORT_LOCAL];
  assign eject_tag = selected[PORT_LOCAL][TAG_WIDTH-1:0];

  // Credits returned for popped input entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= pop[NUM_MESH_PORTS-1:0];
    end
  end

  // Output credit counters, saturating at the buffer depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int side = 0; side < NUM_MESH_PORTS; side++) begin
        credit[side] <= FULL_CREDIT;
      end
    end else begin
      credit_return <= out_credit;
      for (int side = 0; side < NUM_MESH_PORTS; side++) begin
        if (credit_return[side] && !sent[side] && credit[side] != FULL_CREDIT) begin
          credit[side] <= credit[side] + 1'b1;
        end else if (!credit_return[side] && sent[side]) begin
          credit[side] <= credit[side] - 1'b1;
        end
      end
    end
  end

  // Drops this cycle
  always_comb begin
    drop_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      drop_count = drop_count + 3'(drop[port]);
    end
  end

  // Clock while a flit or credit is anywhere in the unit
  always_comb begin
    clock_enable = local_push || (|in_valid) || (|out_valid) || (|in_credit);
    clock_enable = clock_enable || (|out_credit) || (|credit_return);
    for (int port = 0; port < PORTS; port++) begin
      clock_enable = clock_enable || (count[port] != '0);
    end
  end

endmodule
