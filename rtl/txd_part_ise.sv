// ASTC integer sequence decode of a bit stream whose unused bits are zero.
module txd_part_ise
  import txd_decode_pkg::*;
#(
  parameter int VALUES = 64,
  parameter int VALUE_BITS = 5,
  parameter int STREAM_BITS = 96,
  parameter int RANGE_LOW = 0,
  parameter int RANGE_HIGH = 11,
  parameter int COPIES = 1
) (
  input  logic [STREAM_BITS-1:0]            stream,
  input  logic [COPIES-1:0][RANGE_HIGH:RANGE_LOW] select,  // one-hot range; copy c serves the c-th share of the values
  output logic [VALUES-1:0][VALUE_BITS-1:0] value
);

  localparam int TRIT_GROUPS = (VALUES + 4) / 5;
  localparam int QUINT_GROUPS = (VALUES + 2) / 3;
  localparam int PAD_BITS = 8 * VALUES + 16;

  // Five trits from the packed field of a trit group
  function automatic logic [9:0] trit_decode(input logic [7:0] packed_field);
    logic [4:0] low;
    logic [1:0] t0;
    logic [1:0] t1;
    logic [1:0] t2;
    logic [1:0] t3;
    logic [1:0] t4;
    if (packed_field[4:2] == 3'b111) begin
      low = {packed_field[7:5], packed_field[1:0]};
      t4 = 2'd2;
      t3 = 2'd2;
    end else begin
      low = packed_field[4:0];
      if (packed_field[6:5] == 2'b11) begin
        t4 = 2'd2;
        t3 = {1'b0, packed_field[7]};
      end else begin
        t4 = {1'b0, packed_field[7]};
        t3 = packed_field[6:5];
      end
    end
    if (low[1:0] == 2'b11) begin
      t2 = 2'd2;
      t1 = {1'b0, low[4]};
      t0 = {low[3], low[2] & !low[3]};
    end else if (low[3:2] == 2'b11) begin
      t2 = 2'd2;
      t1 = 2'd2;
      t0 = low[1:0];
    end else begin
      t2 = {1'b0, low[4]};
      t1 = low[3:2];
      t0 = {low[1], low[0] & !low[1]};
    end
    return {t4, t3, t2, t1, t0};
  endfunction

  // Three quints from the packed field of a quint group
  function automatic logic [8:0] quint_decode(input logic [6:0] packed_field);
    logic [4:0] low;
    logic [2:0] q0;
    logic [2:0] q1;
    logic [2:0] q2;
    if (packed_field[2:1] == 2'b11 && packed_field[6:5] == 2'b00) begin
      q2 = {packed_field[0], packed_field[4] & !packed_field[0], packed_field[3] & !packed_field[0]};
      q1 = 3'd4;
      q0 = 3'd4;
    end else begin
      if (packed_field[2:1] == 2'b11) begin
        q2 = 3'd4;
        low = {packed_field[4:3], ~packed_field[6:5], packed_field[0]};
      end else begin
        q2 = {1'b0, packed_field[6:5]};
        low = packed_field[4:0];
      end
      if (low[2:0] == 3'b101) begin
        q1 = 3'd4;
        q0 = {1'b0, low[4:3]};
      end else begin
        q1 = {1'b0, low[4:3]};
        q0 = low[2:0];
      end
    end
    return {q2, q1, q0};
  endfunction

  logic [STREAM_BITS+PAD_BITS-1:0] padded;

  assign padded = {{PAD_BITS{1'b0}}, stream};

  logic [TRIT_GROUPS-1:0][7:0]  trit_field;
  logic [QUINT_GROUPS-1:0][6:0] quint_field;
  logic [TRIT_GROUPS-1:0][9:0]  trit;
  logic [QUINT_GROUPS-1:0][8:0] quint;

  // CANDIDATES OF EACH RANGE
  // Every range forms its values from fixed stream positions; the chains OR in
  // the selected range only.
  for (genvar r = RANGE_LOW; r <= RANGE_HIGH; r++) begin : g_range
    localparam int BITS = int'(range_bits(5'(r)));
    localparam bit IS_TRIT = range_trit(5'(r));
    localparam bit IS_QUINT = range_quint(5'(r));

    logic [COPIES-1:0]                 selected;
    logic [TRIT_GROUPS-1:0][7:0]       trit_packed;
    logic [QUINT_GROUPS-1:0][6:0]      quint_packed;
    logic [VALUES-1:0][VALUE_BITS-1:0] candidate;
    logic [TRIT_GROUPS-1:0][7:0]       trit_picked;
    logic [QUINT_GROUPS-1:0][6:0]      quint_picked;
    logic [VALUES-1:0][VALUE_BITS-1:0] value_picked;
    logic [TRIT_GROUPS-1:0][7:0]       trit_chain;
    logic [QUINT_GROUPS-1:0][6:0]      quint_chain;
    logic [VALUES-1:0][VALUE_BITS-1:0] value_chain;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      assign selected[c] = select[c][r];
    end

    // A digit group reads the copy of its first value.
    for (genvar group = 0; group < TRIT_GROUPS; group++) begin : g_trit_pick
      assign trit_picked[group] = selected[5 * group * COPIES / VALUES] ? trit_packed[group] : '0;
    end
    for (genvar group = 0; group < QUINT_GROUPS; group++) begin : g_quint_pick
      assign quint_picked[group] = selected[3 * group * COPIES / VALUES] ? quint_packed[group] : '0;
    end
    for (genvar index = 0; index < VALUES; index++) begin : g_value_pick
      assign value_picked[index] = selected[index * COPIES / VALUES] ? candidate[index] : '0;
    end

    if (IS_TRIT) begin : g_trit
      localparam int GROUP_BITS = 5 * BITS + 8;
      for (genvar group = 0; group < TRIT_GROUPS; group++) begin : g_group
        localparam int BASE = group * GROUP_BITS;
        assign trit_packed[group] = {padded[BASE + 5 * BITS + 7], padded[BASE + 4 * BITS + 5 +: 2],
                                     padded[BASE + 3 * BITS + 4], padded[BASE + 2 * BITS + 2 +: 2],
                                     padded[BASE + BITS +: 2]};
      end
      for (genvar index = 0; index < VALUES; index++) begin : g_value
        localparam int SLOT = index % 5;
        localparam int POSITION = (index / 5) * GROUP_BITS + SLOT * BITS
                                + ((SLOT == 0) ? 0 : (SLOT == 1) ? 2 : (SLOT == 2) ? 4 : (SLOT == 3) ? 5 : 7);
        logic [1:0] digit;
        assign digit = trit[index / 5][2 * SLOT +: 2];
        if (BITS == 0) begin : g_digit
          assign candidate[index] = VALUE_BITS'(digit);
        end else begin : g_digit_low
          assign candidate[index] = VALUE_BITS'({digit, padded[POSITION +: BITS]});
        end
      end
    end else begin : g_no_trit
      assign trit_packed = '0;
    end

    if (IS_QUINT) begin : g_quint
      localparam int GROUP_BITS = 3 * BITS + 7;
      for (genvar group = 0; group < QUINT_GROUPS; group++) begin : g_group
        localparam int BASE = group * GROUP_BITS;
        assign quint_packed[group] = {padded[BASE + 3 * BITS + 5 +: 2], padded[BASE + 2 * BITS + 3 +: 2],
                                      padded[BASE + BITS +: 3]};
      end
      for (genvar index = 0; index < VALUES; index++) begin : g_value
        localparam int SLOT = index % 3;
        localparam int POSITION = (index / 3) * GROUP_BITS + SLOT * BITS
                                + ((SLOT == 0) ? 0 : (SLOT == 1) ? 3 : 5);
        logic [2:0] digit;
        assign digit = quint[index / 3][3 * SLOT +: 3];
        if (BITS == 0) begin : g_digit
          assign candidate[index] = VALUE_BITS'(digit);
        end else begin : g_digit_low
          assign candidate[index] = VALUE_BITS'({digit, padded[POSITION +: BITS]});
        end
      end
    end else begin : g_no_quint
      assign quint_packed = '0;
    end

    if (!IS_TRIT && !IS_QUINT) begin : g_plain
      for (genvar index = 0; index < VALUES; index++) begin : g_value
        assign candidate[index] = VALUE_BITS'(padded[index * BITS +: BITS]);
      end
    end

    if (r == RANGE_LOW) begin : g_first
      assign trit_chain = trit_picked;
      assign quint_chain = quint_picked;
      assign value_chain = value_picked;
    end else begin : g_next
      assign trit_chain = g_range[r - 1].trit_chain | trit_picked;
      assign quint_chain = g_range[r - 1].quint_chain | quint_picked;
      assign value_chain = g_range[r - 1].value_chain | value_picked;
    end
  end

  assign trit_field = g_range[RANGE_HIGH].trit_chain;
  assign quint_field = g_range[RANGE_HIGH].quint_chain;
  assign value = g_range[RANGE_HIGH].value_chain;

  // DIGIT DECODE
  always_comb begin
    for (int group = 0; group < TRIT_GROUPS; group++) begin
      trit[group] = trit_decode(trit_field[group]);
    end
    for (int group = 0; group < QUINT_GROUPS; group++) begin
      quint[group] = quint_decode(quint_field[group]);
    end
  end

endmodule
