// Configuration, table clear and counters
module core_config
  import er_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // configuration bus
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]     cfg_addr,
  input  logic [DATA_WIDTH-1:0]         cfg_wdata,
  output logic                          cfg_ack,
  output logic [DATA_WIDTH-1:0]         cfg_rdata,

  // table clear
  output logic                          clear_busy,
  output logic                          clear_last,
  output logic [BANK_ROW_WIDTH-1:0]     clear_row,

  // table accesses
  output logic                          table_write,
  output logic [BUCKET_WIDTH-1:0]       table_write_data,
  output logic [BUCKET_INDEX_WIDTH-1:0] tag_bucket,
  output logic                          tag_request,
  input  logic                          tag_grant,
  input  logic                          tag_read_done,
  input  logic [BUCKET_WIDTH-1:0]       tag_read_data,
  output logic [SOURCE_ROW_WIDTH-1:0]   source_row,
  output logic                          source_request,
  input  logic                          source_grant,
  input  logic [BUCKET_WIDTH-1:0]       source_read_data,

  // counted events
  input  logic                          spike_accepted_last,
  input  logic                          event_sent,
  input  logic                          tag_started,
  input  logic                          word_taken_last,

  output logic                          active
);

  localparam logic [CFG_ADDR_WIDTH-1:0] STATUS_ADDRESS = 12'hA00;
  localparam int REGISTERS = 5;
  localparam int STATUS = 0;
  localparam int SPIKE_COUNT = 1;
  localparam int EVENT_COUNT = 2;
  localparam int TAG_COUNT = 3;
  localparam int WORD_COUNT = 4;
  localparam logic [BANK_ROW_WIDTH-1:0] LAST_CLEAR_ROW = BANK_ROW_WIDTH'(CORE_CLEAR_CYCLES - 1);
  localparam int READ_DELAY = 3;

  // request register
  logic                      request_pending;
  logic                      request_write;
  logic [CFG_ADDR_WIDTH-2:0] request_address;
  logic [DATA_WIDTH-1:0]     request_data;
  logic                      tag_table;
  logic                      source_table;
  logic                      table_access;
  logic [REGISTERS-1:0]      register_select;

  // decode
  logic                      high_half;
  logic                      register_access;
  logic                      register_done;
  logic [READ_DELAY-1:0]     read_stage;
  logic                      read_done;
  logic                      access_done;
  logic [DATA_WIDTH-1:0]     status_value;
  logic [DATA_WIDTH-1:0]     register_value;
  logic [BUCKET_WIDTH-1:0]   table_row_data;
  logic [DATA_WIDTH-1:0]     read_value;

  // status and counters
  logic [DATA_WIDTH-1:0]     staging;
  logic                      low_half_loaded;
  logic                      half_error;
  logic                      reset_seen;
  logic [DATA_WIDTH-1:0]     spike_count;
  logic [DATA_WIDTH-1:0]     event_count;
  logic [DATA_WIDTH-1:0]     tag_count;
  logic [DATA_WIDTH-1:0]     word_count;
  logic                      event_sent_last;
  logic                      tag_started_last;

  // Input register, decoded on capture
  // Decide a row commit here as well. The flag that it reads cannot change before this access completes, because the
  // bus carries one access at a time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      tag_table <= 1'b0;
      source_table <= 1'b0;
      table_access <= 1'b0;
      register_select <= '0;
    end else if (cfg_req) begin
      request_write <= cfg_write;
      tag_table <= !cfg_addr[11];
      source_table <= (cfg_addr[11:9] == 3'b100);
      table_access <= (!cfg_addr[11] || cfg_addr[11:9] == 3'b100) && (!cfg_write || (cfg_addr[0] && low_half_loaded));
      for (int index = 0; index < REGISTERS; index++) begin
        register_select[index] <= (cfg_addr == STATUS_ADDRESS + CFG_ADDR_WIDTH'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_address <= cfg_addr[CFG_ADDR_WIDTH-2:0];
      request_data <= cfg_wdata;
    end
  end

  // Hold accesses while the clear runs
  assign high_half = request_address[0];
  assign register_access = request_pending && !clear_busy && !table_access;
  assign tag_request = request_pending && !clear_busy && tag_table && table_access;
  assign source_request = request_pending && !clear_busy && source_table && table_access;

  assign table_write = request_write;
  assign table_write_data = {request_data, staging};
  assign tag_bucket = request_address[BUCKET_INDEX_WIDTH:1];
  assign source_row = request_address[SOURCE_ROW_WIDTH:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (cfg_req) begin
      request_pending <= 1'b1;
    end else if (register_access || tag_grant || source_grant) begin
      request_pending <= 1'b0;
    end
  end

  // Count a source-table read from the cycle it takes its table
  // A tag-bank read ends when the lookup reports its data, which a stall of the lookup delays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[READ_DELAY-2:0], source_grant && !request_write};
    end
  end

  assign read_done = read_stage[READ_DELAY-1] || tag_read_done;
  assign register_done = register_access;
  assign access_done = register_done || read_done || ((tag_grant || source_grant) && request_write);

  // Staging register and status bits
  always_ff @(posedge clk) begin
    if (register_done && request_write && (tag_table || source_table) && !high_half) begin
      staging <= request_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half_loaded <= 1'b0;
      half_error <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      if (register_done && request_write && (tag_table || source_table) && !high_half) begin
        low_half_loaded <= 1'b1;
      end else if ((tag_grant || source_grant) && request_write) begin
        low_half_loaded <= 1'b0;
      end
      if (register_done && request_write && (tag_table || source_table) && high_half) begin
        half_error <= 1'b1;
      end else if (register_done && request_write && register_select[STATUS] && request_data[0]) begin
        half_error <= 1'b0;
      end
      if (register_done && request_write && register_select[STATUS] && request_data[1]) begin
        reset_seen <= 1'b0;
      end
    end
  end

  // Table clear
  assign clear_last = clear_busy && (clear_row == LAST_CLEAR_ROW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else if (clear_busy) begin
      clear_busy <= !clear_last;
      clear_row <= clear_row + 1'b1;
    end
  end

  // Event counters
  // Count every event a cycle late, so that no counter carry chain hangs off a late enable. A read adds the event
  // still in flight, so the value read is the same as counting in the cycle of the event. Spikes and words come
  // registered from their own units, which keeps the array pins out of this gate's enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_sent_last <= 1'b0;
      tag_started_last <= 1'b0;
    end else begin
      event_sent_last <= event_sent;
      tag_started_last <= tag_started;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_count <= '0;
      event_count <= '0;
      tag_count <= '0;
      word_count <= '0;
    end else begin
      if (spike_accepted_last) begin
        spike_count <= spike_count + 1'b1;
      end
      if (event_sent_last) begin
        event_count <= event_count + 1'b1;
      end
      if (tag_started_last) begin
        tag_count <= tag_count + 1'b1;
      end
      if (word_taken_last) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  // Select the read data
  assign status_value = {28'd0, low_half_loaded, clear_busy, reset_seen, half_error};
  assign register_value = ({DATA_WIDTH{register_select[STATUS]}} & status_value)
                        | ({DATA_WIDTH{register_select[SPIKE_COUNT]}} & (spike_count + DATA_WIDTH'(spike_accepted_last)))
                        | ({DATA_WIDTH{register_select[EVENT_COUNT]}} & (event_count + DATA_WIDTH'(event_sent_last)))
                        | ({DATA_WIDTH{register_select[TAG_COUNT]}} & (tag_count + DATA_WIDTH'(tag_started_last)))
                        | ({DATA_WIDTH{register_select[WORD_COUNT]}} & (word_count + DATA_WIDTH'(word_taken_last)));

  assign table_row_data = tag_table ? tag_read_data : source_read_data;

  always_comb begin
    if (read_done) begin
      read_value = high_half ? table_row_data[63:32] : table_row_data[31:0];
    end else if (request_write) begin
      read_value = '0;
    end else begin
      read_value = register_value;
    end
  end

  // Acknowledge register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= access_done;
      if (access_done) begin
        cfg_rdata <= read_value;
      end
    end
  end

  // Run the clock for a tag-bank read only in the cycle that the lookup reports it, since nothing here moves while
  // the read waits.
  assign active = cfg_req || request_pending || (read_stage != '0) || tag_read_done || cfg_ack || clear_busy
                || spike_accepted_last || event_sent || event_sent_last || tag_started || tag_started_last
                || word_taken_last;

endmodule
