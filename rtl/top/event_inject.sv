// Event link merge
module event_inject
  import er_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        running,
  input  logic [NUM_CORES-1:0]                        core_enable,

  // event links from the cores
  input  logic [NUM_CORES-1:0][EVENT_WIDTH-1:0]       link_event,
  input  logic [NUM_CORES-1:0]                        link_event_valid,
  output logic [NUM_CORES-1:0]                        link_event_credit,

  // mesh router local input
  input  logic [$clog2(MESH_BUFFER_DEPTH+1)-1:0]      local_count,
  output logic                                        local_push,
  output logic [FLIT_WIDTH-1:0]                       local_flit,
  output logic                                        inject_pulse,

  // local delivery FIFO
  input  logic                                        delivery_pop,
  output logic [TAG_WIDTH+NUM_CORES-1:0]              delivery_head,
  output logic                                        delivery_ready,

  // events discarded from fenced cores, counted a cycle late
  output logic [2:0]                                  fence_drops,

  output logic                                        clock_enable
);

  // zero-offset flag, dx, dy, core mask and tag of an event
  localparam int STORED_WIDTH = 1 + 8 + NUM_CORES + TAG_WIDTH;
  localparam int LINK_COUNT_WIDTH = $clog2(EVENT_LINK_CREDITS + 1);
  localparam int DELIVERY_COUNT_WIDTH = $clog2(DELIVERY_FIFO_DEPTH + 1);

  logic [NUM_CORES-1:0][STORED_WIDTH-1:0]     stored_event;
  logic [NUM_CORES-1:0][STORED_WIDTH-1:0]     head;
  logic [NUM_CORES-1:0][LINK_COUNT_WIDTH-1:0] count;
  logic [NUM_CORES-1:0]                       local_event;
  logic [NUM_CORES-1:0]                       can_go;
  logic [NUM_CORES-1:0]                       grant;
  logic [NUM_CORES-1:0]                       discard;
  logic [NUM_CORES-1:0]                       pop;
  logic [STORED_WIDTH-1:0]                    chosen;
  logic                                       chosen_local;
  logic                                       delivery_push;
  logic [DELIVERY_COUNT_WIDTH-1:0]            delivery_count;

  // Event FIFOs at the link, with the zero-offset test made on arrival
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_link
    assign stored_event[core] = {(link_event[core][31:24] == 8'h00), link_event[core][31:24], link_event[core][14:0]};

    register_fifo #(
      .WIDTH (STORED_WIDTH),
      .DEPTH (EVENT_LINK_CREDITS)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (link_event_valid[core]),
      .push_data (stored_event[core]),
      .pop       (pop[core]),
      .head      (head[core]),
      .count     (count[core])
    );

    assign local_event[core] = head[core][STORED_WIDTH-1];

    // Discard a fenced core's events, one a cycle
    assign discard[core] = !core_enable[core] && (count[core] != '0);
    assign pop[core] = grant[core] || discard[core];
  end

  // Heads with room downstream
  always_comb begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (local_event[core]) begin
        can_go[core] = running && core_enable[core] && (count[core] != '0)
                       && (delivery_count < DELIVERY_COUNT_WIDTH'(DELIVERY_FIFO_DEPTH));
      end else begin
        can_go[core] = running && core_enable[core] && (count[core] != '0)
                       && (local_count < ($clog2(MESH_BUFFER_DEPTH+1))'(MESH_BUFFER_DEPTH));
      end
    end
  end

  // One event per cycle, round robin over the cores
  round_robin_arbiter #(
    .PORTS (NUM_CORES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (can_go),
    .grant   (grant)
  );

  always_comb begin
    chosen = '0;
    chosen_local = 1'b0;
    for (int core = 0; core < NUM_CORES; core++) begin
      if (grant[core]) begin
        chosen = chosen | head[core];
        chosen_local = chosen_local | local_event[core];
      end
    end
  end

  // Local delivery or mesh flit
  assign delivery_push = (|grant) && chosen_local;
  assign local_push = (|grant) && !chosen_local;
  assign local_flit = {chosen[STORED_WIDTH-2:STORED_WIDTH-9], 13'b0, chosen[TAG_WIDTH-1:0]};

  register_fifo #(
    .WIDTH (TAG_WIDTH + NUM_CORES),
    .DEPTH (DELIVERY_FIFO_DEPTH)
  ) u_delivery (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (delivery_push),
    .push_data (chosen[TAG_WIDTH+NUM_CORES-1:0]),
    .pop       (delivery_pop),
    .head      (delivery_head),
    .count     (delivery_count)
  );

  assign delivery_ready = (delivery_count != '0);

  // Link credits and counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_event_credit <= '0;
      inject_pulse <= 1'b0;
      fence_drops <= '0;
    end else begin
      link_event_credit <= pop;
      inject_pulse <= local_push;
      fence_drops <= 3'($countones(discard));
    end
  end

  // Clock enable
  always_comb begin
    clock_enable = (|link_event_valid) || (|link_event_credit) || delivery_ready || inject_pulse
                   || (fence_drops != '0);
    for (int core = 0; core < NUM_CORES; core++) begin
      clock_enable = clock_enable || (count[core] != '0);
    end
  end

endmodule
