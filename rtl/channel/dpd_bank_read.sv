// Coefficient banks: even regions in bank 0, odd regions in bank 1.

module dpd_bank_read (
  input  logic         read_clk,        // datapath clock
  input  logic         write_clk,       // free-running clock
  input  logic         read_enable,     // stage 4 valid
  input  logic [1:0]   read_page,       // stage 4
  input  logic [3:0]   even_word,       // stage 5
  input  logic [3:0]   odd_word,
  input  logic         region_odd,      // stage 5
  input  logic         region_last,
  input  logic [3:0]   write_enable,    // one per macro, {bank, half}
  input  logic [5:0]   write_address,
  input  logic [63:0]  write_data,
  output logic [127:0] current_set,     // stage 6, set of the region
  output logic [103:0] next_fields,     // stage 6, set of the region above
  output logic         current_last     // stage 6, region 31
);

  logic [3:0][63:0] read_data;          // macro outputs, {bank, half}
  logic [127:0]     even_set;           // stage 6
  logic [127:0]     odd_set;
  logic             odd_stage6;

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [5:0] read_address;

    if (m >= 2) begin : g_odd
      assign read_address = {read_page, odd_word};
    end else begin : g_even
      assign read_address = {read_page, even_word};
    end

    dpd_sram_64x64 u_sram (
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[m]),
      .write_clk     (write_clk),
      .write_enable  (write_enable[m]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // READ REGISTER
  // The read data is registered with no logic in front, as the macro's clock
  // to output takes a third of the cycle.
  always_ff @(posedge read_clk) begin
    even_set <= {read_data[1], read_data[0]};
    odd_set <= {read_data[3], read_data[2]};
    odd_stage6 <= region_odd;
    current_last <= region_last;
  end

  // CURRENT AND NEXT
  assign current_set = odd_stage6 ? odd_set : even_set;
  assign next_fields = odd_stage6 ? even_set[103:0] : odd_set[103:0];

endmodule
