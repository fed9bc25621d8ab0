// Core router partition
module core_router
  import er_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // neuron array
  input  logic [NEURON_WIDTH-1:0]    array_spike_id,
  input  logic                       array_spike_valid,
  output logic                       array_spike_ready,
  output logic [SYN_WORD_WIDTH-1:0]  array_syn_word,
  output logic                       array_syn_valid,
  input  logic                       array_syn_ready,

  // tag link from the top
  input  logic [TAG_WIDTH-1:0]       link_tag,
  input  logic                       link_tag_valid,
  output logic                       link_tag_credit,

  // event link to the top
  output logic [EVENT_WIDTH-1:0]     link_event,
  output logic                       link_event_valid,
  input  logic                       link_event_credit,

  // configuration bus
  input  logic                       cfg_req,
  input  logic                       cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]  cfg_addr,
  input  logic [DATA_WIDTH-1:0]      cfg_wdata,
  output logic                       cfg_ack,
  output logic [DATA_WIDTH-1:0]      cfg_rdata,

  // scan
  input  logic                       scan_en,
  input  logic [CORE_SCAN_CHAINS-1:0] scan_in,
  output logic [CORE_SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNT_WIDTH = $clog2(EVENT_QUEUE_DEPTH + 1);

  // gated clocks
  logic                          tag_clock;
  logic                          source_clock;
  logic                          queue_clock;
  logic                          config_clock;
  logic                          tag_path_active;
  logic                          source_path_active;
  logic                          queue_active;
  logic                          config_active;

  // unit activity
  logic                          spike_active;
  logic                          source_active;
  logic                          event_active;
  logic                          tag_queue_active;
  logic                          lookup_active;
  logic                          output_active;
  logic                          config_unit_active;

  // clear
  logic                          clear_busy;
  logic                          clear_last;
  logic [BANK_ROW_WIDTH-1:0]     clear_row;

  // spike path
  logic                          spike_valid;
  logic [NEURON_WIDTH-1:0]       spike_id;
  logic                          spike_take;
  logic                          spike_accepted_last;
  logic [COUNT_WIDTH-1:0]        event_count;
  logic                          row_valid;
  logic [BUCKET_WIDTH-1:0]       row;
  logic                          event_sent;

  // tag path
  logic                          tag_available;
  logic [TAG_WIDTH-1:0]          tag;
  logic                          tag_take;
  logic                          stall;
  logic                          match_valid;
  logic [SYN_WORD_WIDTH-1:0]     match_word;
  logic                          word_taken_last;

  // configuration accesses
  logic                          table_write;
  logic [BUCKET_WIDTH-1:0]       table_write_data;
  logic [BUCKET_INDEX_WIDTH-1:0] tag_bucket;
  logic                          tag_request;
  logic                          tag_grant;
  logic                          tag_read_done;
  logic [BUCKET_WIDTH-1:0]       tag_read_data;
  logic [SOURCE_ROW_WIDTH-1:0]   source_row;
  logic                          source_request;
  logic                          source_grant;

  // Gate each unit while it has no work
  // Keep every clock running during reset, so that flops reset at a clock edge even where rst_n was low from power-up.
  assign tag_path_active = !rst_n || lookup_active || output_active;
  assign source_path_active = !rst_n || spike_active || source_active;
  assign queue_active = !rst_n || tag_queue_active || event_active;
  assign config_active = !rst_n || config_unit_active;

  clock_gate u_tag_gate (
    .clock       (clk),
    .enable      (tag_path_active),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  clock_gate u_source_gate (
    .clock       (clk),
    .enable      (source_path_active),
    .test_enable (scan_en),
    .gated_clock (source_clock)
  );

  clock_gate u_queue_gate (
    .clock       (clk),
    .enable      (queue_active),
    .test_enable (scan_en),
    .gated_clock (queue_clock)
  );

  clock_gate u_config_gate (
    .clock       (clk),
    .enable      (config_active),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  // Spike path
  spike_input u_spike_input (
    .clk                 (source_clock),
    .rst_n               (rst_n),
    .array_spike_id      (array_spike_id),
    .array_spike_valid   (array_spike_valid),
    .array_spike_ready   (array_spike_ready),
    .clear_busy          (clear_busy),
    .clear_last          (clear_last),
    .spike_valid         (spike_valid),
    .spike_id            (spike_id),
    .spike_take          (spike_take),
    .spike_accepted_last (spike_accepted_last),
    .active              (spike_active)
  );

  source_lookup u_source_lookup (
    .clk              (source_clock),
    .rst_n            (rst_n),
    .spike_valid      (spike_valid),
    .spike_id         (spike_id),
    .spike_take       (spike_take),
    .event_count      (event_count),
    .row_valid        (row_valid),
    .row              (row),
    .clear_busy       (clear_busy),
    .clear_row        (clear_row),
    .table_request    (source_request),
    .table_write      (table_write),
    .table_row        (source_row),
    .table_write_data (table_write_data),
    .table_grant      (source_grant),
    .active           (source_active)
  );

  event_queue u_event_queue (
    .clk               (queue_clock),
    .rst_n             (rst_n),
    .row_valid         (row_valid),
    .row               (row),
    .count             (event_count),
    .link_event        (link_event),
    .link_event_valid  (link_event_valid),
    .link_event_credit (link_event_credit),
    .event_sent        (event_sent),
    .active            (event_active)
  );

  // Tag path
  tag_queue u_tag_queue (
    .clk             (queue_clock),
    .rst_n           (rst_n),
    .link_tag        (link_tag),
    .link_tag_valid  (link_tag_valid),
    .link_tag_credit (link_tag_credit),
    .tag_available   (tag_available),
    .tag             (tag),
    .tag_take        (tag_take),
    .active          (tag_queue_active)
  );

  tag_lookup u_tag_lookup (
    .clk              (tag_clock),
    .rst_n            (rst_n),
    .tag_available    (tag_available),
    .tag              (tag),
    .tag_take         (tag_take),
    .stall            (stall),
    .match_valid      (match_valid),
    .match_word       (match_word),
    .clear_busy       (clear_busy),
    .clear_row        (clear_row),
    .table_request    (tag_request),
    .table_write      (table_write),
    .table_bucket     (tag_bucket),
    .table_write_data (table_write_data),
    .table_grant      (tag_grant),
    .table_read_done  (tag_read_done),
    .table_read_data  (tag_read_data),
    .active           (lookup_active)
  );

  synapse_output u_synapse_output (
    .clk             (tag_clock),
    .rst_n           (rst_n),
    .match_valid     (match_valid),
    .match_word      (match_word),
    .stall           (stall),
    .array_syn_word  (array_syn_word),
    .array_syn_valid (array_syn_valid),
    .array_syn_ready (array_syn_ready),
    .word_taken_last (word_taken_last),
    .active          (output_active)
  );

  // Configuration and counters
  core_config u_core_config (
    .clk                 (config_clock),
    .rst_n               (rst_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .clear_busy          (clear_busy),
    .clear_last          (clear_last),
    .clear_row           (clear_row),
    .table_write         (table_write),
    .table_write_data    (table_write_data),
    .tag_bucket          (tag_bucket),
    .tag_request         (tag_request),
    .tag_grant           (tag_grant),
    .tag_read_done       (tag_read_done),
    .tag_read_data       (tag_read_data),
    .source_row          (source_row),
    .source_request      (source_request),
    .source_grant        (source_grant),
    .source_read_data    (row),
    .spike_accepted_last (spike_accepted_last),
    .event_sent          (event_sent),
    .tag_started         (tag_take),
    .word_taken_last     (word_taken_last),
    .active              (config_unit_active)
  );

  // Leave the chains to scan insertion
  assign scan_out = '0;

endmodule
