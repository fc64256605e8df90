// ----------------------------------------------------------------------------
// dve_transform_write.v : coefficient buffer writes in scan order
// ----------------------------------------------------------------------------

module dve_transform_write (
  input               clk,
  input               rst_n,
  input               test_enable,
  input               enable,
  input               start,
  input               window,
  input  signed [9:0] coefficient,
  input               coefficient_mode,
  input  [5:0]        coefficient_index,
  input  [1:0]        block_class,
  output              coef_write,
  output [8:0]        coef_address,
  output [63:0]       coef_data,
  output [63:0]       coef_mask
);

  // Coefficients arrive in column order and are written one at a time
  // under the bit mask. Scan positions 0 to 5 share word 0 with the side
  // data, so they are held and word 0 is written whole in the slot of the
  // next block's DC coefficient, when the class of the block is known.

  // ==========================================================================
  // Scan placement
  // ==========================================================================

  // Word (bits 6:3) and slot (bits 2:0) of raster index 8v+u, mode 1 in the
  // upper half. Mode 0 follows the zigzag over (v, u). Mode 1 follows the
  // 2-4-8 scan of IEC 61834-2, listed in SCAN_248 by position (position 0 in
  // the low bits): each place of the scan over the 4 x 8 half block
  // (v mod 4, u) gives its sum coefficient and then its difference
  // coefficient.
  localparam [6*64-1:0] SCAN_248 = {
    6'd63, 6'd31, 6'd55, 6'd23, 6'd62, 6'd30, 6'd61, 6'd29,
    6'd54, 6'd22, 6'd47, 6'd15, 6'd39, 6'd7, 6'd46, 6'd14,
    6'd53, 6'd21, 6'd60, 6'd28, 6'd59, 6'd27, 6'd52, 6'd20,
    6'd45, 6'd13, 6'd38, 6'd6, 6'd37, 6'd5, 6'd44, 6'd12,
    6'd51, 6'd19, 6'd58, 6'd26, 6'd57, 6'd25, 6'd50, 6'd18,
    6'd43, 6'd11, 6'd36, 6'd4, 6'd35, 6'd3, 6'd42, 6'd10,
    6'd49, 6'd17, 6'd56, 6'd24, 6'd48, 6'd16, 6'd41, 6'd9,
    6'd34, 6'd2, 6'd40, 6'd8, 6'd33, 6'd1, 6'd32, 6'd0
  };

  function [7*128-1:0] placement_table;
    input unused;
    integer row;
    integer column;
    integer diagonal;
    integer preceding;
    integer position;
    begin
      placement_table = {7*128{1'b0}};
      for (row = 0; row < 8; row = row + 1) begin
        for (column = 0; column < 8; column = column + 1) begin
          diagonal = row + column;

          // cells on the earlier diagonals
          if (diagonal < 8)
            preceding = diagonal * (diagonal + 1) / 2;
          else
            preceding = 64 - (15 - diagonal) * (16 - diagonal) / 2;

          // odd diagonals run down the rows, even ones up
          if (diagonal % 2 == 1)
            position = preceding + row - ((diagonal < 8) ? 0 : diagonal - 7);
          else
            position = preceding + ((diagonal < 8) ? diagonal : 7) - row;
          placement_table[7*(8*row + column) +: 7] = 8 * (position / 6) + position % 6;
        end
      end
      for (position = 0; position < 64; position = position + 1)
        placement_table[7*(64 + SCAN_248[6*position +: 6]) +: 7] =
          8 * (position / 6) + position % 6;
    end
  endfunction

  localparam [7*128-1:0] PLACEMENT = placement_table(1'b0);

  wire [6:0] place = PLACEMENT[7*{coefficient_mode, coefficient_index} +: 7];
  wire [3:0] word  = place[6:3];
  wire [2:0] slot  = place[2:0];

  wire first = (coefficient_index == 6'd0);
  wire held  = (word == 4'd0);

  // Scan position 63, the last of word 10, also clears bits 59:40.
  wire tail = (word == 4'd10) & (slot == 3'd3);

  // ==========================================================================
  // Block count
  // ==========================================================================

  // Number of the block whose coefficients are arriving, counted up at each
  // DC coefficient from all ones at the start of a segment.
  reg [4:0] block;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block <= 5'd31;
    else if (start)
      block <= 5'd31;
    else if (enable & window & first)
      block <= block + 5'd1;
  end

  // ==========================================================================
  // Write register
  // ==========================================================================

  reg        write;
  reg        whole;
  reg [8:0]  address;
  reg [6:0]  groups;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write <= 1'b0;
    else
      write <= enable & window & (first ? (block != 5'd31) : ~held);
  end

  wire write_clock;

  dve_clock_gate u_write_gate (
    .clock       (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      whole   <= 1'b0;
      address <= 9'd0;
      groups  <= 7'd0;
    end
    else begin
      whole   <= first;
      address <= {block, first ? 4'd0 : word};
      if (first)
        groups <= 7'b111_1111;
      else
        groups <= {1'b1,
                   tail | (slot == 3'd5),
                   tail | (slot == 3'd4),
                   slot == 3'd3,
                   slot == 3'd2,
                   slot == 3'd1,
                   slot == 3'd0};
    end
  end

  reg        hold;
  reg [2:0]  hold_slot;
  reg        clear_tail;
  reg        value_mode;
  reg [9:0]  value;

  always @(posedge write_clock) begin
    hold       <= held;
    hold_slot  <= slot;
    clear_tail <= tail;
    value_mode <= coefficient_mode;
    value      <= coefficient;
  end

  // ==========================================================================
  // Word 0 store
  // ==========================================================================

  // Filled from the write register, one cycle after the word 0 write of the
  // block preceding has read it.
  wire [59:0] held_word;
  reg         held_mode;

  genvar index;

  generate
    for (index = 0; index < 6; index = index + 1) begin : store
      wire store_clock;

      dve_clock_gate u_store_gate (
        .clock       (clk),
        .enable      (enable & hold & (hold_slot == index)),
        .test_enable (test_enable),
        .gated_clock (store_clock)
      );

      reg [9:0] stored;

      always @(posedge store_clock)
        stored <= value;

      assign held_word[10*index +: 10] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (enable & whole)
      held_mode <= value_mode;
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  wire [19:0] upper_value = clear_tail ? 20'd0 : {value, value};

  assign coef_write   = write;
  assign coef_address = address;
  assign coef_data    = whole ? {1'b0, block_class, held_mode, held_word}
                              : {4'd0, upper_value, value, value, value, value};
  assign coef_mask    = {{4{groups[6]}},
                         {10{groups[5]}}, {10{groups[4]}}, {10{groups[3]}},
                         {10{groups[2]}}, {10{groups[1]}}, {10{groups[0]}}};

endmodule
