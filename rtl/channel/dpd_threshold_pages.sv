// Region thresholds of the four pages, held in clock-gated registers.

module dpd_threshold_pages (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         write_enable,
  input  logic [1:0]   write_page,
  input  logic [4:0]   write_index,   // 31 matches no word and is ignored
  input  logic [23:0]  write_data,
  input  logic [1:0]   read_page,
  output logic [743:0] thresholds     // 31 words of read_page
);

  for (genvar k = 0; k < 31; k++) begin : g_word
    logic [3:0][23:0] page_word;

    // STORAGE
    // The words have no reset, so they keep their values through a main reset.
    for (genvar p = 0; p < 4; p++) begin : g_page
      logic        word_enable;
      logic        word_clk;
      logic [23:0] word;

      assign word_enable = write_enable && write_page == 2'(p) && write_index == 5'(k);

      dpd_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_data;
      end

      assign page_word[p] = word;
    end

    // PAGE SELECT
    assign thresholds[24*k +: 24] = page_word[read_page];
  end

endmodule
