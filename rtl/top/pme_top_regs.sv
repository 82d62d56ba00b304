// Register file

module pme_top_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access from the ring crossing
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_write_data,
  output logic             access_done,
  output logic [31:0]      access_read_data,
  output logic             access_busy,

  // Status sources
  input  logic             mask_empty,
  input  logic             ingress_idle,
  input  logic             flows_idle,
  input  logic             clearing,

  // Events
  input  logic             packet_in,
  input  logic             packet_out,
  input  logic             beat_drop,
  input  logic             packet_cut,
  input  logic [3:0]       guard_event,

  // Control
  output logic             enable,
  output logic             load_mode,
  output logic             clear_start,

  // Flow table port
  output logic             flow_valid,
  output logic             flow_write,
  output logic [10:0]      flow_index,
  output logic [33:0]      flow_write_data,
  input  logic             flow_grant,
  input  logic [33:0]      flow_read_data,

  // Table bus to every lane
  output logic             tbl_valid,
  output logic             tbl_write,
  output logic [1:0]       tbl_sel,
  output logic [9:0]       tbl_addr,
  output logic [31:0]      tbl_wdata,
  input  logic [3:0]       tbl_rvalid,
  input  logic [3:0][31:0] tbl_rdata
);

  localparam logic [15:0] ADDRESS_CTRL        = 16'h000;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h001;
  localparam logic [15:0] ADDRESS_ERROR       = 16'h002;
  localparam logic [15:0] ADDRESS_PKT_IN      = 16'h004;
  localparam logic [15:0] ADDRESS_PKT_OUT     = 16'h005;
  localparam logic [15:0] ADDRESS_BEAT_DROP   = 16'h006;
  localparam logic [15:0] ADDRESS_PKT_CUT     = 16'h007;
  localparam logic [15:0] ADDRESS_GUARD       = 16'h008;
  localparam logic [15:0] ADDRESS_FLOW_INDEX  = 16'h010;
  localparam logic [15:0] ADDRESS_FLOW_LO     = 16'h011;
  localparam logic [15:0] ADDRESS_FLOW_HI     = 16'h012;
  localparam logic [15:0] ADDRESS_TABLE_INDEX = 16'h020;
  localparam logic [15:0] ADDRESS_TABLE_DATA  = 16'h021;

  // ERROR bits
  localparam int TABLE_REFUSED  = 0;
  localparam int FLOW_REFUSED   = 1;
  localparam int ENABLE_REFUSED = 2;
  localparam int LOAD_REFUSED   = 3;
  localparam int BAD_ADDRESS    = 4;

  typedef enum logic [1:0] {
    IDLE,
    FLOW_WAIT,
    FLOW_READ,
    TABLE_WAIT
  } access_state_t;

  access_state_t access_state;

  logic [4:0]  error;
  logic [31:0] packet_in_count;
  logic [31:0] packet_out_count;
  logic [31:0] beat_drop_count;
  logic [31:0] packet_cut_count;
  logic [31:0] guard_count;
  logic [31:0] flow_low;
  logic [9:0]  table_word;
  logic [1:0]  table_select;
  logic [1:0]  table_lane;
  logic [1:0]  read_lane;
  logic        read_high;
  logic        buffer_empty;
  logic        ingress_was_idle;

  logic        packet_in_seen;
  logic        packet_out_seen;
  logic        beat_drop_seen;
  logic        packet_cut_seen;
  logic [3:0]  guard_seen;
  logic [2:0]  guard_sum;

  logic        start;
  logic        start_write;
  logic        start_read;
  logic        load_mode_next;
  logic        enable_next;
  logic        load_refused;
  logic        enable_refused;
  logic        load_done;
  logic [31:0] status;
  logic [31:0] immediate_data;

  logic [4:0]  count_enable;
  logic [4:0]  count_clk;
  logic        access_enable;
  logic        access_clk;

  // Addresses in the register map
  function automatic logic listed(input logic [15:0] address);
    case (address)
      ADDRESS_CTRL,
      ADDRESS_STATUS,
      ADDRESS_ERROR,
      ADDRESS_PKT_IN,
      ADDRESS_PKT_OUT,
      ADDRESS_BEAT_DROP,
      ADDRESS_PKT_CUT,
      ADDRESS_GUARD,
      ADDRESS_FLOW_INDEX,
      ADDRESS_FLOW_LO,
      ADDRESS_FLOW_HI,
      ADDRESS_TABLE_INDEX,
      ADDRESS_TABLE_DATA: return 1'b1;
      default:            return 1'b0;
    endcase
  endfunction

  assign start = access_valid && (access_state == IDLE);
  assign start_write = start && access_write;
  assign start_read = start && !access_write;
  assign access_busy = (access_state != IDLE);

  // Register events and status at their sources
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_in_seen <= 1'b0;
      packet_out_seen <= 1'b0;
      beat_drop_seen <= 1'b0;
      packet_cut_seen <= 1'b0;
      guard_seen <= '0;
      buffer_empty <= 1'b0;
      ingress_was_idle <= 1'b0;
    end else begin
      packet_in_seen <= packet_in;
      packet_out_seen <= packet_out;
      beat_drop_seen <= beat_drop;
      packet_cut_seen <= packet_cut;
      guard_seen <= guard_event;
      // mask_empty shows a beat only two cycles after it leaves ingress, so ingress must have
      // been idle in the cycle before as well.
      buffer_empty <= mask_empty && ingress_idle && ingress_was_idle;
      ingress_was_idle <= ingress_idle;
    end
  end

  assign guard_sum = 3'(guard_seen[0]) + 3'(guard_seen[1]) + 3'(guard_seen[2]) + 3'(guard_seen[3]);

  // Clock each counter only for its event
  assign count_enable[0] = packet_in_seen || !rst_n;
  assign count_enable[1] = packet_out_seen || !rst_n;
  assign count_enable[2] = beat_drop_seen || !rst_n;
  assign count_enable[3] = packet_cut_seen || !rst_n;
  assign count_enable[4] = (|guard_seen) || !rst_n;

  pme_clock_gate u_packet_in_gate (
    .clk       (clk),
    .enable    (count_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (count_clk[0])
  );

  pme_clock_gate u_packet_out_gate (
    .clk       (clk),
    .enable    (count_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (count_clk[1])
  );

  pme_clock_gate u_beat_drop_gate (
    .clk       (clk),
    .enable    (count_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (count_clk[2])
  );

  pme_clock_gate u_packet_cut_gate (
    .clk       (clk),
    .enable    (count_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (count_clk[3])
  );

  pme_clock_gate u_guard_gate (
    .clk       (clk),
    .enable    (count_enable[4]),
    .scan_en   (scan_en),
    .gated_clk (count_clk[4])
  );

  // Count events
  always_ff @(posedge count_clk[0]) begin
    if (!rst_n)
      packet_in_count <= '0;
    else
      packet_in_count <= packet_in_count + 32'(packet_in_seen);
  end

  always_ff @(posedge count_clk[1]) begin
    if (!rst_n)
      packet_out_count <= '0;
    else
      packet_out_count <= packet_out_count + 32'(packet_out_seen);
  end

  always_ff @(posedge count_clk[2]) begin
    if (!rst_n)
      beat_drop_count <= '0;
    else
      beat_drop_count <= beat_drop_count + 32'(beat_drop_seen);
  end

  always_ff @(posedge count_clk[3]) begin
    if (!rst_n)
      packet_cut_count <= '0;
    else
      packet_cut_count <= packet_cut_count + 32'(packet_cut_seen);
  end

  always_ff @(posedge count_clk[4]) begin
    if (!rst_n)
      guard_count <= '0;
    else
      guard_count <= guard_count + 32'(guard_sum);
  end

  // CTRL write, LOAD_MODE first and then ENABLE
  // A refused LOAD_MODE leaves ENABLE as it is, except that clearing it is always taken
  always_comb begin
    load_mode_next = load_mode;
    enable_next = enable;
    load_refused = 1'b0;
    enable_refused = 1'b0;
    load_done = 1'b0;
    if (!load_mode && access_write_data[1]) begin
      if (!enable && !access_write_data[0] && buffer_empty && flows_idle && !clearing)
        load_mode_next = 1'b1;
      else
        load_refused = 1'b1;
    end
    if (load_mode && !access_write_data[1]) begin
      load_mode_next = 1'b0;
      load_done = 1'b1;
    end
    if (!enable && access_write_data[0] && !load_refused) begin
      if (!load_mode_next && !clearing && !load_done)
        enable_next = 1'b1;
      else
        enable_refused = 1'b1;
    end
    if (enable && !access_write_data[0])
      enable_next = 1'b0;
  end

  // Load-done starts the clear in the cycle in which LOAD_MODE falls
  assign clear_start = start_write && (access_address == ADDRESS_CTRL) && load_done;

  // Read registers at once
  assign status = {27'd0, flows_idle, buffer_empty, !clearing, load_mode, enable};

  always_comb begin
    case (access_address)
      ADDRESS_CTRL:        immediate_data = {30'd0, load_mode, enable};
      ADDRESS_STATUS:      immediate_data = status;
      ADDRESS_ERROR:       immediate_data = {27'd0, error};
      ADDRESS_PKT_IN:      immediate_data = packet_in_count;
      ADDRESS_PKT_OUT:     immediate_data = packet_out_count;
      ADDRESS_BEAT_DROP:   immediate_data = beat_drop_count;
      ADDRESS_PKT_CUT:     immediate_data = packet_cut_count;
      ADDRESS_GUARD:       immediate_data = guard_count;
      ADDRESS_FLOW_INDEX:  immediate_data = {21'd0, flow_index};
      ADDRESS_TABLE_INDEX: immediate_data = {14'd0, table_lane, 2'd0, table_select, 2'd0, table_word};
      default:             immediate_data = '0;
    endcase
  end

  // Clock the sequencer only for an access, and while a strobe is to be cleared
  assign access_enable = access_valid || access_busy || access_done || tbl_valid || !rst_n;

  pme_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  // Sequence accesses
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      access_state <= IDLE;
      access_done <= 1'b0;
      access_read_data <= '0;
      enable <= 1'b0;
      load_mode <= 1'b0;
      error <= '0;
      flow_index <= '0;
      flow_low <= '0;
      flow_valid <= 1'b0;
      flow_write <= 1'b0;
      flow_write_data <= '0;
      read_high <= 1'b0;
      table_word <= '0;
      table_select <= '0;
      table_lane <= '0;
      read_lane <= '0;
      tbl_valid <= 1'b0;
      tbl_write <= 1'b0;
      tbl_sel <= '0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
    end else begin
      access_done <= 1'b0;
      tbl_valid <= 1'b0;

      case (access_state)
        IDLE: begin
          if (start) begin
            access_read_data <= immediate_data;
            access_done <= 1'b1;
          end

          // Write control and clear errors
          if (start_write && (access_address == ADDRESS_CTRL)) begin
            load_mode <= load_mode_next;
            enable <= enable_next;
            if (load_refused)
              error[LOAD_REFUSED] <= 1'b1;
            if (enable_refused)
              error[ENABLE_REFUSED] <= 1'b1;
          end
          if (start_write && (access_address == ADDRESS_ERROR))
            error <= error & ~access_write_data[4:0];

          // Access the flow table
          if (start_write && (access_address == ADDRESS_FLOW_INDEX))
            flow_index <= access_write_data[10:0];
          if (start_write && (access_address == ADDRESS_FLOW_LO)) begin
            if (load_mode)
              flow_low <= access_write_data;
            else
              error[FLOW_REFUSED] <= 1'b1;
          end
          if (start_write && (access_address == ADDRESS_FLOW_HI)) begin
            if (load_mode) begin
              access_done <= 1'b0;
              flow_valid <= 1'b1;
              flow_write <= 1'b1;
              flow_write_data <= {access_write_data[1:0], flow_low};
              access_state <= FLOW_WAIT;
            end else begin
              error[FLOW_REFUSED] <= 1'b1;
            end
          end
          if (start_read && ((access_address == ADDRESS_FLOW_LO) || (access_address == ADDRESS_FLOW_HI))) begin
            access_done <= 1'b0;
            flow_valid <= 1'b1;
            flow_write <= 1'b0;
            read_high <= (access_address == ADDRESS_FLOW_HI);
            access_state <= FLOW_WAIT;
          end

          // Access the pattern tables
          if (start_write && (access_address == ADDRESS_TABLE_INDEX)) begin
            table_word <= access_write_data[9:0];
            table_select <= access_write_data[13:12];
            table_lane <= access_write_data[17:16];
          end
          if (start && (access_address == ADDRESS_TABLE_DATA)) begin
            if (load_mode) begin
              tbl_valid <= 1'b1;
              tbl_write <= access_write;
              tbl_sel <= table_select;
              tbl_addr <= table_word;
              tbl_wdata <= access_write_data;
              table_word <= table_word + 10'd1;
              if (!access_write) begin
                access_done <= 1'b0;
                read_lane <= table_lane;
                access_state <= TABLE_WAIT;
              end
            end else begin
              error[TABLE_REFUSED] <= 1'b1;
            end
          end

          // Flag unlisted addresses
          if (start_write && !listed(access_address))
            error[BAD_ADDRESS] <= 1'b1;
        end

        FLOW_WAIT: begin
          if (flow_grant) begin
            flow_valid <= 1'b0;
            if (flow_write) begin
              access_done <= 1'b1;
              access_state <= IDLE;
            end else begin
              access_state <= FLOW_READ;
            end
          end
        end

        FLOW_READ: begin
          if (read_high)
            access_read_data <= {30'd0, flow_read_data[33:32]};
          else
            access_read_data <= flow_read_data[31:0];
          access_done <= 1'b1;
          access_state <= IDLE;
        end

        TABLE_WAIT: begin
          if (tbl_rvalid[read_lane]) begin
            access_read_data <= tbl_rdata[read_lane];
            access_done <= 1'b1;
            access_state <= IDLE;
          end
        end

        default: begin
          access_state <= IDLE;
        end
      endcase
    end
  end

endmodule
