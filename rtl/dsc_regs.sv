// AXI4-Lite register interface with the control register, error flags and performance counters.
// The slave runs on axi_clk and takes one write and one read at a time. Everything the core sees or
// counts lives on clk, so that every one-cycle event is seen: the slave only reads it, and a write to
// CTRL, ERROR or COUNTER_CLEAR flips a toggle on axi_clk, which clk turns into a one-cycle pulse.
module dsc_regs
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_rst,
  input  logic        axi_rst,
  input  logic        scan_en,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // Only the low byte holds writable bits, so the rest of the data and strobes are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        ev_prism,
  input  logic        ev_offered,
  input  logic        ev_survivor,
  input  logic        ev_refused,
  input  logic        ev_candidate,
  input  logic        ev_dropped,
  input  logic        stalled,
  input  logic        err_tri_framing,
  input  logic        err_group_overflow,
  input  logic        idle,
  output logic        cull_bypass
);

  localparam int ERRORS = 2;

  logic                         aresetn_entry;
  logic                         channel_reset;
  logic                         address_full;
  logic                         data_full;
  logic                         write_response;
  logic                         read_response;
  logic [11:0]                  write_address;
  logic [COUNTERS-1:0]          write_data;
  logic                         write_low_byte;
  logic                         write_commit;
  logic                         read_accept;
  logic [31:0]                  read_value;
  logic                         ctrl_toggle;
  logic                         ctrl_value;
  logic [ERRORS-1:0]            error_toggle;
  logic [COUNTERS-1:0]          counter_toggle;
  logic                         ctrl_seen;
  logic [ERRORS-1:0]            error_seen;
  logic [COUNTERS-1:0]          counter_seen;
  logic                         ctrl_write;
  logic [ERRORS-1:0]            error_clear;
  logic [COUNTERS-1:0]          counter_clear;
  logic                         status_reset;
  logic                         status_enable;
  logic                         status_clk;
  logic [ERRORS-1:0]            error_event;
  logic [ERRORS-1:0]            error_flags;
  logic [COUNTERS-1:0]          counter_event;
  logic [COUNTERS-1:0][31:0]    counter;

  // channel reset
  always_ff @(posedge axi_clk) begin
    aresetn_entry <= s_axi_aresetn;
  end

  assign channel_reset = axi_rst | ~aresetn_entry;

  // Ready and valid are masked by the channel reset as well as cleared by it, so they fall right
  // after the edge that registers a reset and no handshake completes while it is asserted.
  assign s_axi_awready = ~address_full & ~write_response & ~channel_reset;
  assign s_axi_wready = ~data_full & ~write_response & ~channel_reset;
  assign s_axi_bvalid = write_response & ~channel_reset;
  assign s_axi_arready = ~read_response & ~channel_reset;
  assign s_axi_rvalid = read_response & ~channel_reset;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign write_commit = address_full & data_full & ~channel_reset;
  assign read_accept = s_axi_arvalid & s_axi_arready;

  // write and read channels
  always_ff @(posedge axi_clk) begin
    if (channel_reset) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        address_full <= 1'b1;
      end else if (write_commit) begin
        address_full <= 1'b0;
      end

      if (s_axi_wvalid && s_axi_wready) begin
        data_full <= 1'b1;
      end else if (write_commit) begin
        data_full <= 1'b0;
      end

      if (write_commit) begin
        write_response <= 1'b1;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end

      if (read_accept) begin
        read_response <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // write holding registers
  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata[COUNTERS-1:0];
      write_low_byte <= s_axi_wstrb[0];
    end
  end

  // Write toggles. They are cleared by the core reset alone, because a toggle cleared by
  // s_axi_aresetn would send a false pulse into the clk registers.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_toggle <= 1'b0;
      error_toggle <= '0;
      counter_toggle <= '0;
    end else if (write_commit && write_low_byte) begin
      if (write_address == REG_CTRL) begin
        ctrl_toggle <= ~ctrl_toggle;
      end
      if (write_address == REG_ERROR) begin
        error_toggle <= error_toggle ^ write_data[ERRORS-1:0];
      end
      if (write_address == REG_COUNTER_CLEAR) begin
        counter_toggle <= counter_toggle ^ write_data[COUNTERS-1:0];
      end
    end
  end

  // CTRL's holding register is cleared with the toggles, so that a write pulse that a reset leaves
  // behind can only load CTRL's reset value.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_value <= 1'b0;
    end else if (write_commit && write_low_byte && write_address == REG_CTRL) begin
      ctrl_value <= write_data[0];
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (s_axi_araddr)
      REG_CTRL: read_value[0] = cull_bypass;
      REG_STATUS: read_value[1:0] = {stalled, idle};
      REG_ERROR: read_value[ERRORS-1:0] = error_flags;
      REG_PRISMS: read_value = counter[0];
      REG_OFFERED_CYCLES: read_value = counter[1];
      REG_SURVIVORS: read_value = counter[2];
      REG_CANDIDATES: read_value = counter[3];
      REG_DROPPED: read_value = counter[4];
      REG_STALL_CYCLES: read_value = counter[5];
      REG_ID: read_value = ID_VALUE;
      REG_REFUSED_CYCLES: read_value = counter[6];
      default: read_value = '0;
    endcase
  end

  // write pulses on clk
  always_ff @(posedge clk) begin
    ctrl_seen <= ctrl_toggle;
    error_seen <= error_toggle;
    counter_seen <= counter_toggle;
  end

  assign ctrl_write = ctrl_toggle ^ ctrl_seen;
  assign error_clear = error_toggle ^ error_seen;
  assign counter_clear = counter_toggle ^ counter_seen;

  // status bank clock
  always_ff @(posedge clk) begin
    status_reset <= core_rst;
  end

  assign error_event = {err_group_overflow, err_tri_framing};
  assign counter_event = {ev_refused, stalled, ev_dropped, ev_candidate, ev_survivor, ev_offered, ev_prism};
  assign status_enable = status_reset | ctrl_write | (|error_clear) | (|counter_clear) | (|error_event) | (|counter_event);

  dsc_clock_gate u_status_clock_gate (
    .clk(clk),
    .enable(status_enable),
    .test_enable(scan_en),
    .gclk(status_clk)
  );

  // control register
  always_ff @(posedge status_clk) begin
    if (status_reset) begin
      cull_bypass <= 1'b0;
    end else if (ctrl_write) begin
      cull_bypass <= ctrl_value;
    end
  end

  // Sticky error flags. An event in the clear cycle wins and the flag stays set, so no error is lost.
  always_ff @(posedge status_clk) begin
    for (int i = 0; i < ERRORS; i++) begin
      if (status_reset) begin
        error_flags[i] <= 1'b0;
      end else if (error_event[i]) begin
        error_flags[i] <= 1'b1;
      end else if (error_clear[i]) begin
        error_flags[i] <= 1'b0;
      end
    end
  end

  // performance counters
  always_ff @(posedge status_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (status_reset || counter_clear[i]) begin
        counter[i] <= '0;
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
