// Unit harness: ASTC colour endpoint modes against model vectors.
module tb_unquant_cem;

  logic [3:0]  mode;
  logic [63:0] values;
  logic [31:0] endpoint0;
  logic [31:0] endpoint1;
  logic        hdr;
  logic        expected_hdr;
  logic [31:0] expected0;
  logic [31:0] expected1;

  txd_unquant_cem dut (
    .mode(mode),
    .values(values),
    .endpoint0(endpoint0),
    .endpoint1(endpoint1),
    .hdr(hdr)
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
    while ($fscanf(file, "%h %h %h %h %h\n", mode, values, expected_hdr, expected0, expected1) == 5) begin
      #1;
      if (hdr === expected_hdr && (hdr || (endpoint0 === expected0 && endpoint1 === expected1))) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH mode %0d values %h: got %b %h %h expected %b %h %h",
                   mode, values, hdr, endpoint0, endpoint1, expected_hdr, expected0, expected1);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
