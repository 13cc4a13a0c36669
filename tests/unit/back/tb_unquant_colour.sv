// Unit harness: ASTC colour unquantization against model vectors.
module tb_unquant_colour;

  logic [4:0] range;
  logic [7:0] coded;
  logic [7:0] value;
  logic [7:0] expected;

  txd_unquant_colour dut (
    .range(range),
    .coded(coded),
    .value(value)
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
    while ($fscanf(file, "%h %h %h\n", range, coded, expected) == 3) begin
      #1;
      if (value === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH range %0d coded %0d: got %0d expected %0d", range, coded, value, expected);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
