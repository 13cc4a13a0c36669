// BC6H endpoint unquantization of one component to the 17-bit interpolation range.
module txd_unquant_bc6h (
  input  logic        is_signed,
  input  logic [4:0]  precision,   // endpoint bits of the mode, 6 to 16
  input  logic [15:0] component,
  output logic [16:0] value        // two's complement
);

  logic        negative;
  logic [4:0]  shift;
  logic [15:0] all_ones;
  logic [15:0] signed_limit;
  logic [15:0] base;
  logic [16:0] scaled;
  logic [16:0] unsigned_value;
  logic [16:0] signed_value;

  // Adding half a step and shifting right by the precision leaves the low bits of the
  // value empty, so the rounding term is a single bit below the shifted component. A
  // negative component c gives -((-c << k) + r) = ((c - 1) << k) + r for the same k and r,
  // which needs one decrement where negation would need two.
  assign negative = is_signed && component[15];
  assign shift = 5'd16 - precision;
  assign base = negative ? component - 16'd1 : component;
  assign scaled = ({base[15], base} << shift) | (17'h08000 >> precision);

  // UNSIGNED
  assign all_ones = 16'hffff >> shift;

  always_comb begin
    if (precision >= 5'd15) begin
      unsigned_value = {1'b0, component};
    end else if (component == 16'd0) begin
      unsigned_value = 17'd0;
    end else if (component == all_ones) begin
      unsigned_value = 17'h0ffff;
    end else begin
      unsigned_value = scaled;
    end
  end

  // SIGNED
  // Magnitudes from 2^(p-1) - 1 up saturate to 0x7fff.
  assign signed_limit = all_ones >> 1;

  always_comb begin
    if (precision == 5'd16) begin
      signed_value = {component[15], component};
    end else if (component == 16'd0) begin
      signed_value = 17'd0;
    end else if (!negative && component >= signed_limit) begin
      signed_value = 17'h07fff;
    end else if (negative && signed'(component) <= -signed'(signed_limit)) begin
      signed_value = 17'h18001;
    end else begin
      signed_value = scaled;
    end
  end

  assign value = is_signed ? signed_value : unsigned_value;

endmodule
