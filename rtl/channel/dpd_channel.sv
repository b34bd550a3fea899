// One transmit channel of the predistortion actuator.

module dpd_channel #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chan_enable,
  input  logic [2:0]  chan_id,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  input  logic [1:0]  in_page,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  input  logic [71:0] link_in,
  output logic [71:0] link_out,
  output logic        write_dropped,
  input  logic        scan_enable,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic               datapath_enable;
  logic               datapath_clk;
  logic               enable_previous;      // chan_enable one cycle ago
  logic               clear;
  logic [6:1][1:0]    page;                 // page of stages 1 to 6
  logic [16:1]        valid;
  logic [15:0]        sample_i;             // stage 1
  logic [15:0]        sample_q;
  logic [15:0]        sample_i_stage10;
  logic [15:0]        sample_q_stage10;
  logic [23:0]        magnitude;            // stage 3
  logic [23:0]        magnitude_stage6;
  logic [743:0]       thresholds;
  logic [3:0]         even_word;
  logic [3:0]         odd_word;
  logic               region_odd;
  logic               region_last;
  logic [127:0]       current_set;          // stage 6
  logic [103:0]       next_fields;
  logic               current_last;
  logic [5:0]         weight;               // stage 9
  logic [TAPS*38-1:0] taps;                 // stage 11
  logic [31:0]        offset;               // stage 11
  logic [15:0]        result_i;             // stage 15
  logic [15:0]        result_q;
  logic [63:0]        write_data;
  logic [3:0]         coefficient_write;
  logic [5:0]         coefficient_address;
  logic               threshold_write;
  logic [1:0]         threshold_page;
  logic [4:0]         threshold_index;

  // DATAPATH CLOCK
  // The gate is open during reset so that the synchronous reset reaches the
  // datapath of a disabled channel.
  assign datapath_enable = chan_enable || !rst_n;

  dpd_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_enable),
    .gated_clk   (datapath_clk)
  );

  // RESTART
  // The first datapath edge after chan_enable rises clears the valid pipeline
  // and the filter history, as a reset does.
  always_ff @(posedge clk) begin
    enable_previous <= chan_enable;
  end

  assign clear = !rst_n || (chan_enable && !enable_previous);

  // PAGE PIPELINE
  // These registers run on the free-running clock for the write guard, and
  // while the datapath runs they match the page of every stage.
  always_ff @(posedge clk) begin
    page <= {page[5:1], in_page};
  end

  // INPUT REGISTER
  always_ff @(posedge datapath_clk) begin
    sample_i <= in_valid ? in_i : '0;
    sample_q <= in_valid ? in_q : '0;
  end

  // VALID PIPELINE
  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[15:1], in_valid};
    end
  end

  // MAGNITUDE AND REGION
  dpd_magnitude u_magnitude (
    .clk       (datapath_clk),
    .coarse_i  (sample_i[15:4]),
    .coarse_q  (sample_q[15:4]),
    .magnitude (magnitude)
  );

  dpd_threshold_pages u_threshold_pages (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .write_enable (threshold_write),
    .write_page   (threshold_page),
    .write_index  (threshold_index),
    .write_data   (write_data[23:0]),
    .read_page    (page[3]),
    .thresholds   (thresholds)
  );

  dpd_region_select u_region_select (
    .clk         (datapath_clk),
    .magnitude   (magnitude),
    .thresholds  (thresholds),
    .even_word   (even_word),
    .odd_word    (odd_word),
    .region_odd  (region_odd),
    .region_last (region_last)
  );

  // COEFFICIENT BANKS
  dpd_bank_read u_bank_read (
    .read_clk      (datapath_clk),
    .write_clk     (clk),
    .read_enable   (valid[4]),
    .read_page     (page[4]),
    .even_word     (even_word),
    .odd_word      (odd_word),
    .region_odd    (region_odd),
    .region_last   (region_last),
    .write_enable  (coefficient_write),
    .write_address (coefficient_address),
    .write_data    (write_data),
    .current_set   (current_set),
    .next_fields   (next_fields),
    .current_last  (current_last)
  );

  // BLEND
  dpd_delay #(
    .WIDTH (24),
    .DEPTH (3)
  ) u_magnitude_delay (
    .clk (datapath_clk),
    .d   (magnitude),
    .q   (magnitude_stage6)
  );

  dpd_blend_weight u_blend_weight (
    .clk         (datapath_clk),
    .magnitude   (magnitude_stage6),
    .start       (current_set[115:104]),
    .scale       (current_set[127:116]),
    .region_last (current_last),
    .weight      (weight)
  );

  dpd_blend #(
    .TAPS (TAPS)
  ) u_blend (
    .clk            (datapath_clk),
    .current_fields (current_set[103:0]),
    .next_fields    (next_fields),
    .weight         (weight),
    .taps           (taps),
    .offset         (offset)
  );

  // FILTER
  dpd_delay #(
    .WIDTH (32),
    .DEPTH (9)
  ) u_sample_delay (
    .clk (datapath_clk),
    .d   ({sample_q, sample_i}),
    .q   ({sample_q_stage10, sample_i_stage10})
  );

  dpd_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk          (datapath_clk),
    .clear        (clear),
    .sample_i     (sample_i_stage10),
    .sample_q     (sample_q_stage10),
    .sample_valid (valid[11]),
    .taps         (taps),
    .offset       (offset),
    .result_i     (result_i),
    .result_q     (result_q)
  );

  // OUTPUT REGISTER
  always_ff @(posedge datapath_clk) begin
    if (clear || !valid[15]) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= result_i;
      out_q <= result_q;
    end
  end

  assign out_valid = valid[16];

  // WRITE LINK
  dpd_link_hop u_link_hop (
    .clk                 (clk),
    .rst_n               (rst_n),
    .chan_id             (chan_id),
    .link_in             (link_in),
    .link_out            (link_out),
    .busy_pages          (page),
    .write_data          (write_data),
    .coefficient_write   (coefficient_write),
    .coefficient_address (coefficient_address),
    .threshold_write     (threshold_write),
    .threshold_page      (threshold_page),
    .threshold_index     (threshold_index),
    .write_dropped       (write_dropped)
  );

  // SCAN
  // The chains are stitched after synthesis, which drives these ports.
  assign scan_out = '0;

endmodule
