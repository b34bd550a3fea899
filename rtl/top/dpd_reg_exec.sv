// Main-domain side of the register handshake: decode, checks and register reads.

module dpd_reg_exec (
  input  logic             clk,
  input  logic             reset_n,

  // Levels and held buses from the register domain
  input  logic             request,
  input  logic             reset_seen,
  input  logic             request_write,
  input  logic [11:0]      request_addr,
  input  logic [31:0]      request_wdata,

  // Levels and held buses to the register domain
  output logic             acknowledge,
  output logic             ready,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  // Commands, each high for one cycle
  output logic [31:0]      command_data,
  output logic             enable_write,
  output logic [7:0]       threshold_write,
  output logic [7:0]       alarm_clear,
  output logic             link_address_send,
  output logic             link_data_low_write,
  output logic             link_data_send,
  output logic             page_arm,

  // Checks
  input  logic             link_address_in_use,
  input  logic             link_data_in_use,
  input  logic             link_empty,
  input  logic             page_armed,
  input  logic [1:0]       active_page,
  input  logic             page_guarded,

  // Read sources
  input  logic [7:0]       enable_request,
  input  logic [23:0]      channel_status,
  input  logic [17:0]      page_status,
  input  logic [31:0]      link_data_low,
  input  logic [7:0]       tripped,
  input  logic [7:0][14:0] peak,
  input  logic [7:0][14:0] threshold
);

  localparam logic [31:0] DESIGN_ID = 32'h5344_0001;

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CHAN_ENABLE  = 12'h001;
  localparam logic [11:0] ADDRESS_CHAN_STATUS  = 12'h002;
  localparam logic [11:0] ADDRESS_PAGE_STATUS  = 12'h003;
  localparam logic [11:0] ADDRESS_PAGE_ARM     = 12'h004;
  localparam logic [11:0] ADDRESS_LINK_ADDR    = 12'h008;
  localparam logic [11:0] ADDRESS_LINK_DATA_LO = 12'h009;
  localparam logic [11:0] ADDRESS_LINK_DATA_HI = 12'h00A;
  localparam logic [11:0] ADDRESS_ALARM        = 12'h010;
  localparam logic [8:0]  ADDRESS_PEAK         = 9'h004;   // 0x020 to 0x027
  localparam logic [8:0]  ADDRESS_THRESH       = 9'h005;   // 0x028 to 0x02F

  typedef enum logic [2:0] {
    RECOVER,
    IDLE,
    DECODE,
    CHECK,
    ISSUE,
    ARM_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        reset_seen_sync;
  logic        abandoned;
  logic        finish;

  logic        command_write;
  logic [11:0] command_addr;

  logic        select_id;
  logic        select_chan_enable;
  logic        select_chan_status;
  logic        select_page_status;
  logic        select_page_arm;
  logic        select_link_addr;
  logic        select_link_data_low;
  logic        select_link_data_high;
  logic        select_alarm;
  logic        select_peak;
  logic        select_threshold;
  logic        select_none;
  logic        select_read_only;
  logic [2:0]  select_index;

  logic        arm_refused;
  logic        write_refused;
  logic        refuse_now;
  logic        refused;
  logic [31:0] read_now;
  logic        accept_write;
  logic        arm_accepted;

  // SYNCHRONIZERS
  dpd_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  dpd_sync #(
    .WIDTH (1)
  ) u_reset_seen_sync (
    .clk (clk),
    .d   (reset_seen),
    .q   (reset_seen_sync)
  );

  // CAPTURE
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      command_write <= request_write;
      command_addr  <= request_addr;
      command_data  <= request_wdata;
    end
  end

  // DECODE
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      select_id             <= command_addr == ADDRESS_ID;
      select_chan_enable    <= command_addr == ADDRESS_CHAN_ENABLE;
      select_chan_status    <= command_addr == ADDRESS_CHAN_STATUS;
      select_page_status    <= command_addr == ADDRESS_PAGE_STATUS;
      select_page_arm       <= command_addr == ADDRESS_PAGE_ARM;
      select_link_addr      <= command_addr == ADDRESS_LINK_ADDR;
      select_link_data_low  <= command_addr == ADDRESS_LINK_DATA_LO;
      select_link_data_high <= command_addr == ADDRESS_LINK_DATA_HI;
      select_alarm          <= command_addr == ADDRESS_ALARM;
      select_peak           <= command_addr[11:3] == ADDRESS_PEAK;
      select_threshold      <= command_addr[11:3] == ADDRESS_THRESH;
      select_index          <= command_addr[2:0];
    end
  end

  assign select_none = ~(select_id | select_chan_enable | select_chan_status | select_page_status |
                         select_page_arm | select_link_addr | select_link_data_low |
                         select_link_data_high | select_alarm | select_peak | select_threshold);

  assign select_read_only = select_id | select_chan_status | select_page_status | select_peak;

  // CHECK
  assign arm_refused = page_armed | (command_data[1:0] == active_page);

  assign write_refused = select_read_only |
                         (select_page_arm & arm_refused) |
                         (select_link_addr & link_address_in_use) |
                         (select_link_data_high & link_data_in_use);

  assign refuse_now = select_none | (command_write & write_refused);

  always_comb begin
    read_now = '0;
    if (select_id) begin
      read_now = DESIGN_ID;
    end
    if (select_chan_enable) begin
      read_now[7:0] = enable_request;
    end
    if (select_chan_status) begin
      read_now[23:0] = channel_status;
    end
    if (select_page_status) begin
      read_now[17:0] = page_status;
    end
    if (select_link_data_low) begin
      read_now = link_data_low;
    end
    if (select_alarm) begin
      read_now[7:0] = tripped;
    end
    if (select_peak) begin
      read_now[14:0] = peak[select_index];
    end
    if (select_threshold) begin
      read_now[14:0] = threshold[select_index];
    end
  end

  // Response buses are written only here, while the acknowledge is low.
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      refused        <= refuse_now;
      response_error <= refuse_now;
      response_rdata <= (command_write | refuse_now) ? '0 : read_now;
    end
  end

  // COMMANDS
  assign accept_write = state == ISSUE && command_write && !refused;
  assign arm_accepted = accept_write & select_page_arm;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_write        <= 1'b0;
      threshold_write     <= '0;
      alarm_clear         <= '0;
      link_address_send   <= 1'b0;
      link_data_low_write <= 1'b0;
      link_data_send      <= 1'b0;
      page_arm            <= 1'b0;
    end else begin
      enable_write        <= accept_write & select_chan_enable;
      alarm_clear         <= {8{accept_write & select_alarm}} & command_data[7:0];
      link_address_send   <= accept_write & select_link_addr;
      link_data_low_write <= accept_write & select_link_data_low;
      link_data_send      <= accept_write & select_link_data_high;
      page_arm            <= state == ARM_WAIT && link_empty && !page_guarded;
      for (int n = 0; n < 8; n++) begin
        threshold_write[n] <= accept_write & select_threshold & (select_index == 3'(n));
      end
    end
  end

  // SEQUENCE
  // A request whose level falls before its end was cut by a register reset.
  // It gets no acknowledge, so that a late acknowledge is never taken for
  // the next request's.
  assign finish = (state == ISSUE && !arm_accepted) ||
                  (state == ARM_WAIT && link_empty && !page_guarded);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= RECOVER;
      ready       <= 1'b0;
      acknowledge <= 1'b0;
      abandoned   <= 1'b0;
    end else begin
      if (state == IDLE) begin
        abandoned <= 1'b0;
      end else if (!request_sync) begin
        abandoned <= 1'b1;
      end

      case (state)
        RECOVER: begin
          if (!request_sync && reset_seen_sync) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (arm_accepted) begin
            state <= ARM_WAIT;
          end
        end
        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
        end
      endcase

      if (finish) begin
        if (abandoned || !request_sync) begin
          state <= IDLE;
        end else begin
          acknowledge <= 1'b1;
          state       <= DONE;
        end
      end
    end
  end

endmodule
