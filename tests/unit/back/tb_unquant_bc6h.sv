// Unit harness: BC6H endpoint unquantization against model vectors.
module tb_unquant_bc6h;

  logic        is_signed;
  logic [4:0]  precision;
  logic [15:0] component;
  logic [16:0] value;
  logic [16:0] expected;

  txd_unquant_bc6h dut (
    .is_signed(is_signed),
    .precision(precision),
    .component(component),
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
    while ($fscanf(file, "%h %h %h %h\n", is_signed, precision, component, expected) == 4) begin
      #1;
      if (value === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH signed %0d precision %0d component %h: got %h expected %h",
                   is_signed, precision, component, value, expected);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
