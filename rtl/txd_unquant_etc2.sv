// ETC2 colour palette: subblock colours with modifiers, T and H paint colours, planar O, H and V.
module txd_unquant_etc2
  import txd_decode_pkg::*;
(
  input  logic [3:0]        mode,
  input  logic [10:0][7:0]  field,     // bytes 0 to 10 of the d07 endpoint bundle
  input  logic              opaque,
  output logic [7:0][31:0]  palette,   // RGBA8, R at bits 7:0
  output logic [2:0][23:0]  planar     // planar O, H and V as RGB8
);

  logic [2:0][7:0] first;
  logic [2:0][7:0] second;
  logic [1:0][2:0][7:0] base;
  logic [1:0][2:0] table_index;
  logic [7:0] small_step [2];
  logic [7:0] large_step [2];
  logic [3:0][2:0][7:0] paint;
  logic [2:0] distance_index;
  logic [6:0] distance;

  // BASE COLOURS
  for (genvar c = 0; c < 3; c++) begin : g_base
    assign first[c] = (mode == ETC2_DIFFERENTIAL) ? {field[c][4:0], field[c][4:2]} : {field[c][3:0], field[c][3:0]};
    assign second[c] = (mode == ETC2_DIFFERENTIAL) ? {field[3+c][4:0], field[3+c][4:2]} : {field[3+c][3:0], field[3+c][3:0]};
  end

  // INDIVIDUAL AND DIFFERENTIAL
  assign base[0] = first;
  assign base[1] = second;
  assign table_index[0] = field[9][2:0];
  assign table_index[1] = field[10][2:0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (table_index[s])
        3'd0: begin
          small_step[s] = 8'd2;
          large_step[s] = 8'd8;
        end
        3'd1: begin
          small_step[s] = 8'd5;
          large_step[s] = 8'd17;
        end
        3'd2: begin
          small_step[s] = 8'd9;
          large_step[s] = 8'd29;
        end
        3'd3: begin
          small_step[s] = 8'd13;
          large_step[s] = 8'd42;
        end
        3'd4: begin
          small_step[s] = 8'd18;
          large_step[s] = 8'd60;
        end
        3'd5: begin
          small_step[s] = 8'd24;
          large_step[s] = 8'd80;
        end
        3'd6: begin
          small_step[s] = 8'd33;
          large_step[s] = 8'd106;
        end
        default: begin
          small_step[s] = 8'd47;
          large_step[s] = 8'd183;
        end
      endcase
      // punch-through blocks with the opaque bit clear drop the small modifier
      if (!opaque) begin
        small_step[s] = 8'd0;
      end
    end
  end

  // T AND H PAINT COLOURS
  // In H mode bit 0 of the distance index is the order of the two base colours, which
  // the partition unit has already put there.
  assign distance_index = field[6][2:0];

  always_comb begin
    case (distance_index)
      3'd0: distance = 7'd3;
      3'd1: distance = 7'd6;
      3'd2: distance = 7'd11;
      3'd3: distance = 7'd16;
      3'd4: distance = 7'd23;
      3'd5: distance = 7'd32;
      3'd6: distance = 7'd41;
      default: distance = 7'd64;
    endcase
  end

  for (genvar c = 0; c < 3; c++) begin : g_paint
    assign paint[0][c] = (mode == ETC2_T) ? first[c] : add_clamp(first[c], 10'(distance));
    assign paint[1][c] = (mode == ETC2_T) ? add_clamp(second[c], 10'(distance)) : add_clamp(first[c], -10'(distance));
    assign paint[2][c] = (mode == ETC2_T) ? second[c] : add_clamp(second[c], 10'(distance));
    assign paint[3][c] = add_clamp(second[c], -10'(distance));
  end

  // PALETTE
  logic [7:0][31:0] subblock_palette;
  logic [7:0][31:0] paint_palette;
  logic [7:0][31:0] planar_palette;

  for (genvar s = 0; s < 2; s++) begin : g_subblock
    for (genvar c = 0; c < 3; c++) begin : g_channel
      assign subblock_palette[4*s][8*c +: 8] = add_clamp(base[s][c], 10'(small_step[s]));
      assign subblock_palette[4*s+1][8*c +: 8] = add_clamp(base[s][c], 10'(large_step[s]));
      assign subblock_palette[4*s+2][8*c +: 8] = add_clamp(base[s][c], -10'(small_step[s]));
      assign subblock_palette[4*s+3][8*c +: 8] = add_clamp(base[s][c], -10'(large_step[s]));
    end
    for (genvar i = 0; i < 4; i++) begin : g_alpha
      assign subblock_palette[4*s+i][31:24] = 8'hff;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_paint_entry
    if (i < 4) begin : g_used
      assign paint_palette[i] = {8'hff, paint[i][2], paint[i][1], paint[i][0]};
    end else begin : g_unused
      assign paint_palette[i] = 32'd0;
    end
  end

  // Planar colours are 6 bits, green 7 bits.
  for (genvar i = 0; i < 8; i++) begin : g_planar
    if (i < 3) begin : g_used
      assign planar[i] = {field[3*i+2][5:0], field[3*i+2][5:4], field[3*i+1][6:0], field[3*i+1][6],
                          field[3*i][5:0], field[3*i][5:4]};
      assign planar_palette[i] = {8'hff, planar[i]};
    end else begin : g_unused
      assign planar_palette[i] = 32'd0;
    end
  end

  always_comb begin
    case (mode)
      ETC2_INDIVIDUAL, ETC2_DIFFERENTIAL: palette = subblock_palette;
      ETC2_T, ETC2_H: palette = paint_palette;
      default: palette = planar_palette;
    endcase

    // index 2 is transparent black in punch-through blocks with the opaque bit clear
    if (!opaque && mode != ETC2_PLANAR) begin
      palette[2] = 32'd0;
      palette[6] = 32'd0;
    end
  end

  function automatic logic [7:0] add_clamp(input logic [7:0] value, input logic [9:0] offset);
    logic [9:0] sum;
    logic [7:0] result;
    sum = 10'(value) + offset;
    if (sum[9]) begin
      result = 8'd0;
    end else if (sum[8]) begin
      result = 8'hff;
    end else begin
      result = sum[7:0];
    end
    return result;
  endfunction


endmodule
