// Triangle loader. Beats enter a two-entry input queue, so tri_ready comes
// from a register, and are written one word per beat into the pyramid store
// at slot_base + beat. The walker's reads win the store port, so a write may
// wait a cycle. Framing errors close the slot early or discard the overrun.
module dsc_tri_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         reset_next,
  input  logic         run_next,
  input  logic         port_reset,
  input  logic         scan_en,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [127:0] tri_data,
  input  logic         tri_last,
  input  logic         mem_read,
  output logic         write_request,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic [4:0]   slot_release,
  output logic [4:0]   slot_loaded,
  output logic [4:0]   slot_error,
  output logic         framing_error,
  output logic         idle
);

  localparam int LAST_BEAT = dsc_pkg::TRI_BEATS - 1;

  logic gclk;
  logic work;

  // input queue
  logic [1:0][128:0] queue;
  logic       queue_write_ptr;
  logic       queue_read_ptr;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       ready_q;
  logic [7:0] busy_padded;
  logic       push;
  logic       drain;
  logic [128:0] head;
  logic       head_valid;
  logic       head_last;

  // slot state
  logic [2:0] write_slot;
  logic [5:0] beat;
  logic [7:0] word_addr;
  logic [4:0] slot_busy;
  logic       discarding;

  logic write_done;
  logic end_of_record;
  logic early_last;
  logic missing_last;
  logic [2:0] next_slot;

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable((run & work) | reset),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  assign work = tri_valid | (queue_count != 2'd0) | (|slot_release);
  // tri_ready comes from a flop on the root clock and one gate, because the
  // port budget leaves little room for logic. The flop tracks run and reset
  // one level early, so it equals run_q & ~reset_q & room, and port_reset
  // closes the port in the two cycles before the reset reaches the flop.
  always_ff @(posedge clk) begin
    ready_q <= run_next & ~reset_next & (queue_count_next != 2'd2);
  end

  assign tri_ready = ready_q & ~port_reset;
  assign push = tri_valid & tri_ready;

  assign queue_count_next = queue_count + 2'(push) - 2'(drain);
  assign head = queue[queue_read_ptr];
  assign head_valid = (queue_count != 2'd0);
  assign head_last = head[128];

  // store write
  assign write_request = head_valid & ~discarding & ((beat != 6'd0) | ~busy_padded[write_slot]);
  assign busy_padded = {3'b000, slot_busy};
  assign write_addr = word_addr;
  assign write_data = head[127:0];
  assign write_done = write_request & ~mem_read;
  assign drain = write_done | (head_valid & discarding);

  assign early_last = head_last & (beat != 6'(LAST_BEAT));
  assign missing_last = ~head_last & (beat == 6'(LAST_BEAT));
  assign end_of_record = head_last | (beat == 6'(LAST_BEAT));
  assign next_slot = (write_slot == 3'd4) ? 3'd0 : write_slot + 3'd1;

  assign framing_error = run & write_done & (early_last | missing_last);

  always_ff @(posedge gclk) begin
    if (push)
      queue[queue_write_ptr] <= {tri_last, tri_data};
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (push)
        queue_write_ptr <= ~queue_write_ptr;
      if (drain)
        queue_read_ptr <= ~queue_read_ptr;
      queue_count <= queue_count_next;
    end
  end

  // record framing and slot allocation
  always_ff @(posedge gclk) begin
    if (reset) begin
      write_slot <= 3'd0;
      beat <= 6'd0;
      word_addr <= 8'd0;
      discarding <= 1'b0;
      slot_busy <= 5'd0;
      slot_loaded <= 5'd0;
      slot_error <= 5'd0;
    end else begin
      slot_busy <= slot_busy & ~slot_release;
      slot_loaded <= slot_loaded & ~slot_release;
      slot_error <= slot_error & ~slot_release;

      if (head_valid & discarding & head_last)
        discarding <= 1'b0;

      if (write_done) begin
        if (beat == 6'd0)
          slot_busy[write_slot] <= 1'b1;
        if (end_of_record) begin
          slot_loaded[write_slot] <= 1'b1;
          slot_error[write_slot] <= early_last;
          discarding <= missing_last;
          write_slot <= next_slot;
          beat <= 6'd0;
          word_addr <= 8'(next_slot * 45);
        end else begin
          beat <= beat + 6'd1;
          word_addr <= word_addr + 8'd1;
        end
      end
    end
  end

  assign idle = (queue_count == 2'd0) & ~discarding & (slot_busy == 5'd0) & (beat == 6'd0);

endmodule
