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

  // events for the top's counters
  output logic                                          eject_pulse,
  output logic [2:0]                                    drop_count,

  output logic                                          clock_enable
);

  localparam int PORTS = NUM_ROUTER_PORTS;
  localparam int COUNT_WIDTH = $clog2(MESH_BUFFER_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(MESH_BUFFER_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDIT = CREDIT_WIDTH'(MESH_BUFFER_DEPTH);
  localparam int STORED_WIDTH = PORTS + FLIT_WIDTH;

  logic [PORTS-1:0]                        push;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]        push_flit;
  logic [PORTS-1:0][STORED_WIDTH-1:0]      push_entry;
  logic [PORTS-1:0]                        pop;
  logic [PORTS-1:0][STORED_WIDTH-1:0]      head;
  logic [PORTS-1:0][COUNT_WIDTH-1:0]       count;
  logic [PORTS-1:0]                        has_head;
  logic [PORTS-1:0][PORTS-1:0]             direction;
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
  logic [2:0]                              drops;

  // Dimension-order route, x first
  function automatic logic [PORTS-1:0] route(input logic [7:0] offsets);
    logic signed [3:0] dx;
    logic signed [3:0] dy;
    logic [PORTS-1:0]  port;
    dx = offsets[7:4];
    dy = offsets[3:0];
    port = '0;
    if (dx > 0) begin
      port[PORT_EAST] = 1'b1;
    end else if (dx < 0) begin
      port[PORT_WEST] = 1'b1;
    end else if (dy > 0) begin
      port[PORT_NORTH] = 1'b1;
    end else if (dy < 0) begin
      port[PORT_SOUTH] = 1'b1;
    end else begin
      port[PORT_LOCAL] = 1'b1;
    end
    return port;
  endfunction

  // Step the routed offset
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

  // Route and step each flit as it is written, to keep both off the allocation path
  assign push = {local_push, in_valid};
  assign push_flit = {local_flit, in_flit};

  for (genvar port = 0; port < PORTS; port++) begin : g_route
    assign push_entry[port] = {route(push_flit[port][31:24]), forward(push_flit[port])};
  end

  // Input buffers, written at the port
  for (genvar port = 0; port < PORTS; port++) begin : g_input
    register_fifo #(
      .WIDTH (STORED_WIDTH),
      .DEPTH (MESH_BUFFER_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push[port]),
      .push_data (push_entry[port]),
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

  // Drop or request
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      has_head[port] = running && (count[port] != '0);
      direction[port] = head[port][FLIT_WIDTH +: PORTS];
      forwarded[port] = head[port][FLIT_WIDTH-1:0];
      drop[port] = has_head[port] && ((direction[port][NUM_MESH_PORTS-1:0] & ~mesh_connect) != '0);
      if (direction[port][PORT_LOCAL]) begin
        request[port] = has_head[port] && (ingress_count < ($clog2(INGRESS_FIFO_DEPTH+1))'(INGRESS_FIFO_DEPTH));
      end else begin
        request[port] = has_head[port] && ((direction[port][NUM_MESH_PORTS-1:0] & output_ready) != '0);
      end
    end
  end

  // Switch allocation
  always_comb begin
    for (int side = 0; side < PORTS; side++) begin
      for (int port = 0; port < PORTS; port++) begin
        output_request[side][port] = request[port] && direction[port][side];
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

  // Input credits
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

  // Counter events
  always_comb begin
    drops = '0;
    for (int port = 0; port < PORTS; port++) begin
      drops = drops + 3'(drop[port]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      eject_pulse <= 1'b0;
    end else begin
      drop_count <= drops;
      eject_pulse <= sent[PORT_LOCAL];
    end
  end

  // Clock enable
  always_comb begin
    clock_enable = local_push || (|in_valid) || (|out_valid) || (|in_credit);
    clock_enable = clock_enable || (|out_credit) || (|credit_return) || (drop_count != '0) || eject_pulse;
    for (int port = 0; port < PORTS; port++) begin
      clock_enable = clock_enable || (count[port] != '0);
    end
  end

endmodule
