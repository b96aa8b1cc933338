// Candidate output. Candidates read from the candidate FIFO are registered at the west end, pass one
// register bank midway along the south margin and enter the output stage at the east edge, which drives
// the candidate port from registers. The output stage and the credit return run on the ungated clock, and
// the west side reads only while the count of returned credits shows room for every candidate in flight.
module dsc_cand_output
  import dsc_pkg::*;
#(
  parameter int TESTERS_PER_TILE = dsc_pkg::TESTERS_PER_TILE
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        port_reset,

  input  logic        cand_pending,
  output logic        read_enable,
  input  logic        read_fire,
  input  logic [31:0] read_id,
  input  logic [63:0] read_mask,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [31:0] cand_id,
  output logic [63:0] cand_mask,

  output logic        idle
);

  // The returned count passes two registers on its way west, so a candidate that leaves at edge R frees
  // a read at R+3, and that read leaves the port at R+7, or at R+8 when it waits behind a FIFO write.
  // Mask merge writes at most once every RAYS_PER_TILE / TESTERS_PER_TILE cycles, so one credit per
  // tester keeps up, and the output register and one word fewer than the credits hold all in flight.
  localparam int CREDITS = TESTERS_PER_TILE;
  localparam int BUFFER_WORDS = CREDITS - 1;
  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [31:0] id;
    logic [63:0] mask;
  } candidate_t;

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

  // credits
  logic [COUNT_BITS-1:0] sent;
  logic [COUNT_BITS-1:0] popped;
  logic [COUNT_BITS-1:0] credit_mid;
  logic [COUNT_BITS-1:0] credit_west;
  logic [COUNT_BITS-1:0] outstanding;

  assign outstanding = sent - credit_west;
  assign read_enable = (outstanding < COUNT_BITS'(CREDITS));

  // west and midway banks, held region
  logic       pending;
  logic       west_valid;
  candidate_t west;
  logic       mid_valid;
  candidate_t mid;

  always_ff @(posedge gclk) begin
    if (pending) begin
      west <= '{id: read_id, mask: read_mask};
    end
    if (west_valid) begin
      mid <= west;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst2) begin
      pending <= 1'b0;
      west_valid <= 1'b0;
      mid_valid <= 1'b0;
      sent <= '0;
    end else begin
      pending <= read_fire;
      west_valid <= pending;
      mid_valid <= west_valid;
      if (read_fire) begin
        sent <= sent + 1'b1;
      end
    end
  end

  assign work = pending | west_valid | mid_valid | (cand_pending & read_enable);

  // Output stage on the ungated clock. The midway bank holds its valid through a stall, so an arrival
  // counts only while run3 is high; the bank then moves on at the same edge that the stage takes it.
  logic       arrive;
  logic       pop;
  logic       out_free;
  candidate_t out_q;
  logic       out_valid;
  logic       buf_used;
  logic       buf_push;
  logic       buf_pop;

  assign arrive = mid_valid & run3;
  // The port offers nothing from the first reset register on, before the reset reaches this unit.
  // The buffer itself still follows cand_ready in those cycles, so the reset flag from the far
  // corner drives one gate and not every enable of the buffer. What it moves is lost to the reset anyway.
  assign cand_valid = out_valid & ~port_reset;
  assign pop = cand_valid & cand_ready;
  assign out_free = ~out_valid | cand_ready;

  if (BUFFER_WORDS == 1) begin : gen_buffer
    candidate_t word;

    assign buf_pop = out_free & buf_used;
    assign buf_push = arrive & ~(out_free & ~buf_used);

    always_ff @(posedge clk) begin
      if (buf_push) begin
        word <= mid;
      end
      if (buf_pop) begin
        out_q <= word;
      end else if (out_free && arrive) begin
        out_q <= mid;
      end
    end

    always_ff @(posedge clk) begin
      if (rst2) begin
        buf_used <= 1'b0;
      end else if (buf_push != buf_pop) begin
        buf_used <= buf_push;
      end
    end
  end else if (BUFFER_WORDS == 0) begin : gen_no_buffer
    // With a single credit nothing can arrive while the output register is full.
    assign buf_pop = 1'b0;
    assign buf_push = 1'b0;
    assign buf_used = 1'b0;

    always_ff @(posedge clk) begin
      if (out_free && arrive) begin
        out_q <= mid;
      end
    end
  end else begin : gen_unsupported
    $error("dsc_cand_output: one or two testers per tile are supported, not %0d", TESTERS_PER_TILE);
  end

  always_ff @(posedge clk) begin
    if (rst2) begin
      out_valid <= 1'b0;
      popped <= '0;
      credit_mid <= '0;
      credit_west <= '0;
    end else begin
      if (out_free) begin
        out_valid <= buf_pop | arrive;
      end
      if (pop) begin
        popped <= popped + 1'b1;
      end
      credit_mid <= popped;
      credit_west <= credit_mid;
    end
  end

  assign cand_id = out_q.id;
  assign cand_mask = out_q.mask;

  // idle is registered here, since STATUS reads it across the die. The FIFO read counts, because mask
  // merge's idle rises at the edge of that read, before the candidate reaches the west bank.
  always_ff @(posedge clk) begin
    idle <= ~read_fire & ~pending & ~west_valid & ~mid_valid & ~out_valid & ~buf_used;
  end

endmodule
