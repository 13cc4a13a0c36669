// Unit harness: output conversion of one texel against model vectors.
module tb_fill_convert;
  import txd_lane_pkg::*;

  logic [2:0]                          kind;
  logic [CHANNELS*VALUE_BITS-1:0]      value;
  logic                                zero;
  logic [63:0]                         texel;
  logic [63:0]                         expected;

  txd_fill_convert dut (
    .kind(output_kind_e'(kind)),
    .value(value),
    .zero(zero),
    .texel(texel)
  );

  initial begin
    int file;
    int passed;
    int failed;
    string path;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h\n", kind, value, zero, expected) == 4) begin
      #1;
      if (texel === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH kind %0d value %h zero %0d: got %h expected %h", kind, value, zero, texel, expected);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
