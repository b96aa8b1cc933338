// Mask merge. The eight tile masks land in one register bank at the west end of the spine; in the next
// cycle the joined 64-bit mask is paired with the head prism ID and, unless it is empty, written into the
// candidate FIFO. The FIFO is read for the candidate output in every cycle without a write.
module dsc_mask_merge
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        run,
  input  logic        scan_en,

  input  logic [63:0] tile_mask,
  input  logic        tile_mask_valid,

  input  logic        id_pending,
  input  logic [31:0] id_head,
  output logic        mask_done,
  output logic [8:0]  cand_free,

  output logic        cand_pending,
  input  logic        read_enable,
  output logic        read_fire,
  output logic [31:0] read_id,
  output logic [63:0] read_mask,

  output logic        ev_candidate,
  output logic        ev_dropped,
  output logic        idle
);

  localparam int FIFO_WORDS = 256;

  // reset and stall levels
  logic rst2;
  logic run3;

  always_ff @(posedge clk) begin
    rst2 <= core_rst;
    if (core_rst) begin
      run3 <= 1'b1;
    end else begin
      run3 <= run;
    end
  end

  // unit clock
  logic work;
  logic gclk;

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable((run3 & work) | rst2),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Mask bank, loaded straight from the tile pins because the wires across the array take the whole cycle.
  // The gate stays open while any prism is in flight, so no mask can arrive while it is closed.
  logic [63:0] mask_bank;
  logic        bank_valid;
  logic        hit;

  always_ff @(posedge gclk) begin
    mask_bank <= tile_mask;
  end

  assign hit = |mask_bank;

  // candidate FIFO
  logic [7:0] wptr;
  logic [7:0] rptr;
  logic [8:0] used;
  logic       write_now;

  assign write_now = bank_valid & hit;
  assign cand_pending = (used != 9'd0);
  assign read_fire = read_enable & cand_pending & ~write_now;

  dsc_sram_256x64 u_fifo_mask (
    .clk(clk),
    .run(run3),
    .scan_en(scan_en),
    .ce(write_now | read_fire),
    .we(write_now),
    .addr(write_now ? wptr : rptr),
    .wdata(mask_bank),
    .rdata(read_mask)
  );

  dsc_sram_256x32 u_fifo_id (
    .clk(clk),
    .run(run3),
    .scan_en(scan_en),
    .ce(write_now | read_fire),
    .we(write_now),
    .addr(write_now ? wptr : rptr),
    .wdata(id_head),
    .rdata(read_id)
  );

  // control state
  always_ff @(posedge gclk) begin
    if (rst2) begin
      bank_valid <= 1'b0;
      wptr <= '0;
      rptr <= '0;
      used <= '0;
      cand_free <= 9'(FIFO_WORDS);
    end else begin
      bank_valid <= tile_mask_valid;
      if (write_now) begin
        wptr <= wptr + 8'd1;
      end
      if (read_fire) begin
        rptr <= rptr + 8'd1;
      end
      used <= used + {8'd0, write_now} - {8'd0, read_fire};
      cand_free <= cand_free - {8'd0, write_now} + {8'd0, read_fire};
    end
  end

  // events
  assign mask_done = bank_valid & run3;
  assign ev_candidate = write_now & run3;
  assign ev_dropped = bank_valid & ~hit & run3;

  assign work = id_pending | bank_valid | (read_enable & cand_pending);

  assign idle = ~bank_valid & ~cand_pending;

endmodule
