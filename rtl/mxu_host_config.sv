module mxu_host_config
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] write_data,
  input  logic        write_window,
  input  logic        write_words,
  input  logic        write_width,
  input  logic        write_height,
  input  logic        write_shift,

  output logic        window,
  output logic [5:0]  words,
  output logic [10:0] width,
  output logic [10:0] height,
  output logic [4:0]  shift,

  output logic        next_window,
  output logic [5:0]  next_words,
  output logic [10:0] next_width,
  output logic [10:0] next_height,
  output logic [4:0]  next_shift,
  output logic        next_legal
);

  logic       depth_legal;
  logic       width_legal;
  logic [8:0] height_factor;
  logic [8:0] quarter_factor;
  logic [8:0] words_factor;
  logic [8:0] other_factors;
  logic [8:0] written_factor;
  logic       image_fits;

  // factors and products above 256 are held as 511, since any of them makes the image too large
  function automatic logic [8:0] clip(input logic [17:0] value);
    return (value > 18'd256) ? 9'd511 : value[8:0];
  endfunction

  // A product within 256 has a factor of at most 16, which a 5-bit by 9-bit multiplier takes.
  // Both orders are formed at once, and the choice comes after the multipliers.
  function automatic logic [8:0] product(input logic [8:0] first, input logic [8:0] second);
    if (first <= 9'd16) begin
      return clip(18'(first[4:0]) * 18'(second));
    end else if (second <= 9'd16) begin
      return clip(18'(second[4:0]) * 18'(first));
    end
    return 9'd511;
  endfunction

  // largest factor whose product with the given one is within 256
  function automatic logic [8:0] quotient(input logic [4:0] factor);
    case (factor)
      5'd1:    return 9'd256;
      5'd2:    return 9'd128;
      5'd3:    return 9'd85;
      5'd4:    return 9'd64;
      5'd5:    return 9'd51;
      5'd6:    return 9'd42;
      5'd7:    return 9'd36;
      5'd8:    return 9'd32;
      5'd9:    return 9'd28;
      5'd10:   return 9'd25;
      5'd11:   return 9'd23;
      5'd12:   return 9'd21;
      5'd13:   return 9'd19;
      5'd14:   return 9'd18;
      5'd15:   return 9'd17;
      5'd16:   return 9'd16;
      default: return 9'd511;
    endcase
  endfunction

  // values after a write in its data phase
  assign next_window = write_window ? write_data[0] : window;
  assign next_words = write_words ? write_data[5:0] : words;
  assign next_width = write_width ? write_data[10:0] : width;
  assign next_height = write_height ? write_data[10:0] : height;
  assign next_shift = write_shift ? write_data[4:0] : shift;

  // legal configuration
  assign depth_legal = next_window ? ((next_words >= 6'd1) & (next_words <= 6'd3)) : ((next_words >= 6'd4) & (next_words <= 6'd32));
  assign width_legal = (next_width != '0) & (next_width[1:0] == 2'b00) & ((next_width % 11'(PIXELS)) == '0);

  // image size, H x W x N <= 1024 counted in quarter widths against 256
  // Only one register can be in its data phase. The product of the other two comes from the registers,
  // and the written factor meets only a table and comparators on its way from the bus.
  assign height_factor = clip(18'(height));
  assign quarter_factor = width[10:2];
  assign words_factor = 9'(words);

  always_comb begin
    if (write_height) begin
      other_factors = product(quarter_factor, words_factor);
      written_factor = clip(18'(next_height));
    end else if (write_width) begin
      other_factors = product(height_factor, words_factor);
      written_factor = next_width[10:2];
    end else begin
      other_factors = product(height_factor, quarter_factor);
      written_factor = 9'(next_words);
    end
  end

  assign image_fits = ((written_factor <= 9'd16) & (other_factors <= quotient(written_factor[4:0])))
                    | ((other_factors <= 9'd16) & (written_factor <= quotient(other_factors[4:0])));

  assign next_legal = depth_legal & width_legal & (next_height != '0) & image_fits;

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 1'b0;
      words <= 6'd4;
      width <= 11'd4;
      height <= 11'd1;
      shift <= 5'd0;
    end else begin
      window <= next_window;
      words <= next_words;
      width <= next_width;
      height <= next_height;
      shift <= next_shift;
    end
  end

endmodule
