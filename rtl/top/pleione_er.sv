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

endmodule
