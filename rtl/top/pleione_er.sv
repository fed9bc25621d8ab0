// Pleione-ER cluster top
module pleione_er
  import er_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,

  // register port
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [REG_ADDR_WIDTH-1:0]  reg_addr,
  input  logic [DATA_WIDTH-1:0]      reg_wdata,
  output logic                       reg_ack,
  output logic [DATA_WIDTH-1:0]      reg_rdata,

  // mesh ports
  input  logic [FLIT_WIDTH-1:0]      mesh_n_in_flit,
  input  logic                       mesh_n_in_valid,
  output logic                       mesh_n_in_credit,
  output logic [FLIT_WIDTH-1:0]      mesh_n_out_flit,
  output logic                       mesh_n_out_valid,
  input  logic                       mesh_n_out_credit,
  input  logic [FLIT_WIDTH-1:0]      mesh_e_in_flit,
  input  logic                       mesh_e_in_valid,
  output logic                       mesh_e_in_credit,
  output logic [FLIT_WIDTH-1:0]      mesh_e_out_flit,
  output logic                       mesh_e_out_valid,
  input  logic                       mesh_e_out_credit,
  input  logic [FLIT_WIDTH-1:0]      mesh_s_in_flit,
  input  logic                       mesh_s_in_valid,
  output logic                       mesh_s_in_credit,
  output logic [FLIT_WIDTH-1:0]      mesh_s_out_flit,
  output logic                       mesh_s_out_valid,
  input  logic                       mesh_s_out_credit,
  input  logic [FLIT_WIDTH-1:0]      mesh_w_in_flit,
  input  logic                       mesh_w_in_valid,
  output logic                       mesh_w_in_credit,
  output logic [FLIT_WIDTH-1:0]      mesh_w_out_flit,
  output logic                       mesh_w_out_valid,
  input  logic                       mesh_w_out_credit,

  // neuron arrays
  input  logic [NEURON_WIDTH-1:0]    array0_spike_id,
  input  logic                       array0_spike_valid,
  output logic                       array0_spike_ready,
  output logic [SYN_WORD_WIDTH-1:0]  array0_syn_word,
  output logic                       array0_syn_valid,
  input  logic                       array0_syn_ready,
  input  logic [NEURON_WIDTH-1:0]    array1_spike_id,
  input  logic                       array1_spike_valid,
  output logic                       array1_spike_ready,
  output logic [SYN_WORD_WIDTH-1:0]  array1_syn_word,
  output logic                       array1_syn_valid,
  input  logic                       array1_syn_ready,
  input  logic [NEURON_WIDTH-1:0]    array2_spike_id,
  input  logic                       array2_spike_valid,
  output logic                       array2_spike_ready,
  output logic [SYN_WORD_WIDTH-1:0]  array2_syn_word,
  output logic                       array2_syn_valid,
  input  logic                       array2_syn_ready,
  input  logic [NEURON_WIDTH-1:0]    array3_spike_id,
  input  logic                       array3_spike_valid,
  output logic                       array3_spike_ready,
  output logic [SYN_WORD_WIDTH-1:0]  array3_syn_word,
  output logic                       array3_syn_valid,
  input  logic                       array3_syn_ready,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int MESH_COUNT_WIDTH = $clog2(MESH_BUFFER_DEPTH + 1);
  localparam int INGRESS_COUNT_WIDTH = $clog2(INGRESS_FIFO_DEPTH + 1);
  localparam int ENTRY_BITS = NUM_CORES + TAG_WIDTH;

  logic                                        core_reset_n;
  logic                                        register_reset_n;
  logic                                        mesh_clock;
  logic                                        inject_clock;
  logic                                        ingress_clock;
  logic                                        register_clock;
  logic                                        status_clock;
  logic                                        mesh_enable;
  logic                                        inject_enable;
  logic                                        delivery_enable;
  logic                                        ingress_enable;
  logic                                        register_enable;
  logic                                        status_enable;
  logic                                        clear_busy;
  logic                                        resetting;
  logic                                        running;
  logic [NUM_MESH_PORTS-1:0]                   mesh_connect;
  logic [NUM_CORES-1:0]                        core_enable;
  logic [3:0]                                  delivery_drops;
  logic [2:0]                                  inject_drops;
  logic                                        access_timeout;

  logic [NUM_MESH_PORTS-1:0][FLIT_WIDTH-1:0]   mesh_in_flit;
  logic [NUM_MESH_PORTS-1:0]                   mesh_in_valid;
  logic [NUM_MESH_PORTS-1:0]                   mesh_in_credit;
  logic [NUM_MESH_PORTS-1:0][FLIT_WIDTH-1:0]   mesh_out_flit;
  logic [NUM_MESH_PORTS-1:0]                   mesh_out_valid;
  logic [NUM_MESH_PORTS-1:0]                   mesh_out_credit;

  logic                                        local_push;
  logic [FLIT_WIDTH-1:0]                       local_flit;
  logic [MESH_COUNT_WIDTH-1:0]                 local_count;
  logic                                        eject_valid;
  logic [TAG_WIDTH-1:0]                        eject_tag;
  logic [INGRESS_COUNT_WIDTH-1:0]              ingress_count;
  logic [2:0]                                  drop_count;
  logic                                        eject_pulse;
  logic                                        inject_pulse;

  logic [ENTRY_BITS-1:0]                       ingress_head;
  logic                                        ingress_ready;
  logic                                        ingress_pop;
  logic [ENTRY_BITS-1:0]                       local_head;
  logic                                        local_ready;
  logic                                        local_pop;

  logic [NUM_CORES-1:0][EVENT_WIDTH-1:0]       link_event;
  logic [NUM_CORES-1:0]                        link_event_valid;
  logic [NUM_CORES-1:0]                        link_event_credit;
  logic [NUM_CORES-1:0][TAG_WIDTH-1:0]         link_tag;
  logic [NUM_CORES-1:0]                        link_tag_valid;
  logic [NUM_CORES-1:0]                        link_tag_credit;

  logic [NUM_CORES-1:0]                        cfg_req;
  logic [NUM_CORES-1:0]                        cfg_write;
  logic [NUM_CORES-1:0][CFG_ADDR_WIDTH-1:0]    cfg_addr;
  logic [NUM_CORES-1:0][DATA_WIDTH-1:0]        cfg_wdata;
  logic [NUM_CORES-1:0]                        cfg_ack;
  logic [NUM_CORES-1:0][DATA_WIDTH-1:0]        cfg_rdata;

  logic                                        ingress_request;
  logic                                        ingress_write;
  logic [INGRESS_ROW_WIDTH-1:0]                ingress_row;
  logic [DATA_WIDTH-1:0]                       ingress_write_data;
  logic                                        ingress_done;
  logic [DATA_WIDTH-1:0]                       ingress_read_data;

  logic                                        status_write;
  logic [2:0]                                  status_select;
  logic [NUM_MESH_PORTS-1:0]                   status_write_data;
  logic [DATA_WIDTH-1:0]                       status_read_data;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clock         (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  reset_sync u_register_reset (
    .clock         (reg_clk),
    .async_reset_n (reg_rst_n),
    .test_mode     (test_mode),
    .reset_n       (register_reset_n)
  );

  // Open every gate during reset, so that a simulation that starts with the
  // synchronized reset already low still clears the gated flops on clock edges
  assign resetting = !core_reset_n;

  // Root clock gates
  clock_gate u_mesh_clock_gate (
    .clock       (clk),
    .enable      (mesh_enable || resetting),
    .test_enable (scan_en),
    .gated_clock (mesh_clock)
  );

  clock_gate u_inject_clock_gate (
    .clock       (clk),
    .enable      (inject_enable || delivery_enable || resetting),
    .test_enable (scan_en),
    .gated_clock (inject_clock)
  );

  clock_gate u_ingress_clock_gate (
    .clock       (clk),
    .enable      (ingress_enable || resetting),
    .test_enable (scan_en),
    .gated_clock (ingress_clock)
  );

  clock_gate u_register_clock_gate (
    .clock       (clk),
    .enable      (register_enable || resetting),
    .test_enable (scan_en),
    .gated_clock (register_clock)
  );

  clock_gate u_status_clock_gate (
    .clock       (clk),
    .enable      (status_enable || resetting),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  // Mesh ports
  assign mesh_in_flit = {mesh_w_in_flit, mesh_s_in_flit, mesh_e_in_flit, mesh_n_in_flit};
  assign mesh_in_valid = {mesh_w_in_valid, mesh_s_in_valid, mesh_e_in_valid, mesh_n_in_valid};
  assign mesh_out_credit = {mesh_w_out_credit, mesh_s_out_credit, mesh_e_out_credit, mesh_n_out_credit};

  assign mesh_n_in_credit = mesh_in_credit[PORT_NORTH];
  assign mesh_e_in_credit = mesh_in_credit[PORT_EAST];
  assign mesh_s_in_credit = mesh_in_credit[PORT_SOUTH];
  assign mesh_w_in_credit = mesh_in_credit[PORT_WEST];

  assign mesh_n_out_flit = mesh_out_flit[PORT_NORTH];
  assign mesh_e_out_flit = mesh_out_flit[PORT_EAST];
  assign mesh_s_out_flit = mesh_out_flit[PORT_SOUTH];
  assign mesh_w_out_flit = mesh_out_flit[PORT_WEST];

  assign mesh_n_out_valid = mesh_out_valid[PORT_NORTH];
  assign mesh_e_out_valid = mesh_out_valid[PORT_EAST];
  assign mesh_s_out_valid = mesh_out_valid[PORT_SOUTH];
  assign mesh_w_out_valid = mesh_out_valid[PORT_WEST];

  // Top units start after the ingress clear
  assign running = !clear_busy;

  mesh_router u_mesh_router (
    .clk           (mesh_clock),
    .rst_n         (core_reset_n),
    .running       (running),
    .mesh_connect  (mesh_connect),
    .in_flit       (mesh_in_flit),
    .in_valid      (mesh_in_valid),
    .in_credit     (mesh_in_credit),
    .out_flit      (mesh_out_flit),
    .out_valid     (mesh_out_valid),
    .out_credit    (mesh_out_credit),
    .local_push    (local_push),
    .local_flit    (local_flit),
    .local_count   (local_count),
    .ingress_count (ingress_count),
    .eject_valid   (eject_valid),
    .eject_tag     (eject_tag),
    .eject_pulse   (eject_pulse),
    .drop_count    (drop_count),
    .clock_enable  (mesh_enable)
  );

  event_inject u_event_inject (
    .clk               (inject_clock),
    .rst_n             (core_reset_n),
    .running           (running),
    .core_enable       (core_enable),
    .link_event        (link_event),
    .link_event_valid  (link_event_valid),
    .link_event_credit (link_event_credit),
    .local_count       (local_count),
    .local_push        (local_push),
    .local_flit        (local_flit),
    .inject_pulse      (inject_pulse),
    .delivery_pop      (local_pop),
    .delivery_head     (local_head),
    .delivery_ready    (local_ready),
    .fence_drops       (inject_drops),
    .clock_enable      (inject_enable)
  );

  ingress_lookup u_ingress_lookup (
    .clk               (ingress_clock),
    .rst_n             (core_reset_n),
    .clear_busy        (clear_busy),
    .eject_valid       (eject_valid),
    .eject_tag         (eject_tag),
    .ingress_count     (ingress_count),
    .access_request    (ingress_request),
    .access_write      (ingress_write),
    .access_row        (ingress_row),
    .access_write_data (ingress_write_data),
    .access_done       (ingress_done),
    .access_read_data  (ingress_read_data),
    .delivery_pop      (ingress_pop),
    .delivery_head     (ingress_head),
    .delivery_ready    (ingress_ready),
    .clock_enable      (ingress_enable)
  );

  event_delivery u_event_delivery (
    .clk             (inject_clock),
    .rst_n           (core_reset_n),
    .running         (running),
    .core_enable     (core_enable),
    .ingress_head    (ingress_head),
    .ingress_ready   (ingress_ready),
    .ingress_pop     (ingress_pop),
    .local_head      (local_head),
    .local_ready     (local_ready),
    .local_pop       (local_pop),
    .link_tag        (link_tag),
    .link_tag_valid  (link_tag_valid),
    .link_tag_credit (link_tag_credit),
    .fence_drops     (delivery_drops),
    .clock_enable    (delivery_enable)
  );

  reg_port u_reg_port (
    .clk                (clk),
    .gated_clk          (register_clock),
    .rst_n              (core_reset_n),
    .running            (running),
    .core_enable        (core_enable),
    .reg_clk            (reg_clk),
    .reg_rst_n          (register_reset_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .ingress_request    (ingress_request),
    .ingress_write      (ingress_write),
    .ingress_row        (ingress_row),
    .ingress_write_data (ingress_write_data),
    .ingress_done       (ingress_done),
    .ingress_read_data  (ingress_read_data),
    .status_write       (status_write),
    .status_select      (status_select),
    .status_write_data  (status_write_data),
    .status_read_data   (status_read_data),
    .access_timeout     (access_timeout),
    .clock_enable       (register_enable)
  );

  top_registers u_top_registers (
    .clk           (status_clock),
    .rst_n         (core_reset_n),
    .write         (status_write),
    .select        (status_select),
    .write_data    (status_write_data),
    .read_data     (status_read_data),
    .drop_count    (drop_count),
    .flit_injected (inject_pulse),
    .flit_ejected  (eject_pulse),
    .clear_busy    (clear_busy),
    .delivery_drops (delivery_drops),
    .inject_drops  (inject_drops),
    .access_timeout (access_timeout),
    .mesh_connect  (mesh_connect),
    .core_enable   (core_enable),
    .clock_enable  (status_enable)
  );

  // Core 0
  core_router u_core0 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .array_spike_id    (array0_spike_id),
    .array_spike_valid (array0_spike_valid),
    .array_spike_ready (array0_spike_ready),
    .array_syn_word    (array0_syn_word),
    .array_syn_valid   (array0_syn_valid),
    .array_syn_ready   (array0_syn_ready),
    .link_tag          (link_tag[0]),
    .link_tag_valid    (link_tag_valid[0]),
    .link_tag_credit   (link_tag_credit[0]),
    .link_event        (link_event[0]),
    .link_event_valid  (link_event_valid[0]),
    .link_event_credit (link_event_credit[0]),
    .cfg_req           (cfg_req[0]),
    .cfg_write         (cfg_write[0]),
    .cfg_addr          (cfg_addr[0]),
    .cfg_wdata         (cfg_wdata[0]),
    .cfg_ack           (cfg_ack[0]),
    .cfg_rdata         (cfg_rdata[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  // Core 1
  core_router u_core1 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .array_spike_id    (array1_spike_id),
    .array_spike_valid (array1_spike_valid),
    .array_spike_ready (array1_spike_ready),
    .array_syn_word    (array1_syn_word),
    .array_syn_valid   (array1_syn_valid),
    .array_syn_ready   (array1_syn_ready),
    .link_tag          (link_tag[1]),
    .link_tag_valid    (link_tag_valid[1]),
    .link_tag_credit   (link_tag_credit[1]),
    .link_event        (link_event[1]),
    .link_event_valid  (link_event_valid[1]),
    .link_event_credit (link_event_credit[1]),
    .cfg_req           (cfg_req[1]),
    .cfg_write         (cfg_write[1]),
    .cfg_addr          (cfg_addr[1]),
    .cfg_wdata         (cfg_wdata[1]),
    .cfg_ack           (cfg_ack[1]),
    .cfg_rdata         (cfg_rdata[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  // Core 2
  core_router u_core2 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .array_spike_id    (array2_spike_id),
    .array_spike_valid (array2_spike_valid),
    .array_spike_ready (array2_spike_ready),
    .array_syn_word    (array2_syn_word),
    .array_syn_valid   (array2_syn_valid),
    .array_syn_ready   (array2_syn_ready),
    .link_tag          (link_tag[2]),
    .link_tag_valid    (link_tag_valid[2]),
    .link_tag_credit   (link_tag_credit[2]),
    .link_event        (link_event[2]),
    .link_event_valid  (link_event_valid[2]),
    .link_event_credit (link_event_credit[2]),
    .cfg_req           (cfg_req[2]),
    .cfg_write         (cfg_write[2]),
    .cfg_addr          (cfg_addr[2]),
    .cfg_wdata         (cfg_wdata[2]),
    .cfg_ack           (cfg_ack[2]),
    .cfg_rdata         (cfg_rdata[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  // Core 3
  core_router u_core3 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .array_spike_id    (array3_spike_id),
    .array_spike_valid (array3_spike_valid),
    .array_spike_ready (array3_spike_ready),
    .array_syn_word    (array3_syn_word),
    .array_syn_valid   (array3_syn_valid),
    .array_syn_ready   (array3_syn_ready),
    .link_tag          (link_tag[3]),
    .link_tag_valid    (link_tag_valid[3]),
    .link_tag_credit   (link_tag_credit[3]),
    .link_event        (link_event[3]),
    .link_event_valid  (link_event_valid[3]),
    .link_event_credit (link_event_credit[3]),
    .cfg_req           (cfg_req[3]),
    .cfg_write         (cfg_write[3]),
    .cfg_addr          (cfg_addr[3]),
    .cfg_wdata         (cfg_wdata[3]),
    .cfg_ack           (cfg_ack[3]),
    .cfg_rdata         (cfg_rdata[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // Top chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:NUM_CORES*CORE_SCAN_CHAINS] = '0;

endmodule
