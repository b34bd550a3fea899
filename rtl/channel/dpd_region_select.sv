// Region of a sample from its magnitude, decoded into bank word addresses.

module dpd_region_select (
  input  logic         clk,
  input  logic [23:0]  magnitude,    // stage 3
  input  logic [743:0] thresholds,   // page of stage 3
  output logic [3:0]   even_word,    // stage 5, to the macros
  output logic [3:0]   odd_word,
  output logic         region_odd,   // stage 5
  output logic         region_last
);

  // Word masks per address bit: region k reads bank 1 at k/2 and bank 0 at
  // ceil(k/2), except region 31, whose bank 0 word stays at 15 so that no
  // carry reaches the page bits.
  function automatic logic [127:0] word_masks(input logic even_bank);
    for (int k = 0; k < 32; k++) begin
      int word;
      if (!even_bank) begin
        word = k / 2;
      end else if (k == 31) begin
        word = 15;
      end else begin
        word = (k + 1) / 2;
      end
      for (int j = 0; j < 4; j++) begin
        word_masks[32*j + k] = word[j];
      end
    end
  endfunction

  localparam logic [127:0] EVEN_MASKS = word_masks(1'b1);   // 32 bits per address bit
  localparam logic [127:0] ODD_MASKS = word_masks(1'b0);
  localparam logic [31:0]  ODD_REGIONS = 32'hAAAA_AAAA;

  logic [30:0] below;          // stage 4 thermometer
  logic [31:0] below_earlier;  // some lower threshold is above the magnitude
  logic [31:0] region_hot;

  // COMPARISONS
  always_ff @(posedge clk) begin
    for (int k = 0; k < 31; k++) begin
      below[k] <= magnitude < thresholds[24*k +: 24];
    end
  end

  // LOWEST REGION
  assign below_earlier[0] = 1'b0;
  for (genvar k = 1; k < 32; k++) begin : g_prefix
    assign below_earlier[k] = |below[k-1:0];
  end

  assign region_hot = {1'b1, below} & ~below_earlier;

  // BANK WORDS
  for (genvar j = 0; j < 4; j++) begin : g_word_bit
    assign even_word[j] = |(region_hot & EVEN_MASKS[32*j +: 32]);
    assign odd_word[j] = |(region_hot & ODD_MASKS[32*j +: 32]);
  end

  always_ff @(posedge clk) begin
    region_odd <= |(region_hot & ODD_REGIONS);
    region_last <= region_hot[31];
  end

endmodule
