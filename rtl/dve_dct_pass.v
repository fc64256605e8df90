// ----------------------------------------------------------------------------
// dve_dct_pass.v : one 8-point DCT pass with serial input and output
// ----------------------------------------------------------------------------

module dve_dct_pass #(
  parameter WIDTH  = 8,
  parameter SUM    = 22,
  parameter RESULT = 10,
  parameter COLUMN = 0
) (
  input                      clk,
  input                      test_enable,
  input                      enable,
  input  signed [WIDTH-1:0]  value,
  input  [2:0]               position,
  input                      mode,
  input  [2:0]               read,
  output signed [RESULT-1:0] result
);

  // Each input element is multiplied by all seven constant magnitudes in one
  // stage and accumulated into the eight sums in the next. The sums start at
  // 2048, so bits SUM-1:12 of the last sum are the result rounded half up.
  // position and mode belong to the element on value.

  // ==========================================================================
  // Constant tables
  // ==========================================================================

  // K8[u][x], row u first
  localparam [64*12-1:0] K8 = {
    12'sd1448,  12'sd1448,  12'sd1448,  12'sd1448,  12'sd1448,  12'sd1448,  12'sd1448,  12'sd1448,
    12'sd2009,  12'sd1703,  12'sd1138,  12'sd400,  -12'sd400,  -12'sd1138, -12'sd1703, -12'sd2009,
    12'sd1892,  12'sd784,  -12'sd784,  -12'sd1892, -12'sd1892, -12'sd784,   12'sd784,   12'sd1892,
    12'sd1703, -12'sd400,  -12'sd2009, -12'sd1138,  12'sd1138,  12'sd2009,  12'sd400,  -12'sd1703,
    12'sd1448, -12'sd1448, -12'sd1448,  12'sd1448,  12'sd1448, -12'sd1448, -12'sd1448,  12'sd1448,
    12'sd1138, -12'sd2009,  12'sd400,   12'sd1703, -12'sd1703, -12'sd400,   12'sd2009, -12'sd1138,
    12'sd784,  -12'sd1892,  12'sd1892, -12'sd784,  -12'sd784,   12'sd1892, -12'sd1892,  12'sd784,
    12'sd400,  -12'sd1138,  12'sd1703, -12'sd2009,  12'sd2009, -12'sd1703,  12'sd1138, -12'sd400
  };

  // K4[v][y], row v first
  localparam [16*12-1:0] K4 = {
    12'sd1448,  12'sd1448,  12'sd1448,  12'sd1448,
    12'sd1892,  12'sd784,  -12'sd784,  -12'sd1892,
    12'sd1448, -12'sd1448, -12'sd1448,  12'sd1448,
    12'sd784,  -12'sd1892,  12'sd1892, -12'sd784
  };

  // Constant of frequency and element index. Mode 1 of the column pass uses
  // K4 on the field sums (frequencies 0 to 3) and differences (4 to 7).
  function signed [11:0] constant;
    input       pairs;
    input [2:0] frequency;
    input [2:0] element;
    begin
      if (pairs) begin
        constant = K4[12*(15 - {frequency[1:0], element[2:1]}) +: 12];
        if (frequency[2] & element[0])
          constant = -constant;
      end
      else begin
        constant = K8[12*(63 - {frequency, element}) +: 12];
      end
    end
  endfunction

  // ==========================================================================
  // Products
  // ==========================================================================

  wire product_clock;

  dve_clock_gate u_product_gate (
    .clock       (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  wire signed [WIDTH+7:0]  times_181;
  wire signed [WIDTH+10:0] times_2009;
  wire signed [WIDTH+8:0]  times_473;
  wire signed [WIDTH+10:0] times_1703;
  wire signed [WIDTH+9:0]  times_569;
  wire signed [WIDTH+5:0]  times_49;
  wire signed [WIDTH+4:0]  times_25;

  dve_dct_multiples #(
    .WIDTH (WIDTH)
  ) u_multiples (
    .clk        (product_clock),
    .value      (value),
    .times_181  (times_181),
    .times_2009 (times_2009),
    .times_473  (times_473),
    .times_1703 (times_1703),
    .times_569  (times_569),
    .times_49   (times_49),
    .times_25   (times_25)
  );

  wire signed [SUM-1:0] product_1448 = times_181 <<< 3;
  wire signed [SUM-1:0] product_2009 = times_2009;
  wire signed [SUM-1:0] product_1892 = times_473 <<< 2;
  wire signed [SUM-1:0] product_1703 = times_1703;
  wire signed [SUM-1:0] product_1138 = times_569 <<< 1;
  wire signed [SUM-1:0] product_784  = times_49 <<< 4;
  wire signed [SUM-1:0] product_400  = times_25 <<< 4;

  // ==========================================================================
  // Accumulators and result bank
  // ==========================================================================

  // The sign and product choice of every sum are decoded one stage ahead
  // and registered with the products, to keep the decode and its fanout out
  // of the accumulator path. A decode bit that is the same for every
  // position and mode of its frequency is that constant, not a register.
  wire pairs = (COLUMN != 0) & mode;

  reg last;

  always @(posedge product_clock)
    last <= (position == 3'd7);

  wire bank_clock;

  dve_clock_gate u_bank_gate (
    .clock       (clk),
    .enable      (enable & last),
    .test_enable (test_enable),
    .gated_clock (bank_clock)
  );

  wire [8*RESULT-1:0] bank_values;

  // Sign and product choice of one element, as {negative, choice}: bit 7
  // is the sign, and bits 6:0 pick 400, 784, 1138, 1703, 1892, 2009 and
  // 1448, from bit 6 down.
  function [7:0] decode;
    input       paired;
    input [2:0] frequency;
    input [2:0] element;
    reg signed [11:0] factor;
    reg        [11:0] magnitude;
    begin
      factor    = constant(paired, frequency, element);
      magnitude = factor[11] ? -factor : factor;
      decode    = {factor[11],
                   magnitude == 12'd400,
                   magnitude == 12'd784,
                   magnitude == 12'd1138,
                   magnitude == 12'd1703,
                   magnitude == 12'd1892,
                   magnitude == 12'd2009,
                   magnitude == 12'd1448};
    end
  endfunction

  // Bits of the decode that take one value for every position and mode of
  // a frequency. The row pass has one mode; the column pass two.
  function [7:0] fixed_bits;
    input [2:0] frequency;
    integer pairs_mode;
    integer element;
    begin
      fixed_bits = 8'hff;
      for (pairs_mode = 0; pairs_mode < ((COLUMN != 0) ? 2 : 1); pairs_mode = pairs_mode + 1)
        for (element = 0; element < 8; element = element + 1)
          fixed_bits = fixed_bits & ~(decode(pairs_mode[0], frequency, element[2:0])
                                      ^ decode(1'b0, frequency, 3'd0));
    end
  endfunction

  genvar frequency;
  genvar decode_bit;

  generate
    for (frequency = 0; frequency < 8; frequency = frequency + 1) begin : sums
      localparam [7:0] FIXED       = fixed_bits(frequency);
      localparam [7:0] FIXED_VALUE = decode(1'b0, frequency, 3'd0);

      // A bit that varies with position or mode is registered with the
      // products; a bit that doesn't is a constant of the frequency.
      wire [7:0] element_decode = decode(pairs, frequency, position);
      wire [7:0] product_decode;

      for (decode_bit = 0; decode_bit < 8; decode_bit = decode_bit + 1) begin : decode_bits
        if (FIXED[decode_bit]) begin : fixed
          assign product_decode[decode_bit] = FIXED_VALUE[decode_bit];
        end
        else begin : staged
          reg stage;

          always @(posedge product_clock)
            stage <= element_decode[decode_bit];

          assign product_decode[decode_bit] = stage;
        end
      end

      wire       negative = product_decode[7];
      wire [6:0] choice   = product_decode[6:0];

      wire signed [SUM-1:0] term = ({SUM{choice[0]}} & product_1448)
                                 | ({SUM{choice[1]}} & product_2009)
                                 | ({SUM{choice[2]}} & product_1892)
                                 | ({SUM{choice[3]}} & product_1703)
                                 | ({SUM{choice[4]}} & product_1138)
                                 | ({SUM{choice[5]}} & product_784)
                                 | ({SUM{choice[6]}} & product_400);

      // The sum is set to 2048 as its last term goes to the bank, so the
      // restart stays off the adder input. The sign enters as inverted term
      // bits and a carry in.
      reg  signed [SUM-1:0] sum;
      wire signed [SUM-1:0] next = sum + (term ^ {SUM{negative}}) + negative;

      always @(posedge product_clock)
        sum <= last ? 2048 : next;

      reg signed [RESULT-1:0] bank;

      always @(posedge bank_clock)
        bank <= next[SUM-1:12];

      assign bank_values[RESULT*frequency +: RESULT] = bank;
    end
  endgenerate

  assign result = bank_values[RESULT*read +: RESULT];

endmodule
