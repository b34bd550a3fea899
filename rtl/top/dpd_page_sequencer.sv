// Page-swap sequencer: active, armed and guarded pages, swapped at the frame strobe.

module dpd_page_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        frame_strobe,     // pin
  input  logic        arm,
  input  logic [1:0]  arm_page,

  output logic        strobe_station,   // strobe at the first input station
  output logic [1:0]  active_page,
  output logic        armed,
  output logic [1:0]  armed_page,
  output logic        guarded,
  output logic [3:0]  page_in_use,
  output logic [17:0] page_status
);

  localparam logic [5:0] GUARD_CYCLES = 6'd32;

  logic [1:0] previous_page;
  logic [5:0] guard_count;
  logic       swap;

  // STATION
  always_ff @(posedge clk) begin
    strobe_station <= frame_strobe;
  end

  // SWAP
  // The samples that stood at the pins with the strobe are in the first
  // station now, and take the armed page at the second.
  assign swap = strobe_station & armed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_page   <= '0;
      armed         <= 1'b0;
      armed_page    <= '0;
      previous_page <= '0;
      guard_count   <= '0;
    end else begin
      if (arm) begin
        armed      <= 1'b1;
        armed_page <= arm_page;
      end else if (swap) begin
        armed <= 1'b0;
      end

      if (swap) begin
        active_page   <= armed_page;
        previous_page <= active_page;
        guard_count   <= GUARD_CYCLES;
      end else if (guard_count != 0) begin
        guard_count <= guard_count - 6'd1;
      end
    end
  end

  assign guarded = guard_count != 0;

  // PAGES IN USE
  // Registered, so the set lags the state by one cycle. A swap or the end
  // of a guard only shrinks the set, and an arm is followed by a whole
  // register handshake before the next check, so the lag never admits a write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_in_use <= 4'b0001;
    end else begin
      for (int p = 0; p < 4; p++) begin
        page_in_use[p] <= (active_page == 2'(p)) |
                          (armed & (armed_page == 2'(p))) |
                          (guarded & (previous_page == 2'(p)));
      end
    end
  end

  assign page_status = {previous_page, 3'b000, guarded, 2'b00, armed_page, 3'b000, armed, 2'b00, active_page};

endmodule
