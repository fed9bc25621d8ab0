// Tag table lookup
module tag_lookup
  import er_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // tag queue head
  input  logic                          tag_available,
  input  logic [TAG_WIDTH-1:0]          tag,
  output logic                          tag_take,

  // output stage
  input  logic                          stall,
  output logic                          match_valid,
  output logic [SYN_WORD_WIDTH-1:0]     match_word,

  // table clear
  input  logic                          clear_busy,
  input  logic [BANK_ROW_WIDTH-1:0]     clear_row,

  // configuration access
  input  logic                          table_request,
  input  logic                          table_write,
  input  logic [BUCKET_INDEX_WIDTH-1:0] table_bucket,
  input  logic [BUCKET_WIDTH-1:0]       table_write_data,
  output logic                          table_grant,
  output logic                          table_read_done,
  output logic [BUCKET_WIDTH-1:0]       table_read_data,

  output logic                          active
);

  localparam int BANKS = 2;
  localparam int SLOT_WIDTH = 1 + NEURON_WIDTH + SYN_TYPE_WIDTH;
  localparam logic [1:0] LAST_OFFSET = 2'(BUCKETS_PER_TAG - 1);

  // lookup head
  logic                          head_valid;
  logic [TAG_WIDTH-1:0]          head_tag;
  logic [BUCKET_INDEX_WIDTH-1:0] head_hash;
  logic [1:0]                    head_offset;
  logic                          issue;
  logic [BUCKET_INDEX_WIDTH-1:0] issue_bucket;

  // stages behind the head
  logic                          address_valid;
  logic                          address_bank;
  logic [TAG_WIDTH-1:0]          address_tag;
  logic                          memory_valid;
  logic                          memory_bank;
  logic [TAG_WIDTH-1:0]          memory_tag;
  logic                          data_valid;
  logic                          data_bank;
  logic [TAG_WIDTH-1:0]          data_tag;

  // banks
  logic [BANKS-1:0]              bank_issue;
  logic [BANKS-1:0]              bank_grant;
  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0]              bank_read;
  logic [BANKS-1:0]              bank_config_read;
  logic [BANK_ROW_WIDTH-1:0]     bank_address [BANKS];
  logic [BUCKET_WIDTH-1:0]       bank_data [BANKS];
  logic [BUCKET_WIDTH-1:0]       bank_output [BANKS];
  logic [BUCKET_WIDTH-1:0]       bank_read_data [BANKS];
  logic [BANKS-1:0]              config_read_done;
  logic [BUCKET_WIDTH-1:0]       config_read_data [BANKS];

  // compare
  logic [BUCKET_WIDTH-1:0]       bucket;
  logic [ENTRIES_PER_BUCKET-1:0] hit;
  logic [SYN_WORD_WIDTH-1:0]     word;

  // Take the next tag at the end of offset 3
  assign tag_take = tag_available && !clear_busy && !stall && (!head_valid || head_offset == LAST_OFFSET);
  assign issue = head_valid && !stall;
  assign issue_bucket = head_hash + BUCKET_INDEX_WIDTH'(head_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_offset <= '0;
    end else if (tag_take) begin
      head_valid <= 1'b1;
      head_offset <= '0;
    end else if (issue) begin
      head_valid <= (head_offset != LAST_OFFSET);
      head_offset <= head_offset + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_take) begin
      head_tag <= tag;
      head_hash <= tag_hash(tag);
    end
  end

  // Advance the stage flags unless stalled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      memory_valid <= 1'b0;
      data_valid <= 1'b0;
      address_bank <= 1'b0;
      memory_bank <= 1'b0;
      data_bank <= 1'b0;
    end else if (!stall) begin
      address_valid <= issue;
      memory_valid <= address_valid;
      data_valid <= memory_valid;
      if (issue) begin
        address_bank <= issue_bucket[0];
      end
      if (address_valid) begin
        memory_bank <= address_bank;
      end
      if (memory_valid) begin
        data_bank <= memory_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (issue) begin
        address_tag <= head_tag;
      end
      if (address_valid) begin
        memory_tag <= address_tag;
      end
      if (memory_valid) begin
        data_tag <= memory_tag;
      end
    end
  end

  // Grant free bank slots to configuration
  // Any three issues in a row read both banks, so an access takes its bank by the third unstalled cycle. A read
  // that takes the bank is performed in the first unstalled cycle after, as the lookup's reads are.
  assign table_grant = |bank_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    assign bank_issue[bank] = issue && (issue_bucket[0] == 1'(bank));
    assign bank_grant[bank] = table_request && (table_bucket[0] == 1'(bank)) && !bank_issue[bank] && !stall;

    // Address register at the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_read[bank] <= 1'b0;
        bank_config_read[bank] <= 1'b0;
      end else if (!stall) begin
        bank_enable[bank] <= clear_busy || bank_issue[bank] || bank_grant[bank];
        bank_write[bank] <= clear_busy || (bank_grant[bank] && table_write);
        bank_read[bank] <= bank_issue[bank] || (bank_grant[bank] && !table_write);
        bank_config_read[bank] <= bank_grant[bank] && !table_write;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_busy) begin
        bank_address[bank] <= clear_row;
        bank_data[bank] <= '1;
      end else if (bank_issue[bank]) begin
        bank_address[bank] <= issue_bucket[BUCKET_INDEX_WIDTH-1:1];
      end else if (bank_grant[bank]) begin
        bank_address[bank] <= table_bucket[BUCKET_INDEX_WIDTH-1:1];
        bank_data[bank] <= table_write_data;
      end
    end

    // Gate the macro enable with the stall, so that a held read is not repeated and the outputs keep their bucket.
    sram_512x64 u_bank (
      .clock        (clk),
      .enable       (bank_enable[bank] && !stall),
      .write_enable (bank_write[bank]),
      .read_enable  (bank_read[bank]),
      .address      (bank_address[bank]),
      .write_data   (bank_data[bank]),
      .read_data    (bank_output[bank])
    );

    // Read data register beside the pins
    always_ff @(posedge clk) begin
      if (!stall && memory_valid && memory_bank == 1'(bank)) begin
        bank_read_data[bank] <= bank_output[bank];
      end
    end

    // Capture configuration reads in their own register, because a stall can freeze the read data register.
    // The outputs keep a read until the bank is next enabled, which is in an unstalled cycle after the one that
    // shows them, so the capture needs no stall term.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        config_read_done[bank] <= 1'b0;
      end else begin
        config_read_done[bank] <= bank_config_read[bank] && !stall;
      end
    end

    always_ff @(posedge clk) begin
      if (config_read_done[bank]) begin
        config_read_data[bank] <= bank_output[bank];
      end
    end

  end

  // Tell the configuration unit that the read data is in its register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_done <= 1'b0;
    end else begin
      table_read_done <= |config_read_done;
    end
  end

  assign table_read_data = config_read_data[table_bucket[0]];

  // Compare the three entries with the tag
  assign bucket = bank_read_data[data_bank];

  always_comb begin
    for (int entry = 0; entry < ENTRIES_PER_BUCKET; entry++) begin
      hit[entry] = (bucket[entry*ENTRY_WIDTH +: ENTRY_WIDTH] != EMPTY_ENTRY)
                && (bucket[entry*ENTRY_WIDTH + NEURON_WIDTH + SYN_TYPE_WIDTH +: TAG_WIDTH] == data_tag);
      word[entry*SLOT_WIDTH +: SLOT_WIDTH] = hit[entry]
                                           ? {1'b1, bucket[entry*ENTRY_WIDTH +: NEURON_WIDTH + SYN_TYPE_WIDTH]}
                                           : '0;
    end
  end

  // Match register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (!stall) begin
      match_valid <= data_valid && (hit != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && data_valid && hit != '0) begin
      match_word <= word;
    end
  end

  assign active = clear_busy || tag_available || table_request || head_valid || address_valid
                || memory_valid || data_valid || match_valid || (bank_enable != '0)
                || (config_read_done != '0) || table_read_done;

endmodule
