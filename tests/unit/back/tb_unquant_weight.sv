// Unit harness: ASTC weight unquantization against model vectors.
module tb_unquant_weight;

  logic [3:0] range;
  logic [4:0] coded;
  logic [6:0] weight;
  logic [6:0] expected;

  txd_unquant_weight dut (
    .range(range),
    .coded(coded),
    .weight(weight)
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
      if (weight === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH range %0d coded %0d: got %0d expected %0d", range, coded, weight, expected);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
