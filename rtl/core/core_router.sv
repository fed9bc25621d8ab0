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

endmodule
