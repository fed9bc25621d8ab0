// Pleione-ER shared sizes
package er_pkg;

  // queue sizing
  parameter int EVENT_QUEUE_DEPTH = 48;
  parameter int SPIKE_QUEUE_DEPTH = 4;
  parameter int EVENT_LINK_CREDITS = 4;
  parameter int MESH_BUFFER_DEPTH = 5;
  parameter int INGRESS_FIFO_DEPTH = 4;
  parameter int DELIVERY_FIFO_DEPTH = 6;

  // cluster shape
  parameter int NUM_CORES = 4;
  parameter int NUM_MESH_PORTS = 4;
  parameter int NUM_ROUTER_PORTS = 5;

  // router port numbers
  parameter int PORT_NORTH = 0;
  parameter int PORT_EAST = 1;
  parameter int PORT_SOUTH = 2;
  parameter int PORT_WEST = 3;
  parameter int PORT_LOCAL = 4;

  // field widths
  parameter int TAG_WIDTH = 11;
  parameter int NEURON_WIDTH = 8;
  parameter int SYN_TYPE_WIDTH = 2;
  parameter int FLIT_WIDTH = 32;
  parameter int EVENT_WIDTH = 32;
  parameter int SYN_WORD_WIDTH = 33;
  parameter int ENTRY_WIDTH = 21;
  parameter int BUCKET_WIDTH = 64;
  parameter int BUCKET_INDEX_WIDTH = 10;
  parameter int BANK_ROW_WIDTH = 9;
  parameter int SOURCE_ROW_WIDTH = 8;
  parameter int INGRESS_ROW_WIDTH = 10;
  parameter int CFG_ADDR_WIDTH = 12;
  parameter int REG_ADDR_WIDTH = 16;
  parameter int DATA_WIDTH = 32;

  // lookup window
  parameter int BUCKETS_PER_TAG = 4;
  parameter int ENTRIES_PER_BUCKET = 3;

  // table clear
  parameter int CORE_CLEAR_CYCLES = 512;
  parameter int INGRESS_CLEAR_CYCLES = 1024;

  // configuration wait bounds at the ingress table and the source table
  parameter int INGRESS_CFG_WAIT_LIMIT = 16;
  parameter int SOURCE_CFG_WAIT_LIMIT = 16;

  // core access time-out at the register port
  parameter int ACCESS_TIMEOUT_CYCLES = 4096;

  // scan chains
  parameter int CORE_SCAN_CHAINS = 4;
  parameter int TOP_SCAN_CHAINS = 21;

  // empty tag entry
  parameter logic [ENTRY_WIDTH-1:0] EMPTY_ENTRY = '1;

  // home bucket of a tag
  function automatic logic [BUCKET_INDEX_WIDTH-1:0] tag_hash(input logic [TAG_WIDTH-1:0] tag);
    return tag[9:0] ^ {5'b00000, tag[10:6]};
  endfunction

endpackage
