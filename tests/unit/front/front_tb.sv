// Unit bench of the decode front end: sequencer, extractor and partition unit.
module front_tb;
  import txd_pkg::*;
  import txd_decode_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // BLOCK PORT
  logic         blk_accept = 1'b0;
  logic [5:0]   blk_slot = '0;
  logic [3:0]   blk_tile = '0;
  logic [2:0]   blk_id = '0;
  logic [127:0] l1_blk_data = '0;
  logic [5:0]   l1_blk_format = '0;

  // RING ACCESS PORT
  logic         ucode_access_valid = 1'b0;
  logic         ucode_access_write = 1'b0;
  logic [6:0]   ucode_access_address = '0;
  logic [63:0]  ucode_access_data = '0;
  logic         ucode_access_done;
  logic [63:0]  ucode_read_data;

  // MICROCODE SRAM
  logic         ucode_enable;
  logic         ucode_write;
  logic [6:0]   ucode_address;
  logic [63:0]  ucode_write_data;
  logic [63:0]  ucode_data;

  // PIPELINE
  logic                        d00_valid;
  logic [127:0]                d00_block;
  logic                        d01_valid;
  logic                        d02_word_valid;
  logic [1:0]                  d02_word_index;
  logic                        d02_copy;
  logic [1:0]                  d02_view_rep0;
  logic [1:0]                  d02_view_rep1;
  logic [1:0]                  d02_view_rep2;
  operation_t [OPERATIONS-1:0] d02_operation;
  config_t                     d02_config;
  logic [RAW_BITS-1:0]         d03_raw;
  logic                        d06_valid;
  config_t                     d06_config;
  logic [3:0][3:0]             d06_cem;
  logic [4:0]                  d06_colour_count;
  logic [4:0]                  d06_colour_range;
  logic [6:0]                  d06_colour_length;
  logic [1:0]                  d06_component;
  fields_t                     d07_fields;
  partition_t                  d08_partition;

  txd_seq u_seq (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .blk_transfer(blk_accept),
    .blk_accept(blk_accept),
    .blk_slot(blk_slot),
    .blk_tile(blk_tile),
    .blk_id(blk_id),
    .l1_blk_data(l1_blk_data),
    .l1_blk_format(l1_blk_format),
    .ucode_access_valid(ucode_access_valid),
    .ucode_access_write(ucode_access_write),
    .ucode_access_address(ucode_access_address),
    .ucode_access_data(ucode_access_data),
    .ucode_access_done(ucode_access_done),
    .ucode_read_data(ucode_read_data),
    .ucode_enable(ucode_enable),
    .ucode_write(ucode_write),
    .ucode_address(ucode_address),
    .ucode_write_data(ucode_write_data),
    .ucode_data(ucode_data),
    .d00_valid(d00_valid),
    .d00_block(d00_block),
    .d01_valid(d01_valid),
    .d02_word_valid(d02_word_valid),
    .d02_word_index(d02_word_index),
    .d02_copy(d02_copy),
    .d02_view_rep0(d02_view_rep0),
    .d02_view_rep1(d02_view_rep1),
    .d02_view_rep2(d02_view_rep2),
    .d02_operation(d02_operation),
    .d02_config(d02_config)
  );

  txd_extract u_extract (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .d00_block(d00_block),
    .d01_valid(d01_valid),
    .d02_word_valid(d02_word_valid),
    .d02_word_index(d02_word_index),
    .d02_copy(d02_copy),
    .d02_view_rep0(d02_view_rep0),
    .d02_view_rep1(d02_view_rep1),
    .d02_view_rep2(d02_view_rep2),
    .d02_operation(d02_operation),
    .d02_config(d02_config),
    .d03_raw(d03_raw),
    .d06_valid(d06_valid),
    .d06_config(d06_config),
    .d06_cem(d06_cem),
    .d06_colour_count(d06_colour_count),
    .d06_colour_range(d06_colour_range),
    .d06_colour_length(d06_colour_length),
    .d06_component(d06_component)
  );

  txd_part u_part (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .d03_raw(d03_raw),
    .d06_valid(d06_valid),
    .d06_config(d06_config),
    .d06_cem(d06_cem),
    .d06_colour_count(d06_colour_count),
    .d06_colour_range(d06_colour_range),
    .d06_colour_length(d06_colour_length),
    .d06_component(d06_component),
    .d07_fields(d07_fields),
    .d08_partition(d08_partition)
  );

  txd_sram_ucode u_ucode (
    .clk(clk),
    .enable(ucode_enable),
    .write(ucode_write),
    .address(ucode_address),
    .write_data(ucode_write_data),
    .read_data(ucode_data)
  );

  // MICROCODE LOAD OVER THE ACCESS PORT
  // The port protocol of the ring node: hold valid until done, drop it in the
  // cycle after done.
  int access_errors = 0;

  // Inputs change on the falling edge, away from the flip-flops and the clock gate latches.
  task automatic ucode_access(input logic write, input logic [6:0] address, input logic [63:0] data,
                              output logic [63:0] read_word);
    @(negedge clk);
    ucode_access_valid = 1'b1;
    ucode_access_write = write;
    ucode_access_address = address;
    ucode_access_data = data;
    do begin
      @(negedge clk);
    end while (!ucode_access_done);
    read_word = ucode_read_data;
    @(posedge clk);
    @(negedge clk);
    ucode_access_valid = 1'b0;
  endtask

  // OUTPUT
  int output_file;
  int blocks_out = 0;

  always @(posedge clk) begin
    if (d07_fields.valid) begin
      $fdisplay(output_file, "F %0d %h", $time / 10, d07_fields);
    end
    if (d08_partition.valid) begin
      $fdisplay(output_file, "P %0d %h", $time / 10, d08_partition);
      blocks_out++;
    end
  end

  // STIMULUS
  initial begin
    string         vector_name;
    string         ucode_name;
    string         output_name;
    int            vector_file;
    int            count;
    int            gap;
    int            format_code;
    int            tile;
    int            slot;
    int            id;
    logic [127:0]  data;
    logic [63:0]   image [128];
    logic [63:0]   read_word;
    int            blocks_in;

    if (!$value$plusargs("vectors=%s", vector_name)) begin
      $fatal(1, "no +vectors=");
    end
    if (!$value$plusargs("ucode=%s", ucode_name)) begin
      $fatal(1, "no +ucode=");
    end
    if (!$value$plusargs("output=%s", output_name)) begin
      $fatal(1, "no +output=");
    end
    output_file = $fopen(output_name, "w");
    $fdisplay(output_file, "B %0d %0d", $bits(fields_t), $bits(partition_t));
    $readmemh(ucode_name, image);

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_sync_n = 1'b1;

    if ($test$plusargs("ring_load")) begin
      for (int address = 0; address < 128; address++) begin
        ucode_access(1'b1, 7'(address), image[address], read_word);
      end
      for (int address = 0; address < 128; address++) begin
        ucode_access(1'b0, 7'(address), 64'd0, read_word);
        if (read_word !== image[address]) begin
          access_errors++;
        end
      end
      $fdisplay(output_file, "R %0d", access_errors);
    end else begin
      for (int address = 0; address < 128; address++) begin
        u_ucode.u_ram.memory[address] = image[address];
      end
    end

    vector_file = $fopen(vector_name, "r");
    blocks_in = 0;
    while (!$feof(vector_file)) begin
      count = $fscanf(vector_file, "%d %h %h %h %h %h\n", gap, format_code, tile, slot, id, data);
      if (count != 6) begin
        break;
      end
      @(negedge clk);
      blk_accept = 1'b1;
      l1_blk_format = 6'(format_code);
      blk_tile = 4'(tile);
      blk_slot = 6'(slot);
      blk_id = 3'(id);
      l1_blk_data = data;
      @(negedge clk);
      blk_accept = 1'b0;
      l1_blk_data = {4{$urandom}};
      l1_blk_format = 6'($urandom);
      repeat (2 + gap) @(negedge clk);
      blocks_in++;
    end
    repeat (20) @(posedge clk);
    $fdisplay(output_file, "E %0d %0d", blocks_in, blocks_out);
    $fclose(output_file);
    $finish;
  end

endmodule
